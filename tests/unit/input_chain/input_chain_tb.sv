module input_chain_tb;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_EXPECTED = 1 << 18;
  localparam int PHASE_BLOCK = 256;
  localparam int START_LATENCY = 110;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic cfg_std;
  logic [1:0] cfg_burst_gain;

  logic       smp_valid;
  logic [1:0] smp_chan;
  logic [9:0] smp_data;

  logic             sep_valid;
  logic [1:0]       sep_chan;
  logic [9:0]       sep_data;
  logic [11:0]      sep_count;
  logic [10:0]      sep_length;
  logic             sep_locked;
  logic             sep_edge;
  logic             sep_lock;
  logic [5:0]       sep_f6;
  logic [16:0]      sep_period;
  logic [9:0]       sep_blank;
  logic             sep_hold;
  logic [3:0][17:0] line_step;
  logic [3:0][17:0] edge_step;
  logic             start_valid;
  logic [1:0]       start_chan;
  logic [14:0]      start_position;
  logic [3:0][9:0]  line_phase;
  logic [3:0]       line_vswitch;

  logic       rs_valid;
  logic [1:0] rs_chan;
  logic       rs_first;
  logic [9:0] rs_data;
  logic [3:0] chan_locked;
  logic [3:0] ev_sync_lost;
  logic [3:0] chan_field;

  sync_separator u_sync_separator (
    .clk          (clk),
    .rst_n        (rst_n),
    .smp_valid    (smp_valid),
    .smp_chan     (smp_chan),
    .smp_data     (smp_data),
    .cfg_std      (cfg_std),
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

  line_timing u_line_timing (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_std     (cfg_std),
    .sep_valid   (sep_valid),
    .sep_chan    (sep_chan),
    .sep_edge    (sep_edge),
    .sep_lock    (sep_lock),
    .sep_period  (sep_period),
    .start_valid (start_valid),
    .start_chan  (start_chan),
    .line_step   (line_step),
    .edge_step   (edge_step)
  );

  burst_loop u_burst_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_std        (cfg_std),
    .cfg_burst_gain (cfg_burst_gain),
    .sep_valid      (sep_valid),
    .sep_chan       (sep_chan),
    .sep_data       (sep_data),
    .sep_count      (sep_count),
    .sep_locked     (sep_locked),
    .sep_edge       (sep_edge),
    .sep_lock       (sep_lock),
    .sep_f6         (sep_f6),
    .sep_blank      (sep_blank),
    .sep_hold       (sep_hold),
    .line_step      (edge_step),
    .start_valid    (start_valid),
    .start_chan     (start_chan),
    .start_position (start_position),
    .line_phase     (line_phase),
    .line_vswitch   (line_vswitch)
  );

  resampler u_resampler (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .sep_valid      (sep_valid),
    .sep_chan       (sep_chan),
    .sep_data       (sep_data),
    .sep_count      (sep_count),
    .sep_length     (sep_length),
    .sep_locked     (sep_locked),
    .sep_edge       (sep_edge),
    .line_step      (line_step),
    .start_valid    (start_valid),
    .start_chan     (start_chan),
    .start_position (start_position),
    .rs_valid       (rs_valid),
    .rs_chan        (rs_chan),
    .rs_first       (rs_first),
    .rs_data        (rs_data)
  );

  initial begin
    clk = 1'b0;
    forever #4.237 clk = ~clk;
  end

  logic [12:0] cycles [MAX_CYCLES];
  logic [10:0] expected [MAX_EXPECTED];
  logic [31:0] summary [21];
  logic [10:0] phases [4 * PHASE_BLOCK];

  int next_word [4];
  int last_word [4];
  int losses [4];
  int starts [4];
  int errors;
  int checked;
  string data;
  bit full_lines;
  int line_samples [4];
  int full_checked;

  // stored samples against the model
  always @(posedge clk) begin
    if (rst_n && rs_valid) begin
      if (next_word[rs_chan] >= last_word[rs_chan]) begin
        if (errors < 10) begin
          $display("channel %0d: sample beyond the expected %0d", rs_chan, last_word[rs_chan] - summary[1 + 5 * rs_chan]);
        end
        errors++;
      end else if (expected[next_word[rs_chan]] != {rs_first, rs_data}) begin
        if (errors < 10) begin
          $display("channel %0d sample %0d: got first %0d data %0d, expected first %0d data %0d", rs_chan,
                   next_word[rs_chan] - summary[1 + 5 * rs_chan], rs_first, rs_data,
                   expected[next_word[rs_chan]][10], expected[next_word[rs_chan]][9:0]);
        end
        errors++;
      end
      next_word[rs_chan]++;
      checked++;
    end
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        losses[c] += ev_sync_lost[c] ? 1 : 0;
      end
    end
  end

  // with +full_lines every line that a later line follows holds all its samples, and no channel unlocks
  always @(posedge clk) begin
    if (rst_n && full_lines && rs_valid) begin
      if (rs_first && line_samples[rs_chan] > 0) begin
        if (line_samples[rs_chan] != tbc_pkg::LINE_SAMPLES) begin
          if (errors < 10) begin
            $display("channel %0d: a stored line of %0d samples, expected %0d", rs_chan, line_samples[rs_chan],
                     tbc_pkg::LINE_SAMPLES);
          end
          errors++;
        end
        full_checked++;
      end
      line_samples[rs_chan] = rs_first ? 1 : line_samples[rs_chan] + 1;
    end
    if (rst_n && full_lines && ev_sync_lost != 4'd0) begin
      $display("channel mask %b: sync lost", ev_sync_lost);
      errors++;
    end
  end

  // line phase and V-switch, sent with each line start
  always @(posedge clk) begin
    if (rst_n && start_valid) begin
      if (starts[start_chan] >= phases[start_chan * PHASE_BLOCK]) begin
        if (errors < 10) begin
          $display("channel %0d: line start beyond the expected %0d", start_chan, phases[start_chan * PHASE_BLOCK]);
        end
        errors++;
      end else if ({line_vswitch[start_chan], line_phase[start_chan]} !=
                   phases[start_chan * PHASE_BLOCK + 1 + starts[start_chan]]) begin
        if (errors < 10) begin
          $display("channel %0d line %0d: V-switch %0d phase %0d, expected %0d and %0d", start_chan,
                   starts[start_chan], line_vswitch[start_chan], line_phase[start_chan],
                   phases[start_chan * PHASE_BLOCK + 1 + starts[start_chan]][10],
                   phases[start_chan * PHASE_BLOCK + 1 + starts[start_chan]][9:0]);
        end
        errors++;
      end
      starts[start_chan]++;
    end
  end

  // line start delay from the sample at cnt 193
  int cycle = 0;
  int burst_cycle [4];
  int latency_min = MAX_CYCLES;
  int latency_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && sep_valid && sep_locked && sep_count == 12'd193) begin
      burst_cycle[sep_chan] = cycle;
    end
    if (rst_n && start_valid) begin
      latency_min = cycle - burst_cycle[start_chan] < latency_min ? cycle - burst_cycle[start_chan] : latency_min;
      latency_max = cycle - burst_cycle[start_chan] > latency_max ? cycle - burst_cycle[start_chan] : latency_max;
    end
  end

  initial begin
    int total;
    int gain;
    int standard;
    if (!$value$plusargs("data=%s", data)) begin
      data = "build/input_chain";
    end
    if (!$value$plusargs("gain=%d", gain)) begin
      gain = 1;
    end
    if (!$value$plusargs("std=%d", standard)) begin
      standard = 625;
    end
    full_lines = $test$plusargs("full_lines");
    cfg_std = standard == 625;
    cfg_burst_gain = gain[1:0];
    $readmemh({data, "/cycles.hex"}, cycles);
    $readmemh({data, "/expected.hex"}, expected);
    $readmemh({data, "/summary.hex"}, summary);
    $readmemh({data, "/phases.hex"}, phases);
    total = summary[0];
    $display("%0d cycles from %s", total, data);
    for (int c = 0; c < 4; c++) begin
      next_word[c] = summary[1 + 5 * c];
      last_word[c] = summary[1 + 5 * c] + summary[2 + 5 * c];
      losses[c] = 0;
      starts[c] = 0;
      line_samples[c] = 0;
    end
    full_checked = 0;
    errors = 0;
    checked = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_chan = '0;
    smp_data = '0;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int n = 0; n < total; n++) begin
      smp_valid <= cycles[n][12];
      smp_chan <= cycles[n][11:10];
      smp_data <= cycles[n][9:0];
      @(posedge clk);
    end
    smp_valid <= 1'b0;
    repeat (20) @(posedge clk);

    for (int c = 0; c < 4; c++) begin
      if (next_word[c] != last_word[c]) begin
        $display("channel %0d: %0d stored samples, expected %0d", c, next_word[c] - summary[1 + 5 * c],
                 summary[2 + 5 * c]);
        errors++;
      end
      if (starts[c] != phases[c * PHASE_BLOCK]) begin
        $display("channel %0d: %0d line starts, expected %0d", c, starts[c], phases[c * PHASE_BLOCK]);
        errors++;
      end
      if (losses[c] != summary[3 + 5 * c]) begin
        $display("channel %0d: %0d sync losses, expected %0d", c, losses[c], summary[3 + 5 * c]);
        errors++;
      end
      if (chan_field[c] != summary[4 + 5 * c][0]) begin
        $display("channel %0d: field %0d, expected %0d", c, chan_field[c], summary[4 + 5 * c][0]);
        errors++;
      end
      if (chan_locked[c] != summary[5 + 5 * c][0]) begin
        $display("channel %0d: locked %0d, expected %0d", c, chan_locked[c], summary[5 + 5 * c][0]);
        errors++;
      end
    end
    $display("line starts %0d to %0d cycles after the sample at cnt 193", latency_min, latency_max);
    if (latency_max > START_LATENCY) begin
      $display("line start later than %0d cycles", START_LATENCY);
      errors++;
    end
    if (full_lines) begin
      $display("%0d stored lines checked for all %0d samples", full_checked, tbc_pkg::LINE_SAMPLES);
      if (full_checked == 0) begin
        errors++;
      end
    end
    $display("%0d stored samples checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("input chain bench failed");
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
