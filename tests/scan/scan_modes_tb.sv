`timescale 1ns/1ps

module scan_modes_tb;

  `include "scan_chains.svh"
  `include "scan_flops.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam realtime TEST_PERIOD = 10.0;
  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime GROUP_STEP = 5.0;
  localparam realtime DRIVE_DELAY = 8.0;
  localparam realtime STROBE_DELAY = 12.0;

  typedef enum int {FLUSH, LOAD, FIRST_DRAIN, CAPTURE, SECOND_DRAIN, UNLOAD, DONE} window_t;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic bist_mode = 1'b0;
  logic adc_sel = 1'b0;
  logic [9:0] adc_a_data = '0;
  logic [9:0] adc_b_data = '0;
  logic ref_hsync = 1'b0;
  logic ref_vsync = 1'b0;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;
  wire ring_dout;
  wire yc_clk;
  wire yc_valid;
  wire [1:0] yc_chan;
  wire [9:0] yc_y;
  wire [9:0] yc_c;
  wire bist_done;
  wire bist_fail;

  tbc_chip dut (.*);

  string stop = "low";
  int seed = 1;
  int extra_shifts = 0;
  int shifts;
  int failures = 0;
  window_t window = FLUSH;
  realtime last_test_edge = -1.0;
  bit load_bits [CHAINS][];
  bit unload_bits [CHAINS][];
  logic unloaded [CHAINS][];
  logic [LONGEST-1:0] before_capture [CHAINS];
  logic [LONGEST-1:0] after_capture [CHAINS];
  logic [LONGEST-1:0] after_pulse [CHAINS];
  int generator_edges [GROUPS][DONE + 1];
  int register_edges [GROUPS][DONE + 1];
  bit watching = 1'b0;

  wire [GROUPS-1:0] generator_clock = {`GENERATOR_CLOCK_3, `GENERATOR_CLOCK_2, `GENERATOR_CLOCK_1, `GENERATOR_CLOCK_0};
  wire [GROUPS-1:0] register_clock = {`REGISTER_CLOCK_3, `REGISTER_CLOCK_2, `REGISTER_CLOCK_1, `REGISTER_CLOCK_0};

  function automatic logic scan_output(int chain);
    return chain < 10 ? yc_y[chain] : yc_c[chain - 10];
  endfunction

  task automatic drive(int chain, logic value);
    if (chain < 10) begin
      adc_a_data[chain] = value;
    end else begin
      adc_b_data[chain - 10] = value;
    end
  endtask

  function automatic bit pattern(window_t kind, int chain, int cycle);
    if (kind == FLUSH) begin
      return 1'b0;
    end
    return kind == UNLOAD ? unload_bits[chain][cycle] : load_bits[chain][cycle];
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %s", message);
    end
  endtask

  // edge counts at the generator's outputs and at a register of each group
  for (genvar group = 0; group < GROUPS; group++) begin : g_count
    always @(posedge generator_clock[group]) begin
      generator_edges[group][int'(window)]++;
    end

    always @(posedge register_clock[group]) begin
      register_edges[group][int'(window)]++;
    end

    // a group clock moves only on a test_clk edge, never while scan_en moves
    always @(generator_clock[group] or register_clock[group]) begin
      if (watching && window != DONE && $realtime != last_test_edge) begin
        fail($sformatf("group %0d clock changed at %0.1f ns with test_clk stopped", group, $realtime));
      end
    end
  end

  task automatic pulse_high();
    last_test_edge = $realtime;
    test_clk = 1'b1;
    #(TEST_PERIOD / 2);
  endtask

  task automatic pulse_low();
    last_test_edge = $realtime;
    test_clk = 1'b0;
    #(TEST_PERIOD / 2);
  endtask

  task automatic periods(int count);
    repeat (count) begin
      pulse_high();
      pulse_low();
    end
  endtask

  // tester of one shift group: each pin changes 5 ns after the previous group's
  task automatic group_tester(int group, realtime start, int cycles, window_t kind);
    realtime origin;
    bit unloading = kind == UNLOAD;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      origin = start + cycle * SHIFT_PERIOD + group * GROUP_STEP;
      if (unloading) begin
        #(origin - SHIFT_PERIOD + STROBE_DELAY - $realtime);
        for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
          if (cycle < CHAIN_LENGTH[chain]) begin
            unloaded[chain][CHAIN_LENGTH[chain] - 1 - cycle] = scan_output(chain);
          end
        end
      end
      if (cycle == cycles) begin
        break;
      end
      #(origin + DRIVE_DELAY - $realtime);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        if (cycle + 1 < cycles) begin
          drive(chain, pattern(kind, chain, cycle + 1));
        end
      end
    end
  endtask

  task automatic shift(realtime start, int cycles, window_t kind);
    for (int chain = 0; chain < CHAINS; chain++) begin
      drive(chain, pattern(kind, chain, 0));
    end
    fork
      group_tester(0, start, cycles, kind);
      group_tester(1, start, cycles, kind);
      group_tester(2, start, cycles, kind);
      group_tester(3, start, cycles, kind);
      begin
        #(start - $realtime);
        periods(2 * cycles);
      end
    join
  endtask

  task automatic check_counts(window_t checked, int expected);
    for (int group = 0; group < GROUPS; group++) begin
      if (generator_edges[group][int'(checked)] != expected || register_edges[group][int'(checked)] != expected) begin
        fail($sformatf("%s: group %0d clock rose %0d times at the generator and %0d at its register, expected %0d",
                       checked.name(), group, generator_edges[group][int'(checked)], register_edges[group][int'(checked)],
                       expected));
      end
    end
    $display("%s rising edges, groups 0 to 3: generator %0d %0d %0d %0d, registers %0d %0d %0d %0d (expected %0d)",
             checked.name(), generator_edges[0][int'(checked)], generator_edges[1][int'(checked)],
             generator_edges[2][int'(checked)], generator_edges[3][int'(checked)], register_edges[0][int'(checked)],
             register_edges[1][int'(checked)], register_edges[2][int'(checked)], register_edges[3][int'(checked)],
             expected);
  endtask

  initial begin
    realtime start;
    int changed;
    int unknown;
    int mismatches;
    void'($value$plusargs("stop=%s", stop));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("extra_shifts=%d", extra_shifts));
    shifts = LONGEST + extra_shifts;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain] = new[shifts];
      unload_bits[chain] = new[shifts];
      unloaded[chain] = new[CHAIN_LENGTH[chain]];
      for (int cycle = 0; cycle < shifts; cycle++) begin
        load_bits[chain][cycle] = 1'($urandom);
        unload_bits[chain][cycle] = 1'($urandom);
      end
    end
    $display("stop %s, %0d shift cycles in the flush, %0d in load and unload", stop, LONGEST, shifts);

    // test mode and reset settle with test_clk stopped, scan_en high
    #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b1;
    #20 test_mode = 1'b1;
    #20 rst_n = 1'b1;

    // flush
    // every load writes the group 2 macros at the addresses the chains carry, and registers without a reset
    // would shift unknowns into those addresses, so zeros go through every chain first
    window = FLUSH;
    watching = 1'b1;
    shift(100.0, LONGEST, FLUSH);

    // macros written as the memory BIST leaves them
    #15;
    if (!$test$plusargs("unwritten")) begin
      write_macros('0);
    end

    // load: whole shift cycles, test_clk stopped low after group 3's last edge
    window = LOAD;
    shift($realtime + 2 * SHIFT_PERIOD, shifts, LOAD);
    #17;

    // capture: two drain periods, then one whole capture pulse
    window = FIRST_DRAIN;
    scan_en = 1'b0;
    #13;
    if (stop == "high") begin
      pulse_high();
      #21;
      pulse_low();
      periods(1);
    end else begin
      periods(2);
    end
    #4;
    read_state(before_capture);
    #1;
    window = CAPTURE;
    pulse_high();
    read_state(after_capture);
    pulse_low();
    pulse_high();
    read_state(after_pulse);
    if (stop == "high") begin
      #23;
    end else begin
      pulse_low();
      #17;
    end

    // unload: two drain periods, then whole shift cycles
    window = SECOND_DRAIN;
    scan_en = 1'b1;
    #11;
    if (stop == "high") begin
      pulse_low();
    end
    start = $realtime + 2 * TEST_PERIOD;
    fork
      periods(2);
      begin
        #(2 * TEST_PERIOD - 0.5);
        window = UNLOAD;
      end
    join_none
    shift(start, shifts, UNLOAD);
    #5;
    window = DONE;

    check_counts(FLUSH, LONGEST);
    check_counts(LOAD, shifts);
    check_counts(FIRST_DRAIN, 0);
    check_counts(CAPTURE, 1);
    check_counts(SECOND_DRAIN, 0);
    check_counts(UNLOAD, shifts);

    // a falling-edge flip-flop captures on the fall of the capture pulse
    changed = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected_load;
        logic captured;
        expected_load = load_bits[chain][shifts - 1 - position];
        captured = falling_edge(chain, position) ? after_pulse[chain][position] : after_capture[chain][position];
        if (before_capture[chain][position] !== expected_load) begin
          mismatches++;
          fail($sformatf("chain %0d position %0d: %b before the capture edge, loaded %b", chain, position,
                         before_capture[chain][position], expected_load));
        end
        if ($isunknown(captured) || $isunknown(unloaded[chain][position])) begin
          unknown++;
          mismatches++;
          fail($sformatf("chain %0d position %0d: unloaded %b, %b after the capture edge", chain, position,
                         unloaded[chain][position], captured));
        end else if (unloaded[chain][position] !== captured) begin
          mismatches++;
          fail($sformatf("chain %0d position %0d: unloaded %b, %b after the capture edge", chain, position,
                         unloaded[chain][position], captured));
        end
        if (after_capture[chain][position] !== before_capture[chain][position]) begin
          changed++;
        end
      end
      $display("chain %2d  length %5d  mismatches %4d", chain, CHAIN_LENGTH[chain], mismatches);
    end
    $display("capture changed %0d flip-flops, %0d captured an unknown", changed, unknown);

    if (failures != 0) begin
      $error("%0d checks failed", failures);
      $display("MODES FAIL");
    end else begin
      $display("MODES PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the sequence did not end");
    $display("MODES FAIL");
    $finish;
  end

endmodule
