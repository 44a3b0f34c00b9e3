module resampler
  import tbc_pkg::TAPS;
  import tbc_pkg::LINE_SAMPLES;
  import resampler_coef_pkg::COEFFICIENTS;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sep_valid,
  input  logic [1:0]       sep_chan,
  input  logic [9:0]       sep_data,
  input  logic [11:0]      sep_count,
  input  logic [10:0]      sep_length,
  input  logic             sep_locked,
  input  logic             sep_edge,

  input  logic [3:0][17:0] line_step,

  input  logic             start_valid,
  input  logic [1:0]       start_chan,
  input  logic [14:0]      start_position,

  output logic             rs_valid,
  output logic [1:0]       rs_chan,
  output logic             rs_first,
  output logic [9:0]       rs_data
);

  localparam logic [9:0] LAST_SAMPLE = 10'(LINE_SAMPLES - 1);

  // input register
  logic        in_valid;
  logic [1:0]  in_chan;
  logic [9:0]  in_data;
  logic [11:0] in_count;
  logic [10:0] in_length;
  logic        in_locked;
  logic        in_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan <= '0;
      in_data <= '0;
      in_count <= '0;
      in_length <= '0;
      in_locked <= 1'b0;
      in_edge <= 1'b0;
    end else begin
      in_valid <= sep_valid;
      in_chan <= sep_chan;
      in_data <= sep_data;
      in_count <= sep_count;
      in_length <= sep_length;
      in_locked <= sep_locked;
      in_edge <= sep_edge;
    end
  end

  // channel histories, each on its own gated clock
  logic [3:0][TAPS-1:0][9:0] history;

  for (genvar c = 0; c < 4; c++) begin : g_history
    logic                 history_clk;
    logic [TAPS-1:0][9:0] samples;

    tbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (in_chan == 2'(c))),
      .test_enable (scan_en),
      .gclk        (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        samples <= '0;
      end else begin
        samples <= {samples[TAPS-2:0], in_data};
      end
    end

    assign history[c] = samples;
  end

  // output positions
  // A line runs on past the next accepted edge, where its position moves back by the length of the line
  // that the edge ends. The integer part is taken modulo 2048, so a position just behind the edge wraps
  // and its due count still matches.
  logic [3:0][26:0] position;
  logic [3:0][9:0]  made;
  logic [3:0]       active;
  logic [26:0]      current;
  logic [10:0]      due;
  logic [10:0]      moved;
  logic             due_now;
  logic             fire;
  logic             ended;

  assign current = position[in_chan];
  assign due = current[26:16] + 11'(TAPS / 2);
  assign moved = in_edge ? in_length : 11'd0;
  assign due_now = in_edge ? (due == in_length) : (in_count == {1'b0, due});
  assign fire = in_valid & active[in_chan] & due_now;
  assign ended = in_valid & ~in_locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      made <= '0;
      active <= '0;
    end else begin
      if (fire | (in_valid & in_edge)) begin
        position[in_chan] <= current - {moved, 16'd0} + (fire ? {9'd0, line_step[in_chan]} : 27'd0);
      end
      if (fire) begin
        made[in_chan] <= made[in_chan] + 10'd1;
        if (made[in_chan] == LAST_SAMPLE) begin
          active[in_chan] <= 1'b0;
        end
      end
      if (ended) begin
        active[in_chan] <= 1'b0;
      end
      if (start_valid) begin
        position[start_chan] <= {2'd0, start_position, 10'd0};
        made[start_chan] <= '0;
        active[start_chan] <= 1'b1;
      end
    end
  end

  // stage 2: taps of the firing channel
  logic              r1_fire;
  logic [1:0]        r1_chan;
  logic              r1_first;
  logic [4:0]        r1_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_fire <= 1'b0;
      r1_chan <= '0;
      r1_first <= 1'b0;
      r1_phase <= '0;
    end else begin
      r1_fire <= fire;
      r1_chan <= in_chan;
      r1_first <= made[in_chan] == 10'd0;
      r1_phase <= current[15:11];
    end
  end

  logic                  r2_fire;
  logic [1:0]            r2_chan;
  logic                  r2_first;
  logic [4:0]            r2_phase;
  logic [TAPS-1:0][9:0]  r2_taps;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_fire <= 1'b0;
      r2_chan <= '0;
      r2_first <= 1'b0;
      r2_phase <= '0;
      r2_taps <= '0;
    end else begin
      r2_fire <= r1_fire;
      r2_chan <= r1_chan;
      r2_first <= r1_first;
      r2_phase <= r1_phase;
      r2_taps <= history[r1_chan];
    end
  end

  // stage 3: products, newest sample in the last tap
  logic signed [21:0] product [TAPS];

  for (genvar t = 0; t < TAPS; t++) begin : g_product
    logic signed [10:0] sample;
    assign sample = $signed({1'b0, r2_taps[TAPS-1-t]});
    assign product[t] = sample * COEFFICIENTS[r2_phase][t];
  end

  logic              r3_fire;
  logic [1:0]        r3_chan;
  logic              r3_first;
  logic signed [21:0] r3_product [TAPS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_fire <= 1'b0;
      r3_chan <= '0;
      r3_first <= 1'b0;
      r3_product <= '{default: '0};
    end else begin
      r3_fire <= r2_fire;
      r3_chan <= r2_chan;
      r3_first <= r2_first;
      r3_product <= product;
    end
  end

  // stage 4: sum, round and clip
  logic signed [24:0] total;
  logic signed [14:0] rounded;

  always_comb begin
    total = 25'sd512;
    for (int t = 0; t < TAPS; t++) begin
      total = total + 25'(r3_product[t]);
    end
  end

  assign rounded = total[24:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
      rs_chan <= '0;
      rs_first <= 1'b0;
      rs_data <= '0;
    end else begin
      rs_valid <= r3_fire;
      rs_chan <= r3_chan;
      rs_first <= r3_first;
      if (rounded < 0) begin
        rs_data <= '0;
      end else if (rounded > 15'sd1023) begin
        rs_data <= 10'd1023;
      end else begin
        rs_data <= rounded[9:0];
      end
    end
  end

endmodule
