source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_stage route
set ::clock_tree_built 1
read_constraints
read_modes
placement_settings
set dir [stage_dir eco]

# timing on the routed wires
extract_spef $dir/before.spef
report_stage eco
file rename -force $dir/summary.txt $dir/before.txt

# Sign-off extracts the slow corner with 12% more capacitance than the flow, and a repair buffer
# sized on global-route estimates drove 0.32 pF against its 0.30 pF limit once routed in detail
# (0.36 pF at sign-off), so buffers whose estimated load reaches 70% of their limit get the next
# drive strength.
proc strengthen_buffers {} {
  sta::with_output_to_variable limits {
    report_check_types -max_capacitance -max_count 100000 -scenes [sta::find_scene slow]
  }
  set count 0
  foreach line [split $limits \n] {
    if { ![regexp {^(\S+)/X\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name limit load] } {
      continue
    }
    if { $load < 0.70 * $limit } {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells $name]]
    if { [$inst isDoNotTouch] || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> drive] } {
      continue
    }
    set stronger [dict get {1 4 2 4 4 8 8 16 16 16} $drive]
    if { $stronger != $drive } {
      replace_cell [get_cells $name] sg13g2_buf_$stronger
      puts "$name sg13g2_buf_$drive to sg13g2_buf_$stronger"
      incr count
    }
  }
  return $count
}

# Cells that stand keep their places, so that only new and resized cells move and the routing
# around them holds.
proc place_changes {} {
  global placed
  set locked {}
  foreach {inst master} $placed {
    if { [$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] eq $master } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The yc_clk divider toggles on the falling edge of clk, so two of its paths have half a period: its
# output into the enables of the Y/C output registers and the chip reset into its own reset pin. Its
# output is a generated clock at the pad, and the repair leaves the buffers on a clock net alone, so
# that tree keeps the 1x cells of the earlier stages. The reset runs through some 15 buffers of the
# reset tree to the east band, where sign-off times the falling capture edge 0.37 ns earlier against
# the launch than the flow does (+0.60 ns against +0.97 ns on the layout of 856d167). Both get
# stronger cells: the output tree drive 4, the buffers ahead of the reset pin drive 8.
proc strengthen_divider_paths {} {
  set block [ord::get_db_block]
  set divider [$block findInst {u_core.u_yc_output.yc_clk$_DFF_NN0_}]
  set count 0

  # output tree
  set nets [list [[$divider findITerm Q] getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind drive] } {
        continue
      }
      if { $drive < 4 && ![$inst isDoNotTouch] } {
        replace_cell [get_cells [$inst getName]] sg13g2_${kind}_4
        incr count
      }
      lappend nets [[$inst findITerm [expr { $kind eq "buf" ? "X" : "Y" }]] getNet]
    }
  }

  # buffers ahead of the reset pin
  # Level lp times this path with the sign-off's cell libraries and RC corners (flow/kit.tcl), so its
  # repair works from its own figure.
  if { $::signoff_timing } {
    puts "divider paths: $count cells made stronger"
    return
  }
  set net [[$divider findITerm RESET_B] getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^sg13g2_buf_(\d+)$} [[$driver getMaster] getName] -> drive] } {
      break
    }
    if { $drive < 8 && ![$driver isDoNotTouch] } {
      replace_cell [get_cells [$driver getName]] sg13g2_buf_8
      incr count
    }
    set net [[$driver findITerm A] getNet]
  }
  puts "divider paths: $count cells made stronger"
}

# A routed net over 500 um that runs more than two and a half times the span of its pins has gone round
# the congested spine: in the layout of 559003a a repair buffer's net of 408 um span took 3.7 mm, and the
# sign-off's extraction gave its load 3.7 ns of slew. Such nets get a length bound, which the routers keep
# to first, and are routed again, their pins touched so that the incremental global route takes them.
proc reroute_detours {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" } {
      continue
    }
    set length [expr { [[$net getWire] getLength] / 1000.0 }]
    set box [$net getTermBBox]
    set span [expr { ([$box dx] + [$box dy]) / 1000.0 }]
    if { $length <= 500 || $length <= 2.5 * $span + 100 } {
      continue
    }
    set sta_net [sta::find_net [$net getName]]
    if { $sta_net eq "NULL" } {
      error "net [$net getName] is not found by its name"
    }
    set_net_routing -max_length [expr { round(1.5 * $span + 200) }] $sta_net
    odb::dbWire_destroy [$net getWire]
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
    incr count
  }
  puts "detoured nets: $count routed again under a length bound"
  return $count
}

# incremental repair
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lappend placed $inst [$inst getMaster]
  }
}
global_route -start_incremental

strengthen_buffers
strengthen_divider_paths

# A weak gate left on a long routed net has a slew near the library's 2.5 ns limit, and its delay then
# grows with the sign-off's 12% larger slow-corner capacitance far faster than the flow sees: the read
# multiplexer of the line memories lost 0.44 ns that way (an a22oi_1 at 2.25 ns slew on 175 fF). The
# repair therefore holds data nets to 1.0 ns here. Hold into the SRAMs' inputs came out 12 ps under the
# flow's figure at sign-off, so hold is repaired to 0.1 ns. Setup is repaired to 0.8 ns, since the
# routed wires leave the read multiplexer at -0.41 ns and a repair that stops at 0 gave back +0.58 ns.
# Level lp holds hold to 0.15 ns: the goal is +0.10 ns at sign-off, whose extraction gave a long clock
# net of the comb's capture branch 0.07 ns more delay than the flow's, and left 0.099 ns where the flow
# read 0.159 ns (layout of 8db5069).
set hold_margin [expr { $::signoff_timing ? 0.15 : 0.1 }]
set setup_margin 0.8

# Level sp extracts its vias at the technology's resistance (flow/timing.tcl), and its routed slacks then
# lie within 0.018 ns of the sign-off's on hold-critical endpoints and 0.098 ns on every setup endpoint of
# release 1.2's layout, where level lp's were up to 0.094 and 0.50 ns kinder. Its hold margin is the goal
# of 0.10 ns and 0.02 ns of that spread. Setup is repaired here on global routes, which read up to 0.17 ns
# kinder than sign-off on setup-critical endpoints, so its margin is the goal of 0.42 ns and 0.18 ns.
if { $::flow_level eq "sp" } {
  set hold_margin 0.12
  set setup_margin 0.6
}
set_max_transition 1.0 [current_design]
repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
place_changes
global_route -end_incremental

# The buffers that repair added are judged again on their global routes.
estimate_parasitics -global_routing
global_route -start_incremental
if { [strengthen_buffers] } {
  place_changes
}
global_route -end_incremental

# incremental route
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1

# Level lp repairs slew and hold on the routed and extracted wires once more. A buffer that the repair
# above added was routed 2 mm round the congested spine in the layout of a022570, and the inverter it drove
# saw 2.14 ns of slew in the flow and 3.83 ns at sign-off, against the library's 2.5 ns.
if { $::signoff_timing } {
  extract_spef $dir/routed.spef
  report_check_types -max_slew -violators > $dir/routed_limits.rpt
  set placed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      lappend placed $inst [$inst getMaster]
    }
  }
  global_route -start_incremental
  reroute_detours
  repair_design -cap_margin 20 -slew_margin 10
  repair_timing -hold -hold_margin $hold_margin
  place_changes
  global_route -end_incremental
  detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -droute_end_iter 64 -verbose 1
}
set checks [route_checks $dir/drc.rpt [check_antennas -report_file $dir/antenna.rpt]]
write_stage eco

extract_spef $dir/$design.spef
report_stage eco $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
