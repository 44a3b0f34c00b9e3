source [file dirname [info script]]/kit.tcl
source [file dirname [info script]]/timing.tcl

foreach {name default} {CORRELATION_STAGE finish CORRELATION_OUT build/correlation} {
  if { ![info exists ::env($name)] } {
    set ::env($name) $default
  }
}
set out $::env(CORRELATION_OUT)
file mkdir $out

# The macros' libraries follow the layout, so that a layout of one release can be timed with the
# settings of another level.
read_db $::env(BUILD_DIR)/$::env(CORRELATION_STAGE)/$design.odb
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isBlock] } {
    set sram_master [[$inst getMaster] getName]
    break
  }
}
read_kit_liberty
set ::clock_tree_built 1
read_constraints
read_modes
extract_spef $out/$design.spef

# slack of every endpoint, late and early, in func and shift at both corners
set file [open $out/slack.tsv w]
puts $file "mode\tcorner\tside\trole\tendpoint\tslack"
foreach {scene mode corner} {slow func slow fast func fast shift_slow shift slow shift_fast shift fast} {
  foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 \
      -scenes [sta::find_scene $scene]]
    foreach end $ends {
      puts $file [join [list $mode $corner $side [$end check_role] [get_full_name [$end pin]] \
        [format %.6f [sta::time_sta_ui [$end slack]]]] \t]
    }
    puts "$scene $side: [llength $ends] endpoints"
  }
}
close $file
