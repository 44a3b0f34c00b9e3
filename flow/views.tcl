source [file dirname [info script]]/kit.tcl

set step $::env(VIEW_STEP)
set stage [expr { [info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "finish" }]
set dir [stage_dir [expr { [info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : "views" }]]
read_db $::env(BUILD_DIR)/$stage/$design.odb

# abstract and netlists
if { $step eq "design" } {
  write_abstract_lef $dir/$design.lef
  write_verilog $dir/$design.v
  write_verilog -include_pwr_gnd $dir/${design}_power.v
  exit
}

# timing model of one corner
# One session a corner: with several corners loaded, every timing model would get the slow corner's
# clock-to-output and hide hold at the level above.
set corner $step
set libraries [dict get {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C max}
  typ  {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C nom}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C min}
} $corner]
lassign $libraries cells pads sram rc

read_liberty $kit_ref/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit_ref/sg13g2_io/lib/$pads.lib
read_liberty $kit_ref/sg13g2_sram/lib/${sram_master}_$sram.lib

# the board's drivers are left out, since the timing model would count them into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $dir/${design}_$rc.spef

write_timing_model -library_name ${design}_$corner $dir/${design}_$corner.lib
report_checks -path_delay min_max -group_path_count 1 -format end > $dir/${design}_${corner}_check.txt
