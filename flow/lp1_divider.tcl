source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

# Release 1.3's change of its finished layout, in the metal and via layers alone.
# The yc_clk divider takes its clock from the top of the group 3 tree (flow/cts.tcl, yc_clk divider
# feed), so it is clocked ahead of the other registers on group 3's port paths. In the finished layout
# of release 1.3 it came 0.655 ns ahead of their mean in capture at the slow corner, over the sign-off's
# 0.6 ns, where release 1.2's came 0.404 ns ahead. Two spare inverters, the two nearest the divider,
# go in series between its clock inverter and its clock pin, which delays its edge without changing
# its polarity, and the nets whose pins changed are routed again.

read_stage finish
set ::clock_tree_built 1
read_constraints
read_modes
set stage divider
set dir [stage_dir $stage]
set block [ord::get_db_block]

# timing of the finished layout
read_spef $::env(BUILD_DIR)/finish/$design.spef
report_stage $stage
file rename -force $dir/summary.txt $dir/before.txt

set divider [$block findInst {u_core.u_yc_output.yc_clk$_DFF_NN0_}]
if { $divider eq "NULL" } {
  error "the yc_clk divider is not in the layout"
}
set clock_pin [$divider findITerm CLK]
set clock_net [$clock_pin getNet]
set divider_box [$divider getBBox]
set divider_x [expr { ([$divider_box xMin] + [$divider_box xMax]) / 2 }]
set divider_y [expr { ([$divider_box yMin] + [$divider_box yMax]) / 2 }]

# the two spare inverters nearest the divider, whose inputs are still tied
set candidates {}
foreach inst [$block getInsts] {
  if { ![string match spare_inv_* [$inst getName]] } {
    continue
  }
  set input [[$inst findITerm A] getNet]
  if { $input eq "NULL" } {
    continue
  }
  set tie ""
  foreach iterm [$input getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [[$iterm getInst] getName]
    }
  }
  if { ![string match spare_tielo_* $tie] } {
    continue
  }
  if { [[$inst findITerm Y] getNet] ne "NULL" } {
    continue
  }
  set box [$inst getBBox]
  set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $divider_x) + abs(([$box yMin] + [$box yMax]) / 2 - $divider_y) }]
  lappend candidates [list $distance [$inst getName]]
}
set chosen [lrange [lsort -integer -index 0 $candidates] 0 1]
if { [llength $chosen] != 2 } {
  error "fewer than two free spare inverters: [llength $candidates]"
}
foreach entry $chosen {
  puts "spare inverter [lindex $entry 1], [expr { [lindex $entry 0] / 1000.0 }] um from the divider"
}

set held {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && $net ne $clock_net } {
    lappend held [$net getName]
  }
}

global_route -start_incremental
set input $clock_net
set index 0
foreach entry $chosen {
  set inst [$block findInst [lindex $entry 1]]
  $inst setDoNotTouch 0
  set pin [$inst findITerm A]
  $pin disconnect
  $pin connect $input
  incr index
  set output [odb::dbNet_create $block yc_clk_divider_delay_$index]
  [$inst findITerm Y] connect $output
  set input $output
}
$clock_pin disconnect
$clock_pin connect $input
global_route -end_incremental

detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1 -first_nets $held
set checks [route_checks $dir/drc.rpt [check_antennas -report_file $dir/antenna.rpt]]
check_placement
write_stage $stage
write_verilog $dir/$design.v
write_verilog -include_pwr_gnd $dir/${design}_power.v
write_sdc -mode func $dir/$design.sdc

extract_spef $dir/$design.spef
report_stage $stage $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
