source [file join [file dirname [info script]] kit.tcl]

set stage [expr {[info exists ::env(DUTY_STAGE)] ? $::env(DUTY_STAGE) : "finish"}]
set corner $::env(DUTY_CORNER)
set duty $::env(DUTY_PERCENT)
set out $::env(DUTY_OUT)
file mkdir $out
read_db $::env(BUILD_DIR)/$stage/$design.odb

# one corner a session, as in the group clock measurement
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C ${sram_master}_slow_1p08V_125C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C ${sram_master}_fast_1p32V_m55C]]
lassign [dict get $libraries $corner] cells pads memory
define_corners $corner
read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/$cells.lib
read_liberty -corner $corner $kit_ref/sg13g2_io/lib/$pads.lib
read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/$memory.lib

# shift constraints with test_clk high for the given share of its period
set period 10.0
set high [expr {$period * $duty / 100.0}]
set file [open $scan_sdc_dir/shift.sdc]
set text [read $file]
close $file
set clock_line {create_clock -name test_clk -period 10.0 [get_ports test_clk]}
if {[string first $clock_line $text] < 0} {
  error "shift_duty: the test_clk line of $scan_sdc_dir/shift.sdc has changed"
}
set changes [list $clock_line \
  "create_clock -name test_clk -period $period -waveform {0.0 [format %.3f $high]} \[get_ports test_clk\]"]
# The pin clocks of groups 1 and 3, where the constraints have them, are test_clk's falling edges at
# the pin, which the high time moves.
foreach group {1 3} rise {5 15} {
  set pin_line "create_clock -name scan_clk${group}_pin -period 20.0 -waveform {$rise [expr {$rise + 10}]}"
  if {[string first $pin_line $text] >= 0} {
    set moved [expr {$rise - 5 + $high}]
    lappend changes $pin_line \
      "create_clock -name scan_clk${group}_pin -period 20.0 -waveform {[format %.3f $moved] [format %.3f [expr {$moved + 10}]]}"
  } elseif {[string first "scan_clk${group}_pin" $text] >= 0} {
    error "shift_duty: the scan_clk${group}_pin line of $scan_sdc_dir/shift.sdc has changed"
  }
}
set variant [string map $changes $text]
set sdc $out/shift_duty${duty}.sdc
set file [open $sdc w]
puts -nonewline $file $variant
close $file

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SDC_FILE) $sdc
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/$stage/$design.spef

set faults {}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < 0.0} {
  lappend faults "setup slack [format %.3f $setup] ns"
}
if {$hold < 0.0} {
  lappend faults "hold slack [format %.3f $hold] ns"
}

# group clocks rise at the test_clk edges 0, high, period and period + high
set spacing 5.0
set tolerance 1.3
set edges [list 0.0 $high $period [expr {$period + $high}]]
set arrivals {}
foreach group {0 1 2 3} {
  set sinks [dict get [::clock_arrival::sinks scan_clk$group] $corner]
  lappend arrivals [expr {[lindex $edges $group] + [::clock_arrival::mean $sinks]}]
}
set gaps {}
foreach group {0 1 2 3} {
  set next [expr {($group + 1) % 4}]
  set gap [expr {[lindex $arrivals $next] + ($next == 0 ? 2 * $period : 0.0) - [lindex $arrivals $group]}]
  lappend gaps $gap
  if {abs($gap - $spacing) > $tolerance} {
    lappend faults "group $group to group $next spaced [format %.3f $gap] ns"
  }
}

set summary [format "%s %s duty %s%% setup %.3f hold %.3f arrivals %s spacings %s" $stage $corner $duty $setup $hold \
  [lmap time $arrivals {format %.3f $time}] [lmap gap $gaps {format %.3f $gap}]]
puts $summary
set file [open $out/duty${duty}_$corner.txt w]
puts $file $summary
foreach fault $faults {
  puts "shift_duty: FAIL $fault"
  puts $file "FAIL $fault"
}
close $file

# worst paths for the record
report_checks -path_delay max -group_path_count 1 -digits 3 > $out/duty${duty}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 3 > $out/duty${duty}_${corner}_hold.rpt

if {[llength $faults] > 0} {
  error "shift_duty: [llength $faults] faults at $duty% duty, $corner corner"
}
puts "shift_duty: $duty% duty at $corner, slack and spacing met"
