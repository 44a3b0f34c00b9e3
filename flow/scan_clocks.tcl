source [file join [file dirname [info script]] kit.tcl]

set stage [expr {[info exists ::env(SCAN_CLOCK_STAGE)] ? $::env(SCAN_CLOCK_STAGE) : "cts"}]
read_db $::env(BUILD_DIR)/$stage/$design.odb

# One corner a session, as sign-off times them, so that no latency mixes the corners.
set corner [expr {[info exists ::env(SCAN_CLOCK_CORNER)] ? $::env(SCAN_CLOCK_CORNER) : "slow"}]
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C ${sram_master}_slow_1p08V_125C] \
  typ [list sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C ${sram_master}_typ_1p20V_25C] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C ${sram_master}_fast_1p32V_m55C]]
lassign [dict get $libraries $corner] cells pads memory
define_corners $corner
read_liberty -corner $corner $kit_ref/sg13g2_stdcell/lib/$cells.lib
read_liberty -corner $corner $kit_ref/sg13g2_io/lib/$pads.lib
read_liberty -corner $corner $kit_ref/sg13g2_sram/lib/$memory.lib

# Mean register arrivals come from the sign-off command's SDC procedures, which the constraints
# no longer load since their budgets count from the pads; they give arrivals once the tree is built.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set ::env(SDC_FILE) $scan_sdc_dir/shift.sdc
read_constraints

# wires: the stage's own extraction, else extracted here once the design is routed, else estimated
set spef $::env(BUILD_DIR)/$stage/$design.spef
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getWire] ne "NULL" } {
    set routed 1
    break
  }
}
if { [file exists $spef] } {
  read_spef $spef
} elseif { $routed } {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set spacing 5.0
set tolerance 1.3
set period 20.0
set faults {}
set arrivals {}
foreach group {0 1 2 3} {
  set sinks [dict get [::clock_arrival::sinks scan_clk$group] $corner]
  if {[dict size $sinks] == 0} {
    error "scan_clocks: scan_clk$group reaches no register at $corner"
  }
  lappend arrivals [expr {$group * $spacing + [::clock_arrival::mean $sinks]}]
}

# spacing to the next group, group 3 to group 0 of the next period
set gaps {}
foreach group {0 1 2 3} {
  set next [expr {($group + 1) % 4}]
  set gap [expr {[lindex $arrivals $next] + ($next == 0 ? $period : 0.0) - [lindex $arrivals $group]}]
  lappend gaps $gap
  if {abs($gap - $spacing) > $tolerance} {
    lappend faults "$corner: group $group to group $next spaced [format %.3f $gap] ns"
  }
}
set summary "$stage $corner arrivals [lmap time $arrivals {format %.3f $time}] spacings [lmap gap $gaps {format %.3f $gap}]"

set file [open [stage_dir scan_clocks]/arrivals_$corner.txt w]
puts $summary
puts $file $summary
foreach fault $faults {
  puts "scan_clocks: $fault"
  puts $file "FAIL $fault"
}
close $file
if {[llength $faults] > 0} {
  error "scan_clocks: [llength $faults] group spacings outside $spacing ns +/- $tolerance ns"
}
puts "scan_clocks: every spacing within $spacing ns +/- $tolerance ns"
