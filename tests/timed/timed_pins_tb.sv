`timescale 1ns/1ps

module timed_pins_tb;

  `include "scan_chains.svh"
  `include "scan_flops.svh"
  `include "pin_probes.svh"

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam realtime TEST_PERIOD = 10.0;
  localparam realtime SHIFT_PERIOD = 20.0;
  localparam realtime GROUP_STEP = 5.0;
  // state is read just ahead of the next test_clk edge, when the group clocks and flip-flops have settled
  localparam realtime READ_AHEAD = 0.5;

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

  int seed = 1;
  // tester timing from each group's test_clk edge at the pin
  realtime drive_delay = 8.0;
  realtime strobe_delay = 12.0;
  int failures = 0;
  window_t window = FLUSH;
  bit load_bits [CHAINS][];
  bit unload_bits [CHAINS][];
  logic [LONGEST-1:0] unloaded [CHAINS];
  logic [LONGEST-1:0] reference [CHAINS];
  logic [LONGEST-1:0] before_capture [CHAINS];
  logic [LONGEST-1:0] after_capture [CHAINS];
  logic [LONGEST-1:0] after_pulse [CHAINS];
  int generator_edges [GROUPS][DONE + 1];
  int register_edges [GROUPS][DONE + 1];
  realtime latest [CHAINS];
  realtime earliest_input [CHAINS];
  realtime latest_clock [CHAINS];
  int loaded_wrong [CHAINS];
  int unloaded_wrong [CHAINS];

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

  for (genvar group = 0; group < GROUPS; group++) begin : g_count
    always @(posedge generator_clock[group]) begin
      generator_edges[group][int'(window)]++;
    end

    always @(posedge register_clock[group]) begin
      register_edges[group][int'(window)]++;
    end
  end

  // time in the shift cycle from the group's edge at the pin, negative outside a load or unload
  realtime shift_start = 0.0;

  function automatic realtime cycle_offset(int chain);
    realtime offset;
    offset = $realtime - shift_start - (chain / 4) * GROUP_STEP;
    if (!(window inside {LOAD, UNLOAD}) || offset <= 0.0) begin
      return -1.0;
    end
    return offset - $floor(offset / SHIFT_PERIOD) * SHIFT_PERIOD;
  endfunction

  // latest change of each scan output in a shift cycle, against the strobe
  task automatic note_change(int chain);
    realtime offset;
    offset = cycle_offset(chain);
    if (offset > latest[chain]) begin
      latest[chain] = offset;
    end
  endtask

  // Hold margin at each chain's first flip-flop: the earliest arrival of an input change at its scan
  // input less the latest arrival of its clock edge, both in the shift cycle, less the cell's hold limit.
  // With the inputs driven just after the pin's edge it is how much later the clock may come before the
  // flip-flop takes the new bit.
  task automatic note_input(int chain);
    realtime offset;
    offset = cycle_offset(chain);
    if (offset >= 0.0 && offset < earliest_input[chain]) begin
      earliest_input[chain] = offset;
    end
  endtask

  task automatic note_clock(int chain);
    realtime offset;
    offset = cycle_offset(chain);
    if (offset > latest_clock[chain]) begin
      latest_clock[chain] = offset;
    end
  endtask

  function automatic realtime hold_margin(int chain);
    return earliest_input[chain] - latest_clock[chain] - HEAD_HOLD[chain];
  endfunction

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_head
    always @(head_scan_in[chain]) note_input(chain);
    always @(posedge head_clock[chain]) note_clock(chain);
  end

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_output
    if (chain < 10) begin : g_y
      always @(yc_y[chain]) note_change(chain);
    end else begin : g_c
      always @(yc_c[chain - 10]) note_change(chain);
    end
  end

  task automatic periods(int count);
    repeat (count) begin
      test_clk = 1'b1;
      #(TEST_PERIOD / 2);
      test_clk = 1'b0;
      #(TEST_PERIOD / 2);
    end
  endtask

  task automatic group_tester(int group, realtime start, int cycles, window_t kind);
    realtime origin;
    bit unloading = kind == UNLOAD;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      origin = start + cycle * SHIFT_PERIOD + group * GROUP_STEP;
      if (unloading) begin
        #(origin - SHIFT_PERIOD + strobe_delay - $realtime);
        for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
          if (cycle < CHAIN_LENGTH[chain]) begin
            unloaded[chain][CHAIN_LENGTH[chain] - 1 - cycle] = scan_output(chain);
          end
        end
      end
      if (cycle == cycles) begin
        break;
      end
      #(origin + drive_delay - $realtime);
      for (int chain = 4 * group; chain < 4 * group + 4; chain++) begin
        if (cycle + 1 < cycles) begin
          drive(chain, pattern(kind, chain, cycle + 1));
        end
      end
    end
  endtask

  task automatic shift(realtime start, int cycles, window_t kind);
    shift_start = start;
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
  endtask

  initial begin
    string reference_file;
    string write_file;
    int unknown;
    int differ;
    int late;
    int early;
    unknown = 0;
    differ = 0;
    late = 0;
    early = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("drive=%f", drive_delay));
    void'($value$plusargs("strobe=%f", strobe_delay));
    if (drive_delay <= 0.0 || drive_delay >= SHIFT_PERIOD || strobe_delay <= 0.0 || strobe_delay >= SHIFT_PERIOD) begin
      $fatal(1, "drive %0.3f ns and strobe %0.3f ns must lie inside the shift period", drive_delay, strobe_delay);
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      load_bits[chain] = new[LONGEST];
      unload_bits[chain] = new[LONGEST];
      unloaded[chain] = 'x;
      latest[chain] = 0.0;
      earliest_input[chain] = SHIFT_PERIOD;
      latest_clock[chain] = -1.0;
      loaded_wrong[chain] = 0;
      unloaded_wrong[chain] = 0;
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        load_bits[chain][cycle] = 1'($urandom);
        unload_bits[chain][cycle] = 1'($urandom);
      end
    end

    // test mode and reset settle with test_clk stopped, scan_en high
    #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b1;
    #20 test_mode = 1'b1;
    #20 rst_n = 1'b1;

    // flush with zeros, then the macros written as the memory BIST leaves them
    shift(100.0, LONGEST, FLUSH);
    #15;
    write_macros('0);

    window = LOAD;
    shift($realtime + 2 * SHIFT_PERIOD, LONGEST, LOAD);
    #17;

    // capture: scan_en falls 10 ns ahead of the first drain edge, then one whole pulse
    window = FIRST_DRAIN;
    scan_en = 1'b0;
    #10;
    periods(2);
    read_state(before_capture);
    window = CAPTURE;
    test_clk = 1'b1;
    #(TEST_PERIOD / 2);
    test_clk = 1'b0;
    #(TEST_PERIOD / 2 - READ_AHEAD);
    read_state(after_capture);
    #(READ_AHEAD);
    test_clk = 1'b1;
    #(TEST_PERIOD / 2);
    test_clk = 1'b0;
    #(TEST_PERIOD / 2 - READ_AHEAD);
    read_state(after_pulse);
    #(READ_AHEAD + 17);

    // unload after two drain periods
    window = SECOND_DRAIN;
    scan_en = 1'b1;
    #10;
    fork
      periods(2);
      begin
        #(2 * TEST_PERIOD - 0.5);
        window = UNLOAD;
      end
    join_none
    shift($realtime + 2 * TEST_PERIOD, LONGEST, UNLOAD);
    #5;
    window = DONE;

    check_counts(LOAD, LONGEST);
    check_counts(FIRST_DRAIN, 0);
    check_counts(CAPTURE, 1);
    check_counts(SECOND_DRAIN, 0);
    check_counts(UNLOAD, LONGEST);

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic captured;
        captured = falling_edge(chain, position) ? after_pulse[chain][position] : after_capture[chain][position];
        if (before_capture[chain][position] !== load_bits[chain][LONGEST - 1 - position]) begin
          loaded_wrong[chain]++;
          fail($sformatf("chain %0d position %0d: %b before the capture edge, loaded %b", chain, position,
                         before_capture[chain][position], load_bits[chain][LONGEST - 1 - position]));
        end
        if ($isunknown(unloaded[chain][position])) begin
          unknown++;
        end
        if (unloaded[chain][position] !== captured) begin
          unloaded_wrong[chain]++;
          fail($sformatf("chain %0d position %0d: unloaded %b, %b after the capture edge", chain, position,
                         unloaded[chain][position], captured));
        end
      end
    end

    // the unloaded bits of the untimed run are the expected response
    if ($value$plusargs("write_reference=%s", write_file)) begin
      $writememb(write_file, unloaded);
    end
    if ($value$plusargs("reference=%s", reference_file)) begin
      $readmemb(reference_file, reference);
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (unloaded[chain][position] !== reference[chain][position]) begin
            differ++;
            fail($sformatf("chain %0d position %0d: unloaded %b, the untimed run %b", chain, position,
                           unloaded[chain][position], reference[chain][position]));
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  latest scan-out change %6.3f ns  first flip-flop: input %6.3f ns, clock %6.3f ns, hold limit %6.3f ns, margin %6.3f ns  %0d loaded and %0d unloaded bits wrong",
               chain, CHAIN_LENGTH[chain], latest[chain], earliest_input[chain], latest_clock[chain], HEAD_HOLD[chain],
               hold_margin(chain), loaded_wrong[chain], unloaded_wrong[chain]);
      if (latest_clock[chain] < 0.0 || earliest_input[chain] >= SHIFT_PERIOD) begin
        fail($sformatf("chain %0d: no clock edge or no input change seen at its first flip-flop", chain));
      end
      if (latest[chain] > latest[late]) begin
        late = chain;
      end
      if (hold_margin(chain) < hold_margin(early)) begin
        early = chain;
      end
      if (latest[chain] >= strobe_delay) begin
        fail($sformatf("chain %0d: scan output changes %0.3f ns after its group edge, at or after the strobe", chain,
                       latest[chain]));
      end
    end
    $display("latest scan output change %0.3f ns after its group's test_clk edge at the pin (chain %0d), strobe at %0.3f ns",
             latest[late], late, strobe_delay);
    $display("earliest input hold margin %0.3f ns (chain %0d), inputs driven %0.3f ns after the edge",
             hold_margin(early), early, drive_delay);
    $display("%0d unloaded bits unknown, %0d differ from the untimed run", unknown, differ);
    if (unknown != 0) begin
      fail($sformatf("%0d unloaded bits unknown", unknown));
    end
    if (failures != 0) begin
      $error("%0d checks failed", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog: the sequence did not end");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
