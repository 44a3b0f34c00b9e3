module line_timing (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             cfg_std,
  input  logic             sep_valid,
  input  logic [1:0]       sep_chan,
  input  logic             sep_edge,
  input  logic             sep_lock,
  input  logic [16:0]      sep_period,

  input  logic             start_valid,
  input  logic [1:0]       start_chan,

  output logic [3:0][17:0] line_step,
  output logic [3:0][17:0] edge_step
);

  logic [20:0] ratio;

  assign ratio = cfg_std ? 21'd1242758 : 21'd1251449;

  // period filter
  logic [3:0][16:0] filtered;
  logic [3:0]       pending;
  logic [17:0]      difference;
  logic [16:0]      filtered_next;

  assign difference = {1'b0, sep_period} - {1'b0, filtered[sep_chan]};
  assign filtered_next = filtered[sep_chan] + 17'($signed(difference) >>> 3);

  // serial multiply by the ratio, one period bit a cycle from the lsb
  // The product waits in next_step for the line's start, because the line before it still runs on past
  // the edge with its own step.
  logic [3:0][17:0] next_step;

  assign edge_step = next_step;
  logic        busy;
  logic [1:0]  channel;
  logic [4:0]  bits_left;
  logic [16:0] multiplier;
  logic [20:0] product;
  logic [21:0] partial;
  logic [1:0]  next_channel;

  assign partial = {1'b0, product} + (multiplier[0] ? {1'b0, ratio} : 22'd0);

  always_comb begin
    if (pending[0]) begin
      next_channel = 2'd0;
    end else if (pending[1]) begin
      next_channel = 2'd1;
    end else if (pending[2]) begin
      next_channel = 2'd2;
    end else begin
      next_channel = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filtered <= '0;
      pending <= '0;
      busy <= 1'b0;
      channel <= '0;
      bits_left <= '0;
      multiplier <= '0;
      product <= '0;
      next_step <= '0;
      line_step <= '0;
    end else begin
      if (busy) begin
        multiplier <= multiplier >> 1;
        product <= 21'(partial >> 1);
        bits_left <= bits_left - 5'd1;
        if (bits_left == 5'd1) begin
          busy <= 1'b0;
          next_step[channel] <= 18'(partial >> 4);
        end
      end else if (pending != 4'd0) begin
        busy <= 1'b1;
        channel <= next_channel;
        bits_left <= 5'd17;
        multiplier <= filtered[next_channel];
        product <= '0;
        pending[next_channel] <= 1'b0;
      end

      if (sep_valid & sep_edge) begin
        filtered[sep_chan] <= sep_lock ? sep_period : filtered_next;
        pending[sep_chan] <= 1'b1;
      end

      if (start_valid) begin
        line_step[start_chan] <= next_step[start_chan];
      end
    end
  end

endmodule
