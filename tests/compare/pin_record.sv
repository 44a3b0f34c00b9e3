`timescale 1ns / 1ps

module pin_record_tb;

  tbc_tb bench ();

  bind tbc_chip pin_recorder u_pin_recorder (
    .clk       (clk),
    .rst_n     (rst_n),
    .yc_clk    (yc_clk),
    .yc_valid  (yc_valid),
    .yc_chan   (yc_chan),
    .yc_y      (yc_y),
    .yc_c      (yc_c),
    .ring_clk  (ring_clk),
    .ring_load (ring_load),
    .ring_dout (ring_dout),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .test_mode (test_mode),
    .scan_en   (scan_en)
  );

endmodule

// Writes what leaves the pads to the file named by +pin_record=FILE, one line per event:
//   reset COUNT                 rst_n rose, the cycle count starts again from 0
//   yc CYCLE VALID CHAN Y C     the word that a yc_clk rise takes, with the clk cycle of its launch edge
//   ring EDGE CYCLE LOAD DOUT   ring_load at ring_clk rise EDGE, and ring_dout as it stands after that edge
//   bist CYCLE DONE FAIL        a change of bist_done or bist_fail
//   mode CYCLE TEST_MODE SCAN_EN a change of test_mode or scan_en
//   end CYCLE WORDS READS       the run ended, with the count of yc and ring lines
// CYCLE counts clk rising edges since the last rise of rst_n. Both runs of a comparison get the same
// stimulus from the bench, so equal pins give equal files.
module pin_recorder (
  input logic       clk,
  input logic       rst_n,
  input logic       yc_clk,
  input logic       yc_valid,
  input logic [1:0] yc_chan,
  input logic [9:0] yc_y,
  input logic [9:0] yc_c,
  input logic       ring_clk,
  input logic       ring_load,
  input logic       ring_dout,
  input logic       bist_done,
  input logic       bist_fail,
  input logic       test_mode,
  input logic       scan_en
);

  int file = 0;
  longint cycle = 0;
  longint launch_cycle = -1;
  longint words = 0;
  longint ring_edges = 0;
  longint ring_reads = 0;
  int resets = 0;
  logic load_at_edge = 1'b0;
  logic [1:0] bist_before = 2'b00;
  logic bist_seen = 1'b0;
  logic [1:0] mode_before = 2'b00;

  initial begin
    string path;
    if (!$value$plusargs("pin_record=%s", path))
      $error("pin record: no +pin_record=FILE given");
    else begin
      file = $fopen(path, "w");
      if (file == 0)
        $error("pin record: cannot write %s", path);
    end
  end

  // clk cycles and launch edges
  always @(posedge rst_n) begin
    resets++;
    cycle = 0;
    launch_cycle = -1;
    if (file != 0)
      $fdisplay(file, "reset %0d", resets);
  end

  always @(posedge clk) begin
    cycle++;
    if (yc_clk === 1'b1)
      launch_cycle = cycle;
  end

  // Y/C words as the receiver takes them
  always @(posedge yc_clk) begin
    words++;
    if (file != 0)
      $fdisplay(file, "yc %0d %b %b %h %h", launch_cycle, yc_valid, yc_chan, yc_y, yc_c);
  end

  // ring output stream
  always @(posedge ring_clk) begin
    ring_edges++;
    load_at_edge = ring_load;
  end

  always @(negedge ring_clk) begin
    ring_reads++;
    if (file != 0)
      $fdisplay(file, "ring %0d %0d %b %b", ring_edges, cycle, load_at_edge, ring_dout);
  end

  // BIST outputs, sampled mid-cycle
  always @(negedge clk)
    if (!bist_seen || {bist_done, bist_fail} !== bist_before) begin
      bist_seen = 1'b1;
      bist_before = {bist_done, bist_fail};
      if (file != 0)
        $fdisplay(file, "bist %0d %b %b", cycle, bist_done, bist_fail);
    end

  // test modes, read 1 ps after a change so that both pins have settled
  always @(test_mode or scan_en) begin
    #0.001;
    if ({test_mode, scan_en} !== mode_before) begin
      mode_before = {test_mode, scan_en};
      if (file != 0)
        $fdisplay(file, "mode %0d %b %b", cycle, test_mode, scan_en);
    end
  end

  final
    if (file != 0) begin
      $fdisplay(file, "end %0d %0d %0d", cycle, words, ring_reads);
      $fclose(file);
    end

endmodule
