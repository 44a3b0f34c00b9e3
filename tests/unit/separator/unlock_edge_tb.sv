`timescale 1ns/1ps

// The repaired sync separator of releases 2.1 and 1.3, alone: a sync edge that comes just as a locked
// channel unlocks.
// Channel 0 carries 625 lines of 1,728 samples (tip 40, blanking 240, a sync pulse of 127 samples), one
// sample every four clk cycles, and locks on the third edge, which sets its slice to 140. After the sixth
// edge the next sync comes 2,161 samples late: its first sample below the slice is 138, at the count that
// unlocks the channel and puts the slice back to 136, and the next sample is 100. By the specification
// (Sync separator) that edge is taken at its first sample below the slice, with that sample's count, and
// confirmed on its eighth. The bench checks that the channel unlocks at that sample and that the edge is
// accepted seven samples later with a line length of 2,161 (113 modulo 2,048). A separator that starts a
// new pending crossing at the second sample, which then crosses the lowered slice, takes the edge one
// sample late with 2,162 (114).
module unlock_edge_tb;

  localparam int LINE = 1728;
  localparam int TIP = 127;
  localparam int LEAD = 100;
  localparam int NORMAL_EDGES = 6;
  localparam int LATE = 2161;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [1:0]  smp_chan = 2'd0;
  logic [9:0]  smp_data = 10'd240;

  logic        sep_valid;
  logic [1:0]  sep_chan;
  logic [9:0]  sep_data;
  logic [11:0] sep_count;
  logic [10:0] sep_length;
  logic        sep_locked;
  logic        sep_edge;
  logic        sep_lock;
  logic [5:0]  sep_f6;
  logic [16:0] sep_period;
  logic [9:0]  sep_blank;
  logic        sep_hold;
  logic [3:0]  chan_locked;
  logic [3:0]  ev_sync_lost;
  logic [3:0]  chan_field;

  sync_separator dut (
    .clk          (clk),
    .result_clk   (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_data     (smp_data),
    .cfg_std      (1'b1),
    .sep_valid    (sep_valid),
    .sep_chan     (sep_chan),
    .sep_data     (sep_data),
    .sep_count    (sep_count),
    .sep_length   (sep_length),
    .sep_locked   (sep_locked),
    .sep_edge     (sep_edge),
    .sep_lock     (sep_lock),
    .sep_f6       (sep_f6),
    .sep_period   (sep_period),
    .sep_blank    (sep_blank),
    .sep_hold     (sep_hold),
    .chan_locked  (chan_locked),
    .ev_sync_lost (ev_sync_lost),
    .chan_field   (chan_field)
  );

  // the first sample of the late edge, and the sample index of the stream
  localparam int LAST_NORMAL = LEAD + (NORMAL_EDGES - 1) * LINE;
  localparam int LATE_EDGE = LAST_NORMAL + LATE;
  localparam int SAMPLES = LATE_EDGE + LINE;

  function automatic logic [9:0] sample(input int index);
    int offset;
    if (index < LEAD) begin
      return 10'd240;
    end
    if (index < LATE_EDGE) begin
      if (index > LAST_NORMAL + TIP) begin
        return 10'd240;
      end
      offset = (index - LEAD) % LINE;
      return (offset < TIP) ? 10'd40 : 10'd240;
    end
    offset = index - LATE_EDGE;
    if (offset == 0) begin
      return 10'd138;
    end
    if (offset == 1) begin
      return 10'd100;
    end
    return (offset < TIP + 1) ? 10'd40 : 10'd240;
  endfunction

  // the sample index of each output of channel 0, in order
  int out_index = 0;
  int errors = 0;
  int locked_at = -1;
  int unlocked_at = -1;
  int accepted_at = -1;
  int accepted_length = -1;
  logic was_locked = 1'b0;

  always @(posedge clk) begin
    if (rst_n && sep_valid && sep_chan == 2'd0) begin
      if (chan_locked[0] && !was_locked && locked_at < 0) begin
        locked_at = out_index;
      end
      if (sep_locked) begin
        was_locked = 1'b1;
      end
      if (was_locked && !sep_locked && unlocked_at < 0 && out_index >= LATE_EDGE) begin
        unlocked_at = out_index;
      end
      if (unlocked_at >= 0 && accepted_at < 0 && sep_count == 12'd7) begin
        accepted_at = out_index;
        accepted_length = sep_length;
      end
      out_index++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    for (int index = 0; index < SAMPLES; index++) begin
      smp_valid <= 1'b1;
      smp_data <= sample(index);
      @(posedge clk);
      smp_valid <= 1'b0;
      repeat (3) @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (!was_locked) begin
      $error("channel 0 never locked on %0d lines", NORMAL_EDGES);
      errors++;
    end
    if (unlocked_at != LATE_EDGE) begin
      $error("channel 0 unlocked at sample %0d, not at the late edge's first sample %0d", unlocked_at, LATE_EDGE);
      errors++;
    end
    if (accepted_at != LATE_EDGE + 7) begin
      $error("the late edge was accepted at sample %0d, not at %0d, its eighth sample", accepted_at, LATE_EDGE + 7);
      errors++;
    end
    if (accepted_length != (LATE % 2048)) begin
      $error("the late edge gave a line length of %0d, not %0d (%0d modulo 2048)", accepted_length, LATE % 2048, LATE);
      errors++;
    end
    $display("unlock at sample %0d, edge accepted at sample %0d with length %0d (late edge at %0d)",
      unlocked_at, accepted_at, accepted_length, LATE_EDGE);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
