source [file dirname [info script]]/kit.tcl

foreach {name default} {CLOCK_STAGE cts CLOCK_CORNER slow} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $default
  }
}
set stage $::env(CLOCK_STAGE)
set corner $::env(CLOCK_CORNER)

# One corner a session, as sign-off times them, so that no latency mixes the corners.
read_db $::env(BUILD_DIR)/$stage/$design.odb
set libraries [dict create \
  slow [list sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
  read_liberty $kit_ref/$library
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
# routed stages leave the extracted wires beside the database
if { [file exists $::env(BUILD_DIR)/$stage/$design.spef] } {
  read_spef $::env(BUILD_DIR)/$stage/$design.spef
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set control u_core.u_test_control

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# register and macro clock pins below a net, through buffers, inverters and clock gates,
# each with its sense
proc sinks_below { net inverted } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_register_clock] } {
      lappend found [list $pin $inverted [$inst isBlock]]
      continue
    }
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    set next [output_net $inst]
    if { $next eq "NULL" || ![sta::is_clock $pin] } {
      continue
    }
    set turn [expr { [get_property $cell is_inverter] ? !$inverted : $inverted }]
    lappend found {*}[sinks_below $next $turn]
  }
  return $found
}

proc root_net { name } {
  return [output_net [[ord::get_db_block] findInst $name]]
}

# late latency of a clock's edge at each sink, counted from the edge at the clock's source
proc measure { label clock sinks } {
  global lines faults
  set waveform [[lindex [get_clocks $clock] 0] waveform]
  set times {}
  set slews {}
  set macro_times {}
  set falling {}
  foreach sink $sinks {
    lassign $sink pin inverted macro
    set edge [sta::time_sta_ui [lindex $waveform [expr { $inverted ? 1 : 0 }]]]
    set time [expr { [get_property $pin arrival_max_rise] - $edge }]
    lappend slews [get_property $pin slew_max_rise]
    if { $macro } {
      lappend macro_times $time
    } elseif { $inverted } {
      lappend falling [list [get_full_name $pin] $time]
    } else {
      lappend times $time
    }
  }
  if { ![llength $times] } {
    lappend faults "$label reaches no register"
    return
  }
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  lappend lines [format "%-22s %6d %7.3f %7.3f %7.3f %7.3f %7.0f" $label [llength $times] $least $mean $most \
    [expr { $most - $least }] [expr { 1000 * [tcl::mathfunc::max {*}$slews] }]]
  if { [llength $macro_times] } {
    set macro_mean [expr { [tcl::mathop::+ {*}$macro_times] / [llength $macro_times] }]
    lappend lines [format "%-22s %6d %7.3f %7.3f %7.3f %7.3f" "  macro clock pins" [llength $macro_times] \
      [tcl::mathfunc::min {*}$macro_times] $macro_mean [tcl::mathfunc::max {*}$macro_times] \
      [expr { $macro_mean - $mean }]]
  }
  foreach entry $falling {
    lassign $entry name time
    lappend lines [format "%-22s %6d %7.3f %7.3f %7.3f %7.3f  %s" "  falling edge" 1 $time $time $time \
      [expr { $time - $mean }] $name]
  }
  return $times
}

set lines {}
set faults {}
lappend lines "clock trees of $stage at the $corner corner, late latency in ns from the clock's edge at its pad"
lappend lines [format "%-22s %6s %7s %7s %7s %7s %7s" tree sinks least mean most skew slew_ps]

set core {}
foreach group {0 1 2 3} {
  set sinks [sinks_below [root_net $control.u_clk_g${group}_mux.u_mux] 0]
  lappend core {*}[measure "clk group $group" clk $sinks]
}
set least [tcl::mathfunc::min {*}$core]
set most [tcl::mathfunc::max {*}$core]
lappend lines [format "%-22s %6d %7.3f %7.3f %7.3f %7.3f" "clk all groups" [llength $core] $least \
  [expr { [tcl::mathop::+ {*}$core] / [llength $core] }] $most [expr { $most - $least }]]

measure adc_clk adc_clk [sinks_below [root_net $control.u_adc_clk_g0_mux.u_mux] 0]
measure ring_clk ring_clk [sinks_below [root_net $control.u_ring_clk_g3_mux.u_mux] 0]
set test_pad [[lindex [[[$block findBTerm test_clk] getNet] getITerms] 0] getInst]
measure test_clk test_clk [sinks_below [[$test_pad findITerm p2c] getNet] 0]

set report [stage_dir $stage]/clock_tree_$corner.txt
set file [open $report w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if { [llength $faults] } {
  error "clock report: [join $faults {; }]"
}
