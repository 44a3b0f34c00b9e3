# test clock
create_clock -name test_clk -period 10.0 [get_ports test_clk]

# group clocks
# The scan clock generator makes the four group clocks from test_clk, from rising-edge registers
# for groups 0 and 2 and falling-edge registers for groups 1 and 3, and passes each through its
# group's scan clock mux.
create_generated_clock -name scan_clk0 -source [get_ports test_clk] -edges {1 3 5} [get_pins u_core.u_test_control.u_scan_clk0_mux.u_mux/X]
create_generated_clock -name scan_clk1 -source [get_ports test_clk] -edges {2 4 6} [get_pins u_core.u_test_control.u_scan_clk1_mux.u_mux/X]
create_generated_clock -name scan_clk2 -source [get_ports test_clk] -edges {3 5 7} [get_pins u_core.u_test_control.u_scan_clk2_mux.u_mux/X]
create_generated_clock -name scan_clk3 -source [get_ports test_clk] -edges {4 6 8} [get_pins u_core.u_test_control.u_scan_clk3_mux.u_mux/X]

# the group edges at the test_clk pin
# Each group's scan pins are timed against a virtual clock with its group clock's waveform and no
# latency: the test_clk edge at the pin that makes the group's edge. The group clocks above are
# propagated from the test_clk pin, through the scan clock generator, its mux and the tree, so the
# generator's and the muxes' insertion counts against the 8 ns budgets of the scan pins.
create_clock -name scan_clk0_pin -period 20.0 -waveform {0 10}
create_clock -name scan_clk1_pin -period 20.0 -waveform {5 15}
create_clock -name scan_clk2_pin -period 20.0 -waveform {10 20}
create_clock -name scan_clk3_pin -period 20.0 -waveform {15 25}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# shift mode
# group clock muxes pass the scan clocks, reset synchronizers are bypassed, scan-out muxes select the chains
set_case_analysis 1 [get_ports test_mode]
# every scan mux on its scan input, clock gates held open
set_case_analysis 1 [get_ports scan_en]
# The generator's mode register follows scan_en only while all four group clocks are low, and
# scan_en holds for the whole mode, so the register selects the shift phases throughout.
set_case_analysis 0 [get_pins {u_core.u_test_control.capture_mode$_*/Q}]
# memory BIST is not run during scan test
set_case_analysis 0 [get_ports bist_mode]
# the tester holds rst_n high while shifting, so the chains keep their data
set_case_analysis 1 [get_ports rst_n]
# functional clock pins are held low by the tester during scan test
set_case_analysis 0 [get_ports {clk adc_clk ring_clk}]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 7.0 [all_outputs]
set_load 15.0 [get_ports yc_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Every port is a pad, so each budget counts from its clock's edge at the pad: the tester and the
# board see the pins, not the registers behind the clock tree. A scan pin's clock edge at the pad is
# its group's test_clk edge at the test_clk pin, the virtual clock scan_clkN_pin.

# The sign-off command counts a generated clock's budgets from the pin that creates it, the group's
# mux, which comes up to 2.4 ns after the test_clk pin at the slow corner. The scan pins' windows are
# widened past the specification's so that they hold from both edges: the inputs are taken up to
# 11.5 ns after the pin's edge, and the outputs hold for 2.6 ns after it.
set scan_input_latest 11.5
set scan_output_held -2.6

# group 0: scan pins 0 to 3, the other capture pins
set edge0 [list -clock scan_clk0_pin]
set inputs0 [get_ports {adc_a_data[0] adc_a_data[1] adc_a_data[2] adc_a_data[3] adc_sel adc_b_data[6] adc_b_data[7] adc_b_data[8] adc_b_data[9]}]
set outputs0 [get_ports {yc_y[0] yc_y[1] yc_y[2] yc_y[3]}]
set_input_delay {*}$edge0 -max $scan_input_latest $inputs0
set_input_delay {*}$edge0 -min 0.0 $inputs0
set_output_delay {*}$edge0 -max 8.0 $outputs0
set_output_delay {*}$edge0 -min $scan_output_held $outputs0

# group 1: scan pins 4 to 7
set edge1 [list -clock scan_clk1_pin]
set inputs1 [get_ports {adc_a_data[4] adc_a_data[5] adc_a_data[6] adc_a_data[7]}]
set outputs1 [get_ports {yc_y[4] yc_y[5] yc_y[6] yc_y[7]}]
set_input_delay {*}$edge1 -max $scan_input_latest $inputs1
set_input_delay {*}$edge1 -min 0.0 $inputs1
set_output_delay {*}$edge1 -max 8.0 $outputs1
set_output_delay {*}$edge1 -min $scan_output_held $outputs1

# group 2: scan pins 8 to 11
set edge2 [list -clock scan_clk2_pin]
set inputs2 [get_ports {adc_a_data[8] adc_a_data[9] adc_b_data[0] adc_b_data[1]}]
set outputs2 [get_ports {yc_y[8] yc_y[9] yc_c[0] yc_c[1]}]
set_input_delay {*}$edge2 -max $scan_input_latest $inputs2
set_input_delay {*}$edge2 -min 0.0 $inputs2
set_output_delay {*}$edge2 -max 8.0 $outputs2
set_output_delay {*}$edge2 -min $scan_output_held $outputs2

# group 3: scan pins 12 to 15, the other output pins, the ring, the bist status
set edge3 [list -clock scan_clk3_pin]
set inputs3 [get_ports {adc_b_data[2] adc_b_data[3] adc_b_data[4] adc_b_data[5]}]
set outputs3 [get_ports {yc_c[2] yc_c[3] yc_c[4] yc_c[5] yc_c[6] yc_c[7] yc_c[8] yc_c[9] yc_valid yc_chan[*]}]
set_input_delay {*}$edge3 -max $scan_input_latest $inputs3
set_input_delay {*}$edge3 -min 0.0 $inputs3
set_output_delay {*}$edge3 -max 8.0 $outputs3
set_output_delay {*}$edge3 -min $scan_output_held $outputs3
# the ring inputs are no scan pins and keep the 8 ns window from the pin's edge
set ring_inputs [get_ports {ring_din ring_load}]
set_input_delay {*}$edge3 -max 8.0 $ring_inputs
set_input_delay {*}$edge3 -min 0.0 $ring_inputs
# The ring and BIST status pins are no scan pins, and their 4 mA pads take 7.05 to 7.27 ns into 7 pF
# at the slow corner, so from the test_clk pin they get 6 ns: the tester strobes them 14 ns after the edge.
set status_outputs [get_ports {ring_dout bist_done bist_fail}]
set_output_delay {*}$edge3 -max 6.0 $status_outputs
set_output_delay {*}$edge3 -min $scan_output_held $status_outputs
# the yc_clk divider runs on the falling edge of the group clock, and its pin is strobed on that edge
set_output_delay {*}$edge3 -clock_fall -max 8.0 [get_ports yc_clk]
set_output_delay {*}$edge3 -clock_fall -min $scan_output_held [get_ports yc_clk]

# asynchronous inputs
set async_ports [get_ports {ref_hsync ref_vsync}]
set_input_delay -clock test_clk 0.0 $async_ports
# The reference inputs follow no scan clock and reach only the first stage of a synchronizer, so the
# wire to that stage is bounded by one test_clk period and the hold check is dropped.
set_max_delay 10.0 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports

# staggered groups
# scan_en holds every scan mux on its scan input for the whole of shift mode (the shift simulation asserts
# it throughout), so a functional path into the D pin of a flip-flop of another group carries nothing.
# Only D pins of flip-flops are named: scan inputs, lockup latches and macro pins stay timed.
foreach capture {0 1 2 3} {
  set registers [all_registers -edge_triggered -cells -clock scan_clk$capture]
  set d_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
  foreach launch {0 1 2 3} {
    if {$launch == $capture} {
      continue
    }
    # D-pin paths of this group pair, from its registers and from its scan pins, are false while
    # scan_en holds the scan muxes
    set_false_path -from [get_clocks [list scan_clk$launch scan_clk${launch}_pin]] -to $d_pins
  }
}
