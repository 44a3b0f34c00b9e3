source [file join [file dirname [info script]] kit.tcl]

set stage [expr {[info exists ::env(SCAN_EN_STAGE)] ? $::env(SCAN_EN_STAGE) : "finish"}]
set corner $::env(SCAN_EN_CORNER)
set out $::env(SCAN_EN_OUT)
file mkdir $out
read_db $::env(BUILD_DIR)/$stage/$design.odb

# One corner a session, with the libraries that sign-off times the chip with: the platform's cells, and
# the kit's pads and SRAM of the corner's supply.
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_ref/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
define_corners $corner
foreach library [dict get $libraries $corner] {
  read_liberty -corner $corner $library
}
read_liberty -corner $corner tests/models/bondpad_70x70.lib

# shift constraints with scan_en free and changing at the test_clk edge at time 0
set ::clock_tree_built 1
set ::env(SDC_FILE) $scan_sdc_dir/shift.sdc
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock test_clk [get_ports scan_en]

# the slow corner at maximum and the fast corner at minimum RC where the layout has both copies
set spef $::env(BUILD_DIR)/$stage/$design.spef
set scaled $::env(BUILD_DIR)/$stage/${design}_[expr {$corner eq "fast" ? "min" : "max"}].spef
if {[info exists ::env(SCAN_EN_SPEF)] && $::env(SCAN_EN_SPEF) ne ""} {
  set spef $::env(SCAN_EN_SPEF)
} elseif {[file exists $scaled]} {
  set spef $scaled
}
if {![file exists $spef]} {
  error "scan_en_timing: no parasitics at $spef"
}
read_spef $spef

# the window from the interface manual's numbers
set lead $::env(SCAN_EN_LEAD)
set period $::env(SCAN_EN_PERIOD)
set drains $::env(SCAN_EN_DRAINS)
set window [expr {$lead + $drains * $period}]
set derivation [format "%.3f ns from the change of scan_en to the first test_clk edge, plus %d drain periods of %.3f ns" \
  $lead $drains $period]
if {[info exists ::env(SCAN_EN_WINDOW)] && $::env(SCAN_EN_WINDOW) ne ""} {
  set window $::env(SCAN_EN_WINDOW)
  set derivation "given in place of the manual's window"
}

# expected pins: the scan enable of every chain flip-flop and the test enable of every clock gate
# Every element of the chain report is one flat object, read here without a JSON package, which the
# router's Tcl lacks. Names keep their escaped brackets, as the database holds them.
set file [open $::env(SCAN_EN_CHAINS)]
set report [read $file]
close $file
set block [ord::get_db_block]
set expected {}
set exempt {}
set lockups {}
foreach element [regexp -all -inline {\{"name": "[^"]*", "kind": "(?:flop|lockup)"[^{}]*\}} $report] {
  regexp {"name": "([^"]*)", "kind": "([a-z]*)"} $element -> name kind
  set name [string map {\\\\ \\} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend expected [list $name/SCE $kind NULL]
    continue
  }
  if {$kind eq "lockup"} {
    set enables [lmap mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ni {SE SCE TE}} continue
      $mterm getName
    }]
    lappend lockups [list $name [[$inst getMaster] getName] $enables]
    foreach enable $enables {
      lappend expected [list $name/$enable lockup $inst]
    }
    continue
  }
  # The falling-edge flip-flop takes the generator's mode as its scan enable, not scan_en.
  if {[regexp {"edge": "fall"} $element]} {
    lappend exempt $name/SCE
    continue
  }
  lappend expected [list $name/SCE flop $inst]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend expected [list [$inst getName]/SCE gate $inst]
  }
}

# setup time of every timing check that scan_en reaches
set setup {}
set insertion {}
foreach end [sta::find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 10000000 \
    -endpoint_path_count 1] {
  set name [get_full_name [$end pin]]
  dict set setup $name [sta::time_sta_ui [$end margin]]
  if {[$end target_clk] ne "NULL"} {
    dict set insertion $name [expr {[sta::time_sta_ui [$end target_clk_arrival]] - [sta::time_sta_ui [$end target_clk_time]]}]
  }
}

proc arrival { pin } {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_max_$edge]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$times]
}

set rows {}
set missing {}
set seen {}
foreach entry $expected {
  lassign $entry name kind inst
  set pin [expr {$inst eq "NULL" ? "" : [get_pins -quiet $name]}]
  set time [expr {$pin eq "" ? "" : [arrival $pin]}]
  if {$time eq ""} {
    lappend missing "$kind $name"
    continue
  }
  set name [get_full_name $pin]
  set check [expr {[dict exists $setup $name] ? [dict get $setup $name] : 0.0}]
  lappend rows [list $kind $name $time $check $window]
  dict set seen $name 1
}

# The scan clock generator takes scan_en at the first rising edge of test_clk after the change, where a
# changed scan_en starts the drain, so its registers have the lead alone.
foreach name [dict keys $setup] {
  if {[dict exists $seen $name]} {
    continue
  }
  set time [arrival [get_pins $name]]
  if {[string match u_core.u_test_control.* $name]} {
    lappend rows [list generator $name $time [dict get $setup $name] $lead]
  } else {
    lappend rows [list other $name $time [dict get $setup $name] $window]
  }
}

set lines {}
set faults {}
set worsts {}
lappend lines "scan_en from its pad at the $corner corner, $stage of $::env(BUILD_DIR), parasitics [file tail $spef]"
lappend lines [format "window %.3f ns: %s" $window $derivation]
lappend lines "  The third rising edge of test_clk after the change is the first group clock edge of the new mode:"
lappend lines "  scan_clk0 in shift, all four groups in capture, groups 1 to 3 later in shift. Each pin's arrival"
lappend lines "  plus its setup time must lie within the window, and no credit is taken for the group clock's"
lappend lines "  insertion delay. The scan clock generator's registers must hold it at the first rising edge."
lappend lines [format "%-10s %6s %9s %9s %9s %9s %9s  %s" class pins window arrival setup margin insertion "worst pin"]
foreach kind {flop lockup gate generator other} {
  set members [lsearch -all -inline -index 0 $rows $kind]
  if {![llength $members]} {
    continue
  }
  set worst [lindex $members 0]
  foreach member $members {
    if {[lindex $member 2] + [lindex $member 3] - [lindex $member 4] > [lindex $worst 2] + [lindex $worst 3] - [lindex $worst 4]} {
      set worst $member
    }
  }
  dict set worsts $kind [lindex $worst 1]
  lassign $worst - name time check limit
  set margin [expr {$limit - $time - $check}]
  set least [tcl::mathfunc::min {*}[lmap member $members {
    set pin [lindex $member 1]
    if {![dict exists $insertion $pin]} continue
    dict get $insertion $pin
  }] 1e9]
  lappend lines [format "%-10s %6d %9.3f %9.3f %9.3f %9.3f %9s  %s" $kind [llength $members] $limit $time $check $margin \
    [expr {$least < 1e9 ? [format %.3f $least] : "-"}] $name]
  foreach member $members {
    lassign $member - name time check limit
    if {$time + $check > $limit} {
      lappend faults [format "%s %s arrives at %.3f ns with %.3f ns setup, outside %.3f ns" $kind $name $time $check $limit]
    }
  }
}
foreach lockup $lockups {
  lassign $lockup name master enables
  if {![llength $enables]} {
    lappend lines "lockup latch $name ($master) has no scan enable"
  }
}
foreach name $exempt {
  set time [arrival [get_pins $name]]
  lappend lines "exempt $name: enable from the scan clock generator's mode[expr {$time eq "" ? ", not scan_en" : [format ", scan_en at %.3f ns" $time]}]"
}
foreach name $missing {
  lappend faults "expected pin $name is not reached from scan_en"
}
if {![llength [lsearch -all -index 0 $rows flop]] || ![llength [lsearch -all -index 0 $rows generator]]} {
  lappend faults "no scan enable or no generator register reached from scan_en"
}

set file [open $out/scan_en_$corner.tsv w]
puts $file "class\tpin\tarrival_ns\tsetup_ns\twindow_ns"
foreach row [lsort -real -decreasing -index 2 $rows] {
  puts $file [join $row \t]
}
close $file
set file [open $out/scan_en_$corner.txt w]
foreach line $lines {
  puts $line
  puts $file $line
}
foreach fault [lrange $faults 0 49] {
  puts "FAIL $fault"
  puts $file "FAIL $fault"
}
if {[llength $faults] > 50} {
  puts $file "FAIL and [expr {[llength $faults] - 50}] more"
}
close $file

# the path to the latest pin of each class for the record
set file [open $out/scan_en_${corner}_paths.rpt w]
close $file
dict for {kind name} $worsts {
  report_checks -from [get_ports scan_en] -to [get_pins $name] -path_delay max -fields {slew cap fanout} -digits 3 \
    >> $out/scan_en_${corner}_paths.rpt
}
if {[llength $faults]} {
  error "scan_en_timing: [llength $faults] faults at $corner"
}
puts "scan_en_timing: every scan enable within [format %.3f $window] ns at $corner"
