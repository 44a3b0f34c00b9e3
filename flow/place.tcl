source [file dirname [info script]]/kit.tcl

read_stage scan_stitch
read_constraints
set geometry [floorplan_geometry]

placement_settings

# second global placement with the chains stitched; lockup latches join the region of their flop
fit_groups_to_placement
global_placement -timing_driven -density [dict get $geometry targets global_density]

# electrical and setup repair at the slow corner
# Pins and logic keep their form, so the placed netlist stays easy to prove equal to the RTL.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05 -skip_pin_swap

# spare cells
# Each band's logic (a region's group, a pin channel or the spine) is cut into equal runs along the
# band's longer side, and a cluster stands on the middle cell of each run. Inputs are tied and
# outputs left open. The flop takes the clock net of the nearest flop and stays free of dont_touch,
# which would stop the tree builder. The chains are stitched already, so no spare joins one.
set block [ord::get_db_block]
set db [ord::get_db]
set spare_clusters 38
set spare_kinds {nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  inv sg13g2_inv_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 sdff sg13g2_sdfrbp_1}

lassign [macro_channels] channels spine

proc spare_band { inst channels spine } {
  set group [$inst getGroup]
  if { $group ne "NULL" } {
    return [$group getName]
  }
  lassign [$inst getLocation] x y
  set index 0
  foreach box $channels {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      return channel$index
    }
    incr index
  }
  if { $x >= [lindex $spine 0] && $x < [lindex $spine 1] } {
    return spine
  }
  return ""
}

set bands {}
set flops {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [$inst isBlock] || [$inst isPad] } {
    continue
  }
  set band [spare_band $inst $channels $spine]
  if { $band ne "" } {
    dict lappend bands $band $inst
  }
  if { [odb::dbIntProperty_find $inst scan_group] ne "NULL"
       && [[odb::dbStringProperty_find $inst scan_edge] getValue] eq "rise" } {
    lappend flops $inst
  }
}
set logic 0
dict for {band cells} $bands {
  incr logic [llength $cells]
}

proc nearest_clock { x y flops } {
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best eq "" || $distance < [lindex $best 0] } {
      set best [list $distance [[$flop findITerm CLK] getNet]]
    }
  }
  return [lindex $best 1]
}

proc tie_net { block master pin name x y } {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_level]
  [$tie findITerm $pin] connect $net
  return $net
}

# Level lp keeps release 1.0's clusters band by band, so that its spare cells match in kind, count and
# spread although its logic is spread otherwise.
set release_clusters {channel0 1 channel1 1 channel2 1 channel3 1 channel4 1 channel5 1 west_band 10
  east_band 4 south_west 12 north_band 3 south_east 1 spine 1}

set spares 0
dict for {band cells} $bands {
  set count [expr { max(1, round($spare_clusters * [llength $cells] / double($logic))) }]
  if { $::signoff_timing } {
    set count [dict get $release_clusters $band]
  }
  set xs [lmap inst $cells { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $cells { lindex [$inst getLocation] 1 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set order [lsort -integer -command [list apply {{axis a b} {
    expr { [lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis] }
  }} [expr { $wide ? 0 : 1 }]] $cells]
  for { set cluster 0 } { $cluster < $count } { incr cluster } {
    set middle [lindex $order [expr { int(($cluster + 0.5) * [llength $order] / double($count)) }]]
    lassign [$middle getLocation] x y

    # two tie-low nets of at most eight pins each, for the fanout limit, and one tie-high
    set low_gates [tie_net $block sg13g2_tielo L_LO spare_tielo_${band}_${cluster}_0 $x $y]
    set low_other [tie_net $block sg13g2_tielo L_LO spare_tielo_${band}_${cluster}_1 $x $y]
    set high [tie_net $block sg13g2_tiehi L_HI spare_tiehi_${band}_${cluster} $x $y]

    set index 0
    foreach {kind master} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${kind}_${band}_[expr { 8 * $cluster + $index }]]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr index
      incr spares
      switch $kind {
        nand2 - nor2 {
          foreach pin {A B} { [$inst findITerm $pin] connect $low_gates }
        }
        inv {
          [$inst findITerm A] connect $low_other
        }
        mux2 {
          foreach pin {A0 A1 S} { [$inst findITerm $pin] connect $low_other }
        }
        sdff {
          foreach pin {D SCD SCE} { [$inst findITerm $pin] connect $low_other }
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm CLK] connect [nearest_clock $x $y $flops]
          continue
        }
      }
      $inst setDoNotTouch 1
    }
    foreach net [list $low_gates $low_other $high] {
      [$block findInst [string range [$net getName] 0 end-6]] setDoNotTouch 1
    }
  }
  puts "spare cells: $band [expr { 8 * $count }] in $count clusters for [llength $cells] cells"
}
puts "spare cells: $spares"
global_connect

fit_groups_to_placement

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage place
write_verilog [stage_dir place]/$design.v
