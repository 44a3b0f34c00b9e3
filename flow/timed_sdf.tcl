source [file join [file dirname [info script]] kit.tcl]

set stage [expr {[info exists ::env(SDF_STAGE)] ? $::env(SDF_STAGE) : "finish"}]
set corner $::env(SDF_CORNER)
set out $::env(SDF_OUT)
file mkdir [file dirname $out]
read_db $::env(BUILD_DIR)/$stage/$design.odb

# One corner a session, so that the fast file takes no slow delay. The libraries are those that
# sign-off times the chip with: the platform's cells, and the kit's pads and SRAM of the corner's supply.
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

# Delays depend on the slews and loads at the pins, so the shift constraints give the board's drivers and
# loads. Their constants are taken back, so that every arc of the cells is written.
set ::clock_tree_built 1
set ::env(SDC_FILE) $scan_sdc_dir/shift.sdc
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {test_mode scan_en bist_mode rst_n clk adc_clk ring_clk}]
unset_case_analysis [get_pins {u_core.u_test_control.capture_mode$_*/Q}]

# the slow corner at maximum and the fast corner at minimum RC where the layout has both copies
set spef $::env(BUILD_DIR)/$stage/$design.spef
set scaled $::env(BUILD_DIR)/$stage/${design}_[expr {$corner eq "fast" ? "min" : "max"}].spef
if {[file exists $scaled]} {
  set spef $scaled
}
read_spef $spef

# The timer leaves the reset arcs out unless asked, and the file would hold 0 for them.
set sta_preset_clear_arcs_enabled 1
write_sdf -corner $corner -divider . -digits 4 -no_timestamp $out
puts "timed_sdf: [file tail $spef] at $corner written to $out"
