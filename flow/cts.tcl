source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_stage place
read_constraints
set geometry [floorplan_geometry]
placement_settings

set block [ord::get_db_block]

# The band regions kept each unit in its band during placement. The tree's buffers belong to no
# unit and must stand among the registers that they drive, inside the bands, so the regions end
# here; every placed cell keeps its place.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set row_height [dict get $geometry row_height]

proc pad_center { port } {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / [microns 1] }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / [microns 1] }]]
  }
  error "port $port has no pad"
}

proc find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "no instance $name"
  }
  return $inst
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# driver of the net on an instance pin
proc driver_of { inst pin } {
  foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "[$inst getName]/$pin has no driver"
}

# Puts a cell of the clock structure at a point of the core, on the site and row grid, out of its
# unit's band; legalization then clears the cells that stood there.
proc put_cell { inst x y } {
  global core_x0 core_y0 row_height
  set row_y [microns [expr { $core_y0 + int(($y - $core_y0) / $row_height) * $row_height }]]
  set site [expr { int(($x - $core_x0) / 0.48) }]
  foreach row [[ord::get_db_block] getRows] {
    if { [[$row getBBox] yMin] == $row_y } {
      break
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation [microns [expr { $core_x0 + $site * 0.48 }]] $row_y
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
}

set clock_cells {}
set control u_core.u_test_control

# group clock muxes at the head of the spine, under the clk pad
lassign [pad_center clk] spine_x
set head_y [expr { $core_y1 - [dict get $geometry bands north] + 2 * $row_height }]
foreach group {0 1 2 3} offset {-9.6 -4.8 0 4.8} {
  put_cell [find_inst $control.u_clk_g${group}_mux.u_mux] [expr { $spine_x + $offset }] $head_y
}

# capture clock mux in the west band beside its pad, ring clock mux in the north band beside its pad
lassign [pad_center adc_clk] - adc_y
put_cell [find_inst $control.u_adc_clk_g0_mux.u_mux] [expr { $core_x0 + 2.0 }] $adc_y
lassign [pad_center ring_clk] ring_x
set ring_y [expr { $core_y1 - 2 * $row_height }]
put_cell [find_inst $control.u_ring_clk_g3_mux.u_mux] $ring_x $ring_y

set feed_step 250.0

# Buffers a wire along a route of corners, from the load back towards its driver, one buffer every
# feed_step.
proc feed { load_name name route } {
  global feed_step
  set points {}
  lassign $route x0 y0
  foreach {x1 y1} [lrange $route 2 end] {
    set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
    for {set distance 0.0} {$distance < $length} {set distance [expr { $distance + $feed_step }]} {
      set share [expr { $distance / $length }]
      lappend points [list [expr { $x0 + $share * ($x1 - $x0) }] [expr { $y0 + $share * ($y1 - $y0) }]]
    }
    set x0 $x1
    set y0 $y1
  }
  set load [get_pins $load_name]
  set buffers {}
  foreach point $points {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $load -location $point \
      -buffer_name $name -net_name $name]
    lappend buffers $buffer
    set load [get_pins [get_full_name $buffer]/A]
  }
  return $buffers
}

# scan clock generator at the foot of the spine, over the test_clk pad
# Each group's scan clock mux stands a row above the register that makes its shift phase, with the
# capture phase and mode registers beside them; the registers are found as the drivers of the mux
# inputs.
lassign [pad_center test_clk] test_x
set foot_y [expr { $core_y0 + 2 * $row_height }]
set shift_phases {}
foreach group {0 1 2 3} offset {-33.6 -19.2 -4.8 9.6} {
  set mux [find_inst $control.u_scan_clk${group}_mux.u_mux]
  set phase [driver_of $mux A0]
  if { ![string match sg13g2_dfrbp* [[$phase getMaster] getName]] } {
    error "[$mux getName]/A0 is not driven by a phase register"
  }
  lappend shift_phases $phase
  put_cell $phase [expr { $test_x + $offset }] $foot_y
  put_cell $mux [expr { $test_x + $offset + 4.8 }] [expr { $foot_y + $row_height }]
}
set capture_phase [driver_of $mux A1]
put_cell $capture_phase [expr { $test_x + 24.0 }] $foot_y

# Release 2.1 counts the scan pins' budgets from the test_clk pin, so the generator's own delay counts
# against them. Its phase registers and group muxes, which drive the feeds and delay cells at slews of
# 0.4 to 0.8 ns at the slow corner, take the double-strength cells.
if { [lp_measure pins] } {
  foreach phase [concat $shift_phases [list $capture_phase]] {
    replace_cell [get_cells [$phase getName]] sg13g2_dfrbpq_2
  }
  foreach group {0 1 2 3} {
    replace_cell [get_cells $control.u_scan_clk${group}_mux.u_mux] sg13g2_mux2_2
  }
}
put_cell [driver_of $mux S] [expr { $test_x + 24.0 }] [expr { $foot_y + $row_height }]

# yc_clk divider and its clock inverter in the east band beside the yc_clk pad
lassign [pad_center yc_clk] - yc_y
set divider [find_inst "u_core.u_yc_output.yc_clk\$_DFF_NN0_"]
put_cell $divider [expr { $core_x1 - 30.0 }] $yc_y
put_cell [driver_of $divider CLK] [expr { $core_x1 - 38.0 }] $yc_y

detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus FIRM
}

# clock trees
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8 sinks. Each
# group tree starts at its mux, and the SRAM clock pins are sinks of the group 2 tree like its
# registers, so no separate macro tree clocks them early.
# Level lp builds the tree for power: its leaves aim at 0.15 ns of slew at the slow corner, where the
# tree builder's own aim is about 0.09 ns. The sign-off allows 150 ps at the typical corner, which is
# faster, so the limit holds with fewer and smaller buffers.
set tree_options {}
if { [lp_measure tree] } {
  lappend tree_options -max_slew 0.15
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -max_skew 0.15 {*}$tree_options
set_propagated_clock [all_clocks]

# yc_clk divider feed
# At the end of the tree the divider would be clocked with the latest registers, and yc_clk, which
# leaves through a pad loaded with 15 pF against 7 pF on the data, would rise at the receiver too
# close to the next word. The divider's clock inverter therefore takes the top of the group 3 tree
# through a feed of its own, down the spine to pin channel 1 and along it to the east band.
set root_load [lindex [lmap iterm [[output_net [find_inst $control.u_clk_g3_mux.u_mux]] getITerms] {
  if { [$iterm isOutputSignal] } continue
  $iterm getInst
}] 0]
set trunk [output_net $root_load]
set divider_clock [driver_of $divider CLK]
set feed_pin [$divider_clock findITerm A]
$feed_pin disconnect
$feed_pin connect $trunk
set kept [feed [$divider_clock getName]/A yc_clk_feed \
  [list [expr { $core_x1 - 38.0 }] $yc_y $spine_x $yc_y $spine_x $head_y]]

# scan phase feeds
# The four phases climb the spine from the generator to the group muxes, and two more reach the
# capture and ring clock muxes. Each gets a buffer at the same heights, so that their wires add the
# same delay to every group.
set foot_route [list $spine_x $head_y $spine_x $foot_y]
foreach group {0 1 2 3} {
  lappend kept {*}[feed $control.u_clk_g${group}_mux.u_mux/A1 scan_phase_feed $foot_route]
}
lappend kept {*}[feed $control.u_adc_clk_g0_mux.u_mux/A1 scan_phase_feed \
  [list [expr { $core_x0 + 2.0 }] $adc_y [expr { $core_x0 + 2.0 }] $foot_y $test_x $foot_y]]
lappend kept {*}[feed $control.u_ring_clk_g3_mux.u_mux/A1 scan_phase_feed \
  [list $ring_x $ring_y $spine_x $ring_y $spine_x $foot_y]]

# scan phase delay
# Groups 1 and 3 shift on the falling edge of test_clk, which the input pad passes later than the
# rising one, so the shift phases of groups 0 and 2 get delay cells between their registers and
# their muxes. The capture phase reaches all four muxes alike and needs none.
foreach group {0 2} {
  set pin [get_pins $control.u_scan_clk${group}_mux.u_mux/A0]
  set box [[lindex $shift_phases $group] getBBox]
  set location [list [expr { [$box xMax] / 1000.0 + 2.0 }] [expr { [$box yMin] / 1000.0 }]]
  foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1} {
    set delay [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name scan_phase_delay -net_name scan_phase_delay]
    lappend kept $delay
    set pin [get_pins [get_full_name $delay]/A]
  }
}

# In the test modes the capture registers take the group 0 clock through a tree that is shorter
# than the core's, so a delay cell ahead of their mux brings them level with the other groups in
# capture.
set pin [get_pins $control.u_adc_clk_g0_mux.u_mux/A1]
set box [[find_inst $control.u_adc_clk_g0_mux.u_mux] getBBox]
set location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 - 4.0 }]]
lappend kept [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location $location \
  -buffer_name scan_phase_delay -net_name scan_phase_delay]

# Repair sizes, removes and rebuilds buffers put in by hand, so the feeds and delays are dont_touch.
set_dont_touch $kept

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# repair at both corners
# Sign-off extracts the slow corner with larger capacitance than the flow, so load limits keep a
# margin. Hold into the SRAMs needs a margin of 0.1 ns to hold after extraction.
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# every mode
# In the test modes the crossings between the capture, ring and core domains run on one group clock,
# and capture aligns the groups, so those paths get their hold checks only there. In capture, rst_n
# drives the resets straight through the bypassed synchronizers within one test clock period.
read_modes
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05

# Level lp makes cells smaller again on paths with more setup slack than the ECO stage's margin.
if { [lp_measure sizing] } {
  repair_timing -recover_power 100 -setup_margin 0.5
}

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage cts
