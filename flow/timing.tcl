# All four modes at both corners, as sign-off times them. The session's corners stay the scenes of
# the functional mode, and each test mode gets a scene at each corner.
proc read_modes {} {
  set functional $::env(SDC_FILE)
  foreach mode {func bist shift capture} {
    set_mode $mode
    if { $mode ne "func" } {
      foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [lmap library [get_libs *_${corner}_*] { get_name $library }]
      }
    }
    set ::env(SDC_FILE) [expr { $mode in {shift capture} ? "$::scan_sdc_dir/$mode.sdc" : "constraints/$mode.sdc" }]
    read_constraints
    set_propagated_clock [all_clocks]
  }
  set ::env(SDC_FILE) $functional
}

# Setup and hold in each scene, limit violations and area of a stage, printed and written beside its
# database; the current parasitics are used. The functional scenes are named by their corner.
proc report_stage { stage {notes {}} } {
  set lines $notes
  foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    lappend lines [format "%s setup WNS %.3f TNS %.3f  hold WNS %.3f TNS %.3f" \
      [$scene name] $setup $setup_total $hold $hold_total]
  }
  lappend lines "slew violations [sta::max_slew_violation_count]"
  lappend lines "capacitance violations [sta::max_capacitance_violation_count]"
  lappend lines "fanout violations [sta::max_fanout_violation_count]"

  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set hold_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isPad] || [$master getType] in {CORE_SPACER COVER COVER_BUMP} } {
      continue
    }
    set area [expr { [$master getWidth] * [$master getHeight] / 1e6 }]
    if { [$master isBlock] } {
      set macro_area [expr { $macro_area + $area }]
      continue
    }
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]] } {
      set hold_area [expr { $hold_area + $area }]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { [$core dx] * [$core dy] / 1e6 }]
  lappend lines [format "cells %d, cell area %.0f um2, hold cells %.0f um2 (%.1f%%)" $cells $cell_area \
    $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
  lappend lines [format "utilization %.1f%% ((cells + macros) / core)" \
    [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]]

  set file [open [stage_dir $stage]/summary.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Extracts the routed wires into a SPEF file and times with it. The ports and bond pads stand on the
# pad pins with no wire between them, which the extraction takes for opens, so they leave their nets
# while it runs.
proc extract_spef { file } {
  global platform
  set block [ord::get_db_block]
  set ports {}
  set bond_pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend ports $bterm $net
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] getType] eq "COVER" } {
        lappend bond_pins $iterm $net
      }
    }
  }
  foreach {bterm net} $ports {
    $bterm disconnect
  }
  foreach {iterm net} $bond_pins {
    $iterm disconnect
  }

  # The extraction takes each via's resistance from the database's cut layers, to which the platform's
  # setRC.tcl gives 2 ohms on Via1 to Via4, where the technology LEF and sign-off have 20. Level sp
  # extracts the vias at the LEF's values, and the platform's are set again afterwards, so that the
  # estimates stay as at level lp.
  set technology_vias [expr { $::flow_level eq "sp" }]
  if { $technology_vias } {
    set lef [open $platform/lef/sg13g2_tech.lef]
    set layer ""
    while { [gets $lef line] >= 0 } {
      regexp {^LAYER\s+(\S+)} $line -> layer
      if { [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]
           && $layer in {Via1 Via2 Via3 Via4 TopVia1 TopVia2} } {
        set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
      }
      if { [regexp {^END\s} $line] } {
        set layer ""
      }
    }
    close $lef
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach {bterm net} $ports {
    $bterm connect $net
  }
  foreach {iterm net} $bond_pins {
    $iterm connect $net
  }
  write_spef $file
  if { $technology_vias } {
    source $platform/setRC.tcl
  }
  if { !$::signoff_timing } {
    read_spef $file
    return
  }

  # Sign-off times the slow corner at maximum and the fast corner at minimum RC, the nominal capacitance
  # times 1.12 and 0.88. Each scene reads the copy of its corner.
  set root [file rootname $file]
  foreach {rc scale} {max 1.12 min 0.88} {
    set in [open $file]
    set out [open ${root}_$rc.spef w]
    while { [gets $in line] >= 0 && $line ne "*C_UNIT 1 PF" } {
      puts $out $line
    }
    if { [eof $in] } {
      error "$file has no *C_UNIT 1 PF line"
    }
    puts $out "*C_UNIT $scale PF"
    fcopy $in $out
    close $in
    close $out
  }
  foreach scene [sta::scenes] {
    set rc [expr { [string match *fast [$scene name]] ? "min" : "max" }]
    read_spef -corner [$scene name] ${root}_$rc.spef
  }
}

# The router's markers in its report and the antenna violations, as lines for report_stage.
proc route_checks { drc_report antennas } {
  set markers 0
  if { [file exists $drc_report] } {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  return [list "router markers $markers" "antenna violations $antennas"]
}
