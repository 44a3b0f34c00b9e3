# run as: gatesyn tools/synth_lp.tcl, with the variables that tools.mk exports
# Release 1.2 synthesizes each unit apart, with its clock gates, and the top with the units as black boxes.
# In the whole chip gatesyn takes no enable as a clock gate (SEQ-011: no enable can be taken), while the
# same units built as tops take gates on most of their enables; scripts/lp_netlist.py joins the parts.
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set units $::env(SYNTH_UNITS)
set unit [expr { [lsearch -exact $units $top] >= 0 }]
file mkdir $out

set_thread_count 2

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(SYNTH_MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(SYNTH_MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# the clock gate is the scan-enabled one, which the flow joins to scan_en
set_dont_use {
  sg13g2_IOPad* sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1
  sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_sighold
  sg13g2_antennanp sg13g2_decap* sg13g2_fill*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

if { $unit } {
  read_rtl -top $top {*}$::env(SYNTH_RTL)
} else {
  read_rtl -top $top {*}[concat {*}[lmap name $units { list -blackbox $name }]] {*}$::env(SYNTH_RTL)
}
link_design $top

set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

if { $unit } {
  read_sdc $::env(SYNTH_UNIT_SDC)
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS)
} else {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
  set_clock_latency -source 5.0 [get_clocks yc_clk]
}

synthesize -stages $out/stages
if { $unit } {
  write_hints $out/hints
}

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_check_types -violators > $out/limits.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
