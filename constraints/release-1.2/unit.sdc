# units of release 1.2, each synthesized on its own for its clock gates
# Unit ports are budgeted at a quarter of the clock period on each side, since nearly every path between
# units starts or ends at a register.
set unit_clocks {clk 8.474 write_clk 8.474 result_clk 8.474 adc_clk 18.518 ring_clk 100.0}
set budget 2.0

foreach {port period} $unit_clocks {
  if { [llength [get_ports -quiet $port]] } {
    create_clock -name $port -period $period [get_ports $port]
  }
}
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# inputs and outputs by the domain they belong to
set clocks [get_ports -quiet {clk write_clk result_clk adc_clk ring_clk}]
set adc_ports [get_ports -quiet {adc_sel adc_a_data* adc_b_data* capture_rst_n write_rst_n}]
set ring_inputs [get_ports -quiet {ring_din ring_load ring_rst_n}]
set ring_outputs [get_ports -quiet {ring_dout capture_reset core_reset input_reset}]
set core_inputs [all_inputs]
foreach group [list $clocks $adc_ports $ring_inputs] {
  set core_inputs [delete_from_list $core_inputs $group]
}
set core_outputs [delete_from_list [all_outputs] $ring_outputs]

if { [llength $adc_ports] } {
  set_input_delay $budget -clock adc_clk $adc_ports
}
if { [llength $ring_inputs] } {
  set_input_delay $budget -clock ring_clk $ring_inputs
}
if { [llength $ring_outputs] } {
  set_output_delay $budget -clock ring_clk $ring_outputs
}
set_input_delay $budget -clock clk $core_inputs
set_output_delay $budget -clock clk $core_outputs
set_case_analysis 0 [get_ports -quiet {scan_en bist_mode}]

# domain crossings, bounded as at the chip's ports
foreach {from to} {adc_clk clk clk adc_clk ring_clk clk clk ring_clk} {
  if { [llength [get_clocks -quiet $from]] && [llength [get_clocks -quiet $to]] } {
    set_max_delay 8.474 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
  }
}
