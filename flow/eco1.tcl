source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

read_stage finish
set ::clock_tree_built 1
read_constraints
read_modes
set stage eco1/layout
set dir [stage_dir $stage]
set block [ord::get_db_block]

# timing of the released layout
read_spef $::env(BUILD_DIR)/finish/$design.spef
report_stage $stage
file rename -force $dir/summary.txt $dir/before.txt

# the planned change
# scripts/eco_spares.py found the count logic, the nets it reads and the spare gates by query.
source $::env(ECO_PLAN)

# the database keeps the brackets of bus names escaped
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net { name } {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if { $net eq "NULL" } {
    error "net $name is not in the layout"
  }
  return $net
}

proc find_instance { name } {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if { $inst eq "NULL" } {
    error "instance $name is not in the layout"
  }
  return $inst
}

proc move_pin { inst pin net } {
  set iterm [[find_instance $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# Every other net is routed first and gives way last, so that the router moves as few neighbours as it
# can to make way for the new wires.
set changed {}
foreach name [dict get $plan touched_nets] {
  dict set changed [db_name $name] 1
}
set held {}
foreach net [$block getNets] {
  if { ![dict exists $changed [$net getName]] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    lappend held [$net getName]
  }
}

global_route -start_incremental

# Spare inverters repeat restart to the count logic, a spare NOR2 there makes locked & ~restart (keep)
# and a spare inverter its complement (clear).
foreach channel [dict get $plan channels] {
  foreach gate [dict get $channel gates] {
    set inst [find_instance [dict get $gate inst]]
    $inst setDoNotTouch 0
    dict for {pin name} [dict get $gate inputs] {
      set net [$block findNet [db_name $name]]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      move_pin [dict get $gate inst] $pin $net
    }
    set output [$block findNet [db_name [dict get $gate output]]]
    if { $output eq "NULL" } {
      set output [odb::dbNet_create $block [dict get $gate output]]
    }
    [$inst findITerm Y] connect $output
  }
  set keep [find_net [dict get $channel keep_net]]
  set clear [find_net [dict get $channel clear_net]]

  foreach move [dict get $channel moves] {
    set old [[[find_instance [dict get $move inst]] findITerm [dict get $move pin]] getNet]
    if { [$old getName] ne [db_name [dict get $move from]] } {
      error "[dict get $move inst]/[dict get $move pin] is on [$old getName], not [dict get $move from]"
    }
    move_pin [dict get $move inst] [dict get $move pin] [expr { [dict get $move to] eq "keep" ? $keep : $clear }]
  }
  puts "channel [dict get $channel channel]: [llength [dict get $channel gates]] spare gates,\
    [llength [dict get $channel moves]] pins moved"
}

# The session takes off the wires of the nets whose pins changed, and the detailed route goes on from
# what is left of them, so their other branches keep their metal.
global_route -end_incremental


detailed_route -output_drc $dir/drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -droute_end_iter 64 -verbose 1 -first_nets $held
set checks [route_checks $dir/drc.rpt [check_antennas -report_file $dir/antenna.rpt]]
puts "nets routed first: [llength $held]"
check_placement
write_stage $stage
write_verilog $dir/$design.v
write_verilog -include_pwr_gnd $dir/${design}_power.v
write_sdc -mode func $dir/$design.sdc

extract_spef $dir/$design.spef
report_stage $stage $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
