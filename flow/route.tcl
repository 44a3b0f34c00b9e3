source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints
read_modes
placement_settings
set dir [stage_dir route]

# antenna diodes at pad inputs
# The pads' views carry no antenna figures, so neither the router's check nor its repair sees the gate
# behind a pad input. Each pad input that logic drives gets a diode at the nearest core row. The SRAMs'
# views do carry gate areas, so the router's own repair covers their inputs. Tie nets get none, and port
# nets none either, because their pins lie on the pads above the highest routing layer.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [[$iterm getMTerm] getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
         || [llength [$net getBTerms]] } {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [[$other getInst] getMaster]
      }
    }
    if { $driver eq "" || [string match sg13g2_tie* [$driver getName]] } {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [microns 2]) }]
    set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
    if { [$inst isBlock] } {
      if { $y - [$box yMin] < [$box yMax] - $y } {
        set y [expr { [$box yMin] - [microns 16] }]
      } else {
        set y [expr { [$box yMax] + [microns 12] }]
      }
    }
    set y [expr { min(max($y, [$core yMin]), [$core yMax] - [microns 4]) }]
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
  }
}
puts "antenna diodes at pad inputs: $diodes"
global_connect
detailed_placement
check_placement

# global route
# Metal2 carries most pin access and crowds first where cells stand, so the placement regions and the
# pin channels keep their capacity cut of about 0.65 on Metal2 and 0.15 on Metal4 (0.1 and 0.6
# compound). Only Metal5 crosses the SRAMs, so the column gap is the one north-south path through
# the array; it holds few cells and gets nearly all its vertical tracks.
set_global_routing_layer_adjustment Metal2 0.1
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
set dbu [$block getDbUnitsPerMicron]
set cell_areas [lindex [macro_channels] 0]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend cell_areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach box $cell_areas {
  set microns [lmap value $box { expr { $value / double($dbu) } }]
  set_global_routing_region_adjustment $microns -layer Metal2 -adjustment 0.6
  set_global_routing_region_adjustment $microns -layer Metal4 -adjustment 0.15
}
global_route -congestion_report_file $dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage route
file rename -force $dir/summary.txt $dir/global_summary.txt

# hold after global route, where the wires are known
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

# antennas
# Diodes and repeaters go in after global route; the moved cells are routed again incrementally.
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental
check_antennas -report_file $dir/antenna_global.rpt

# detailed route
# The iteration bound ends a route that does not converge, with its markers in the report.
detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1

set checks [route_checks $dir/drc.rpt [check_antennas -report_file $dir/antenna.rpt]]
write_stage route

# timing on extracted wires
# The database and DEF are written first, since extraction drops the router's patches.
extract_spef $dir/$design.spef
report_stage route $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
