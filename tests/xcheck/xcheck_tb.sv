`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_HALF_NS = 4.237;
  localparam real ADC_HALF_NS = 9.259;
  localparam real RING_HALF_NS = 50.0;
  localparam real TEST_HALF_NS = 5.0;
  localparam int RING_BITS = 86;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_REFERENCE = 64;
  localparam int BIST_CYCLES = 6154;
  localparam int REPORTS = 5;

  logic clk = 1'b0;
  logic adc_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic test_clk = 1'b0;
  logic rst_n = 1'b1;
  logic adc_sel = 1'b0;
  logic [9:0] adc_a_data = 10'd256;
  logic [9:0] adc_b_data = 10'd256;
  logic ref_hsync = 1'b0;
  logic ref_vsync = 1'b0;
  logic ring_din = 1'b0;
  logic ring_load = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic bist_mode = 1'b0;
  wire yc_clk;
  wire yc_valid;
  wire [1:0] yc_chan;
  wire [9:0] yc_y;
  wire [9:0] yc_c;
  wire ring_dout;
  wire bist_done;
  wire bist_fail;

  tbc_chip dut (.*);

  // every clock runs from the start, so that the reset acts on running clocks
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #3.1;
    forever #(ADC_HALF_NS) adc_clk = ~adc_clk;
  end

  initial begin
    #11.0;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  initial begin
    #1.3;
    forever #(TEST_HALF_NS) test_clk = ~test_clk;
  end

  // case data
  string case_dir = "tests/cases/noise625";
  logic [31:0] header [0:63];
  logic [20:0] adc_mem [0:MAX_WORDS-1];
  logic [16:0] reference_mem [0:MAX_REFERENCE-1];
  int adc_words;
  int reference_lines;

  int reset_cycles = 4;
  int settle_cycles = 2;
  int lines = 12;
  int errors = 0;

  // judged outputs
  localparam int OUTPUTS = 8;
  localparam string NAMES [OUTPUTS] = '{"yc_valid", "yc_chan", "yc_clk", "ring_dout", "bist_done", "bist_fail",
                                        "yc_y", "yc_c"};
  logic judging = 1'b0;
  longint samples = 0;
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  int valid_edges = 0;
  int ring_toggles = 0;
  logic ring_last = 1'b0;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return 32'(yc_valid);
      1: return 32'(yc_chan);
      2: return 32'(yc_clk);
      3: return 32'(ring_dout);
      4: return 32'(bist_done);
      5: return 32'(bist_fail);
      6: return 32'(yc_y);
      default: return 32'(yc_c);
    endcase
  endfunction

  // samples at both clk edges, which covers the falling-edge yc_clk and the ring_clk outputs
  always @(posedge clk or negedge clk) begin
    if (judging) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value(index))) begin
          if (unknown[index] == 0)
            first_unknown[index] = $realtime;
          unknown[index]++;
          if (unknown[index] <= REPORTS)
            $display("%t %s is %b", $realtime, NAMES[index], output_value(index));
        end
      end
      if (clk && yc_valid === 1'b1)
        valid_edges++;
      if (ring_dout !== ring_last)
        ring_toggles++;
      ring_last = ring_dout;
    end
  end

  task automatic chip_reset();
    @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    repeat (settle_cycles) @(posedge clk);
  endtask

  // one ring access: 86 shifts, configuration bit 0 first, then a load
  task automatic ring_access(input logic [45:0] config_word);
    logic [RING_BITS-1:0] word;
    word = {40'b0, config_word};
    @(negedge ring_clk);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_din = word[i];
      @(negedge ring_clk);
    end
    ring_load = 1'b1;
    @(negedge ring_clk);
    ring_load = 1'b0;
    ring_din = 1'b0;
  endtask

  function automatic logic [45:0] case_config(logic core_reset, logic capture_reset = 1'b0);
    return {header[10][5:0], header[11][11:0], header[9][7:0], header[8][7:0], header[7][1:0], header[6][1:0],
            header[12][3:0], 1'b0, core_reset, capture_reset, header[0][0]};
  endfunction

  // ADC words change on the falling edge
  logic stream_request = 1'b0;
  logic streaming = 1'b0;
  int adc_index = 0;

  always @(negedge adc_clk) begin
    if (stream_request && !streaming && adc_sel == 1'b0)
      streaming = 1'b1;
    if (!stream_request)
      streaming = 1'b0;
    if (streaming && adc_index < adc_words) begin
      {adc_sel, adc_a_data, adc_b_data} <= adc_mem[adc_index];
      adc_index <= adc_index + 1;
    end else begin
      adc_sel <= ~adc_sel;
      adc_a_data <= 10'd256;
      adc_b_data <= 10'd256;
    end
  end

  // reference line starts, 555 cycles of ref_hsync each
  task automatic run_reference(input int count);
    int next;
    repeat (header[13]) @(posedge clk);
    for (int line = 0; line < count && line < reference_lines; line++) begin
      next = reference_mem[line][15:0];
      #1.0;
      ref_hsync = 1'b1;
      repeat (555) @(posedge clk);
      #1.0;
      ref_hsync = 1'b0;
      repeat (next - 555) @(posedge clk);
    end
  endtask

  task automatic bench_fail(input string message);
    errors++;
    $error("%s", message);
  endtask

  initial begin : watchdog
    #(20.0e6);
    bench_fail("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int fd;
    $timeformat(-6, 3, " us", 12);
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("lines=%d", lines));
    foreach (unknown[index])
      unknown[index] = 0;
    fd = $fopen({case_dir, "/header.hex"}, "r");
    if (fd == 0) begin
      bench_fail({"cannot open ", case_dir, "/header.hex"});
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(fd);
    $readmemh({case_dir, "/header.hex"}, header);
    $readmemh({case_dir, "/adc.hex"}, adc_mem);
    $readmemh({case_dir, "/reference.hex"}, reference_mem);
    adc_words = header[1];
    reference_lines = header[2];
    $display("case %s, %0d reference lines, reset %0d clk cycles, judged from %0d clk cycles after release",
             case_dir, lines, reset_cycles, settle_cycles);

    // chip reset with every clock running, then judge every sample
    chip_reset();
    judging = 1'b1;
    $display("%t judging starts", $realtime);

    // configuration under a core domain reset, then traffic
    // The ring domain leaves reset two ring_clk edges after rst_n, and a bit shifted in before that is
    // lost, so the access waits for it; otherwise std lands as 0 and the 625 case never locks its burst.
    repeat (3) @(posedge ring_clk);
    ring_access(case_config(1'b1));
    ring_access(case_config(1'b0));
    #(2000.0);
    stream_request = 1'b1;
    @(posedge clk);
    run_reference(lines);

    // a status read during traffic, then a core domain reset and a capture domain reset, each alone
    ring_access(case_config(1'b0));
    ring_access(case_config(1'b1));
    #(5000.0);
    ring_access(case_config(1'b0));
    #(5000.0);
    ring_access(case_config(1'b0, 1'b1));
    #(5000.0);
    ring_access(case_config(1'b0));
    #(5000.0);
    stream_request = 1'b0;

    // memory BIST after a chip reset with bist_mode high
    bist_mode = 1'b1;
    chip_reset();
    repeat (BIST_CYCLES + 40) @(posedge clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      bench_fail($sformatf("BIST gave done %b fail %b", bist_done, bist_fail));
    judging = 1'b0;

    // the run must have exercised what it judges
    $display("samples %0d, clk edges with yc_valid high %0d, ring_dout changes %0d", samples, valid_edges, ring_toggles);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s unknown at %0d samples%s", NAMES[index], unknown[index],
               unknown[index] ? $sformatf(", first at %t", first_unknown[index]) : "");
      if (unknown[index] != 0)
        bench_fail($sformatf("%s unknown after the reset", NAMES[index]));
    end
    if (valid_edges == 0)
      bench_fail("no Y/C pair was output");
    if (ring_toggles == 0)
      bench_fail("ring_dout never changed");
    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
