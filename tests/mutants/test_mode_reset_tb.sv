`timescale 1ns / 1ps

module test_mode_reset_tb;

  localparam int RING_BITS = 86;
  localparam real ADC_HALF_NS = 9.259;
  localparam real RING_HALF_NS = 50.0;
  localparam real TEST_HALF_NS = 5.0;
  localparam int LOCK_POLLS = 40;

  // pins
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
  logic test_mode = 1'b1;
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

  tbc_chip dut (
    .adc_clk(adc_clk),
    .adc_sel(adc_sel),
    .adc_a_data(adc_a_data),
    .adc_b_data(adc_b_data),
    .yc_clk(yc_clk),
    .yc_valid(yc_valid),
    .yc_chan(yc_chan),
    .yc_y(yc_y),
    .yc_c(yc_c),
    .clk(clk),
    .rst_n(rst_n),
    .ref_hsync(ref_hsync),
    .ref_vsync(ref_vsync),
    .ring_clk(ring_clk),
    .ring_din(ring_din),
    .ring_load(ring_load),
    .ring_dout(ring_dout),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  string test_name;
  string case_dir;
  real period_ns;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%t ERROR %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("%0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // functional clocks, stopped low before test mode
  logic functional_clocks = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    forever begin
      #(period_ns / 2.0);
      clk = functional_clocks ? ~clk : 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(ADC_HALF_NS);
      adc_clk = functional_clocks ? ~adc_clk : 1'b0;
    end
  end

  // the case's ADC words, from a word with adc_sel low on
  logic [31:0] header [0:63];
  logic [20:0] adc_mem [0:(1 << 18) - 1];
  int adc_words = 0;
  int adc_index = 0;
  logic stream_request = 1'b0;
  logic streaming = 1'b0;
  logic adc_from_test = 1'b0;

  always @(negedge adc_clk) begin
    if (!adc_from_test) begin
      if (stream_request && !streaming && adc_sel == 1'b0)
        streaming = 1'b1;
      if (streaming && adc_index < adc_words) begin
        {adc_sel, adc_a_data, adc_b_data} <= adc_mem[adc_index];
        adc_index <= adc_index + 1;
      end else begin
        adc_sel <= ~adc_sel;
        adc_a_data <= 10'd256;
        adc_b_data <= 10'd256;
      end
    end
  end

  // register ring in function
  logic cfg_std = 1'b1;
  logic cfg_core_reset = 1'b0;
  logic [1:0] cfg_burst_gain = 2'd1;
  logic [11:0] cfg_read_start = 12'd1100;

  function automatic logic [85:0] ring_word();
    logic [85:0] word;
    word = '0;
    word[0] = cfg_std;
    word[2] = cfg_core_reset;
    word[7:4] = 4'hf;
    word[9:8] = cfg_burst_gain;
    word[19:12] = 8'd16;
    word[27:20] = 8'd4;
    word[39:28] = cfg_read_start;
    return word;
  endfunction

  task automatic ring_edge();
    #(RING_HALF_NS);
    ring_clk = 1'b1;
    #(RING_HALF_NS);
    ring_clk = 1'b0;
  endtask

  task automatic ring_access(output logic [39:0] status);
    logic [85:0] word;
    logic [85:0] previous;
    word = ring_word();
    for (int i = 0; i < RING_BITS; i++) begin
      ring_din = word[i];
      #(RING_HALF_NS);
      previous[i] = ring_dout;
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
    end
    ring_load = 1'b1;
    ring_edge();
    ring_load = 1'b0;
    ring_din = 1'b0;
    status = previous[85:46];
  endtask

  // chip reset with clk running, the ring's two idle edges, the configuration under a core domain reset
  // An initial value makes no edge, so test_mode and rst_n fall just after time 0, which clears the scan
  // clock generator and reaches every asynchronous reset.
  task automatic start_chip();
    logic [39:0] status;
    #0.1;
    test_mode = 1'b0;
    rst_n = 1'b0;
    #(203.0);
    rst_n = 1'b1;
    #(100.0);
    repeat (2) ring_edge();
    cfg_core_reset = 1'b1;
    ring_access(status);
    cfg_core_reset = 1'b0;
    ring_access(status);
    ring_access(status);
    if (status !== '0)
      fail($sformatf("status %h after the chip reset, all clear expected", status));
  endtask

  // test mode entered as the design's bench enters it, then rst_n low and high with test_clk stopped
  // Every clock is stopped across this reset, so a register that had lost its reset would carry its
  // value from function into the first capture pulses.
  task automatic reset_in_test_mode();
    functional_clocks = 1'b0;
    #(4 * TEST_HALF_NS);
    adc_from_test = 1'b1;
    adc_a_data = 10'd256;
    adc_b_data = 10'd256;
    bist_mode = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b1;
    #(4 * TEST_HALF_NS);
    rst_n = 1'b0;
    #(4 * TEST_HALF_NS);
    rst_n = 1'b1;
    #(4 * TEST_HALF_NS);
  endtask

  // one capture pulse: scan clock 0, and with it every domain, rises at the first of two test_clk rises
  task automatic capture_pulse(input logic din, input logic load);
    ring_din = din;
    ring_load = load;
    adc_sel = ~adc_sel;
    #(TEST_HALF_NS);
    test_clk = 1'b1;
    #(TEST_HALF_NS);
    test_clk = 1'b0;
    #(TEST_HALF_NS);
    test_clk = 1'b1;
    #(TEST_HALF_NS);
    test_clk = 1'b0;
    ring_load = 1'b0;
    ring_din = 1'b0;
  endtask

  // the status that the load at pulse count + 1 captured, shifted out by the pulses after it
  task automatic capture_status(input int count, output logic [39:0] status);
    logic [85:0] previous;
    repeat (count) capture_pulse(1'b0, 1'b0);
    capture_pulse(1'b0, 1'b1);
    previous[0] = ring_dout;
    for (int i = 1; i < RING_BITS; i++) begin
      capture_pulse(1'b0, 1'b0);
      previous[i] = ring_dout;
    end
    status = previous[85:46];
  endtask

  // channels locked into the reset; the load at the third capture pulse takes the status of the first
  task automatic locked_test();
    logic [39:0] status;
    logic ok;
    int fd;
    fd = $fopen({case_dir, "/noise625/adc.hex"}, "r");
    ok = fd != 0;
    if (ok) begin
      $fclose(fd);
      $readmemh({case_dir, "/noise625/header.hex"}, header);
      $readmemh({case_dir, "/noise625/adc.hex"}, adc_mem);
      adc_words = header[1];
      cfg_std = header[0][0];
      cfg_burst_gain = header[6][1:0];
      cfg_read_start = header[11][11:0];
    end else begin
      fail({"cannot open ", case_dir, "/noise625/adc.hex"});
      finish_run();
    end
    start_chip();
    stream_request = 1'b1;

    status = '0;
    for (int poll = 0; poll < LOCK_POLLS && status[3:0] !== 4'hf; poll++) begin
      #(64000.0);
      ring_access(status);
    end
    if (status[3:0] !== 4'hf) begin
      fail($sformatf("channels %b not locked after %0d lines", ~status[3:0], LOCK_POLLS));
      finish_run();
    end
    $display("%t every channel locked, status %h", $realtime, status);

    reset_in_test_mode();
    capture_status(2, status);
    $display("%t status captured at the third capture pulse after rst_n: %h", $realtime, status);
    if (status[3:0] !== 4'h0)
      fail($sformatf("locked %b in the status captured at the third capture pulse after rst_n, 0000 expected",
                     status[3:0]));
    if (status[7:4] !== 4'h0)
      fail($sformatf("reading %b in the status captured at the third capture pulse after rst_n, 0000 expected",
                     status[7:4]));
  endtask

  // 9 us after the release the BIST is in element 1, so word 0 of every macro holds ones
  task automatic bist_test();
    logic [39:0] status;
    start_chip();
    cfg_core_reset = 1'b1;
    ring_access(status);
    #(1000.0);
    bist_mode = 1'b1;
    #(1000.0);
    cfg_core_reset = 1'b0;
    ring_access(status);
    #(9000.0);
    if (bist_done !== 1'b0) begin
      fail("bist_done high 9 us after the BIST started");
      finish_run();
    end

    reset_in_test_mode();
    capture_status(12, status);
    $display("%t status after rst_n in test mode: BIST done %b fail %b macros %h", $realtime, status[26],
             status[27], status[39:28]);
    if (status[39:27] !== '0)
      fail($sformatf("BIST fail %b, macros %h in the status after rst_n in test mode, none expected", status[27],
                     status[39:28]));
  endtask

  initial begin
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "locked";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    $display("test %s", test_name);
    fork
      begin
        #(4000000.0);
        fail("watchdog: the run did not end");
        finish_run();
      end
    join_none
    case (test_name)
      "locked": locked_test();
      "bist": bist_test();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
