module burst_loop (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_std,
  input  logic [1:0]  cfg_burst_gain,

  input  logic        sep_valid,
  input  logic [1:0]  sep_chan,
  input  logic [9:0]  sep_data,
  input  logic [11:0] sep_count,
  input  logic        sep_locked,
  input  logic        sep_edge,
  input  logic        sep_lock,
  input  logic [5:0]  sep_f6,
  input  logic [9:0]  sep_blank,
  input  logic        sep_hold,
  input  logic [3:0][17:0] line_step,

  output logic        start_valid,
  output logic [1:0]  start_chan,
  output logic [14:0] start_position,
  output logic [3:0][9:0] line_phase,
  output logic [3:0]  line_vswitch,
  output logic [3:0]  mean_set
);

  // standard constants
  logic [13:0] dtheta;
  logic [15:0] nominal_step;
  logic [9:0]  step_remainder;
  logic [8:0]  gain;
  logic [14:0] start_base;
  logic [15:0] active_phase;
  logic [8:0]  turn_rate;

  assign dtheta = cfg_std ? 14'd10762 : 14'd8689;
  assign nominal_step = cfg_std ? 16'd49256 : 16'h8000;
  assign step_remainder = cfg_std ? 10'd536 : 10'd0;
  assign gain = cfg_std ? 9'd390 : 9'd483;
  assign start_base = cfg_std ? 15'd16448 : 15'd15168;
  assign active_phase = cfg_std ? 16'd23120 : 16'd22964;
  assign turn_rate = cfg_std ? 9'd426 : 9'd259;

  // round(127 cos(2 pi i / 64)) from a quarter wave
  function automatic logic signed [7:0] cosine(input logic [5:0] index);
    logic [4:0] magnitude_index;
    logic [7:0] magnitude;
    magnitude_index = index[4] ? 5'd16 - {1'b0, index[3:0]} : {1'b0, index[3:0]};
    case (magnitude_index)
      5'd0: magnitude = 8'd127;
      5'd1: magnitude = 8'd126;
      5'd2: magnitude = 8'd125;
      5'd3: magnitude = 8'd122;
      5'd4: magnitude = 8'd117;
      5'd5: magnitude = 8'd112;
      5'd6: magnitude = 8'd106;
      5'd7: magnitude = 8'd98;
      5'd8: magnitude = 8'd90;
      5'd9: magnitude = 8'd81;
      5'd10: magnitude = 8'd71;
      5'd11: magnitude = 8'd60;
      5'd12: magnitude = 8'd49;
      5'd13: magnitude = 8'd37;
      5'd14: magnitude = 8'd25;
      5'd15: magnitude = 8'd12;
      default: magnitude = 8'd0;
    endcase
    return (index[5] ^ index[4]) ? -magnitude : magnitude;
  endfunction

  // round(65536 atan(2^-n) / 2 pi)
  function automatic logic [15:0] arctangent(input logic [3:0] n);
    case (n)
      4'd0: return 16'd8192;
      4'd1: return 16'd4836;
      4'd2: return 16'd2555;
      4'd3: return 16'd1297;
      4'd4: return 16'd651;
      4'd5: return 16'd326;
      4'd6: return 16'd163;
      4'd7: return 16'd81;
      4'd8: return 16'd41;
      4'd9: return 16'd20;
      4'd10: return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  // burst window, cnt 160 to 193, weighted 1, 2, 3, ..., 3, 2, 1
  logic              b1_valid;
  logic [1:0]        b1_chan;
  logic              b1_first;
  logic              b1_last;
  logic [1:0]        b1_weight;
  logic signed [10:0] b1_level;
  logic [5:0]        b1_index;
  logic [21:0]       theta;

  assign theta = sep_count[7:0] * dtheta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_valid <= 1'b0;
      b1_chan <= '0;
      b1_first <= 1'b0;
      b1_last <= 1'b0;
      b1_weight <= '0;
      b1_level <= '0;
      b1_index <= '0;
    end else begin
      b1_valid <= sep_valid & sep_locked & (sep_count >= 12'd160) & (sep_count <= 12'd193);
      b1_chan <= sep_chan;
      b1_first <= sep_count[7:0] == 8'd160;
      b1_last <= sep_count[7:0] == 8'd193;
      if ((sep_count[7:0] == 8'd160) | (sep_count[7:0] == 8'd193)) begin
        b1_weight <= 2'd1;
      end else if ((sep_count[7:0] == 8'd161) | (sep_count[7:0] == 8'd192)) begin
        b1_weight <= 2'd2;
      end else begin
        b1_weight <= 2'd3;
      end
      b1_level <= $signed({1'b0, sep_data}) - $signed({1'b0, sep_blank});
      b1_index <= 6'((theta + 22'd512) >> 10);
    end
  end

  // demodulation products
  logic              b2_valid;
  logic [1:0]        b2_chan;
  logic              b2_first;
  logic              b2_last;
  logic [1:0]        b2_weight;
  logic signed [17:0] b2_i_term;
  logic signed [17:0] b2_q_term;
  logic signed [7:0]  cosine_value;
  logic signed [7:0]  sine_value;
  logic signed [17:0] i_product;
  logic signed [17:0] q_product;

  assign cosine_value = cosine(b1_index);
  assign sine_value = cosine(b1_index + 6'd48);
  assign i_product = b1_level * cosine_value;
  assign q_product = b1_level * sine_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b2_valid <= 1'b0;
      b2_chan <= '0;
      b2_first <= 1'b0;
      b2_last <= 1'b0;
      b2_weight <= '0;
      b2_i_term <= '0;
      b2_q_term <= '0;
    end else begin
      b2_valid <= b1_valid;
      b2_chan <= b1_chan;
      b2_first <= b1_first;
      b2_last <= b1_last;
      b2_weight <= b1_weight;
      b2_i_term <= i_product;
      b2_q_term <= -q_product;
    end
  end

  // per-channel sums and line values
  logic signed [24:0]      i_sum [4];
  logic signed [24:0]      q_sum [4];
  logic [3:0]              request;
  logic [3:0][5:0]         line_f6;
  logic [3:0]              line_hold;
  logic [3:0][15:0]        acc;
  logic [3:0][9:0]         acc_remainder;
  logic [3:0][15:0]        off;
  logic [3:0]              off_valid;
  logic [3:0]              mean_valid;
  logic [3:0]              vswitch;
  logic [3:0][2:0]         misses;
  logic [3:0]              restart;

  assign mean_set = cfg_std ? mean_valid : off_valid;

  logic       busy;
  logic [1:0] channel;
  logic [1:0] next_channel;
  logic       serve;
  logic       update;
  logic [15:0] off_next;
  logic       swing_step;
  logic       vswitch_next;
  logic [2:0] misses_next;
  logic       starting;
  logic       renew;

  always_comb begin
    if (request[0]) begin
      next_channel = 2'd0;
    end else if (request[1]) begin
      next_channel = 2'd1;
    end else if (request[2]) begin
      next_channel = 2'd2;
    end else begin
      next_channel = 2'd3;
    end
  end

  assign serve = ~busy & (request != 4'd0);

  // window weight, applied at the sums to keep it off the multiplier path
  logic signed [19:0] i_weighted;
  logic signed [19:0] q_weighted;

  assign i_weighted = (b2_weight[1] ? 20'(b2_i_term) <<< 1 : 20'sd0) + (b2_weight[0] ? 20'(b2_i_term) : 20'sd0);
  assign q_weighted = (b2_weight[1] ? 20'(b2_q_term) <<< 1 : 20'sd0) + (b2_weight[0] ? 20'(b2_q_term) : 20'sd0);

  // 625 line step of 49256 + 536/625, the remainder counted modulo 625
  logic [10:0] remainder_sum;
  logic        remainder_carry;

  assign remainder_sum = {1'b0, acc_remainder[sep_chan]} + {1'b0, step_remainder};
  assign remainder_carry = remainder_sum >= 11'd625;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_sum <= '{default: '0};
      q_sum <= '{default: '0};
      request <= '0;
      line_f6 <= '0;
      line_hold <= '0;
      acc <= '0;
      acc_remainder <= '0;
      off <= '0;
      off_valid <= '0;
      mean_valid <= '0;
      vswitch <= '0;
      misses <= '0;
      restart <= '0;
    end else begin
      if (b2_valid) begin
        i_sum[b2_chan] <= b2_first ? 25'(i_weighted) : i_sum[b2_chan] + 25'(i_weighted);
        q_sum[b2_chan] <= b2_first ? 25'(q_weighted) : q_sum[b2_chan] + 25'(q_weighted);
      end
      if (serve) begin
        request[next_channel] <= 1'b0;
      end
      if (b2_valid & b2_last) begin
        request[b2_chan] <= 1'b1;
      end

      if (sep_valid & sep_edge) begin
        line_f6[sep_chan] <= sep_f6;
        line_hold[sep_chan] <= sep_hold;
        if (sep_lock) begin
          acc[sep_chan] <= '0;
          acc_remainder[sep_chan] <= '0;
        end else begin
          acc[sep_chan] <= acc[sep_chan] + nominal_step + {15'd0, remainder_carry};
          acc_remainder[sep_chan] <= remainder_carry ? 10'(remainder_sum - 11'd625) : remainder_sum[9:0];
        end
      end

      if (swing_step) begin
        vswitch[channel] <= vswitch_next;
        misses[channel] <= misses_next;
        restart[channel] <= restart[channel] | renew;
      end
      if (update) begin
        off[channel] <= off_next;
        off_valid[channel] <= 1'b1;
        mean_valid[channel] <= mean_valid[channel] | starting;
        restart[channel] <= restart[channel] & ~starting;
      end
      if (sep_valid & sep_edge & sep_lock) begin
        off[sep_chan] <= '0;
        off_valid[sep_chan] <= 1'b0;
        mean_valid[sep_chan] <= 1'b0;
        vswitch[sep_chan] <= 1'b0;
        misses[sep_chan] <= '0;
        restart[sep_chan] <= 1'b0;
      end
    end
  end

  // serial engine, one channel at a time
  typedef enum logic [2:0] {
    ROTATE,
    COMPARE,
    SWING,
    FILTER,
    DIFFERENCE,
    SCALE,
    START
  } step_t;

  step_t step;
  logic [3:0]  round;
  logic signed [27:0] vector_i;
  logic signed [27:0] vector_q;
  logic [15:0] angle;
  logic [14:0] edge_phase;
  logic [5:0]  f6_bits;
  logic        present;
  logic signed [15:0] phase_error;
  logic signed [15:0] delta;
  logic signed [16:0] scaled;
  logic [8:0]  gain_bits;
  logic signed [17:0] speed;
  logic signed [17:0] turn;
  logic [8:0]  turn_bits;

  // burst presence and half-plane fold of the chosen channel
  logic signed [24:0] load_i;
  logic signed [24:0] load_q;
  logic [25:0] magnitude_sum;
  logic        fold;

  assign load_i = i_sum[next_channel];
  assign load_q = q_sum[next_channel];
  assign magnitude_sum = (load_i[24] ? 26'(-load_i) : 26'(load_i)) + (load_q[24] ? 26'(-load_q) : 26'(load_q));
  assign fold = load_i[24];

  // one cordic round
  logic signed [27:0] shifted_i;
  logic signed [27:0] shifted_q;
  logic [15:0] round_angle;
  logic [15:0] edge_sum;

  assign shifted_i = vector_i >>> round;
  assign shifted_q = vector_q >>> round;
  assign round_angle = arctangent(round);
  assign edge_sum = {1'b0, edge_phase} + (f6_bits[0] ? {2'b0, dtheta} : 16'd0);

  // 625 burst swing
  logic        measured;
  logic        predicted;
  logic        found;
  logic        miss;
  logic [1:0]  miss_count;
  logic        flywheel;
  logic        start_line;
  logic [15:0] swing_error;
  logic signed [15:0] mean_error;
  logic [16:0] error_size;
  logic        fits;

  assign measured = present & ~line_hold[channel];
  assign swing_error = phase_error - off[channel];
  assign swing_step = busy & (step == SWING);
  assign predicted = ~vswitch[channel];
  assign found = swing_error[15];
  assign mean_error = predicted ? swing_error + 16'sh2000 : swing_error - 16'sh2000;
  assign miss = (mean_error >= 16'sh3000) | (mean_error <= -16'sh3000);
  assign miss_count = {1'b0, misses[channel][0]} + {1'b0, misses[channel][1]} + {1'b0, misses[channel][2]};
  assign flywheel = cfg_std & measured & mean_valid[channel] & ~restart[channel];
  assign error_size = swing_error[15] ? 17'h10000 - {1'b0, swing_error} : {1'b0, swing_error};
  assign fits = (error_size >= 17'h1000) & (error_size < 17'h7000);

  // a first line sets vswitch to 0, so a predicted 1 marks a line an odd number of lines on, with the
  // opposite swing, on which the loop can start when its burst lies about 90 degrees from the first one's
  assign start_line = cfg_std & measured & off_valid[channel] & (~mean_valid[channel] | restart[channel])
                    & predicted & fits;

  // a fourth miss in a row takes the line as a new first line, because a loop that has settled
  // 180 degrees off with its V-switch inverted agrees with every sign it measures
  assign renew = flywheel & miss & (miss_count == 2'd3);

  always_comb begin
    if (!cfg_std) begin
      vswitch_next = 1'b0;
      misses_next = '0;
    end else if (flywheel) begin
      vswitch_next = renew ? 1'b0 : predicted;
      misses_next = renew ? 3'd0 : {misses[channel][1:0], miss};
    end else if (start_line) begin
      vswitch_next = found;
      misses_next = '0;
    end else if (measured) begin
      vswitch_next = 1'b0;
      misses_next = '0;
    end else begin
      vswitch_next = predicted;
      misses_next = misses[channel];
    end
  end

  // loop filter
  logic signed [15:0] filter_difference;
  logic signed [15:0] filter_shifted;

  assign filter_difference = phase_error - off[channel];
  assign filter_shifted = filter_difference >>> ({2'b0, cfg_burst_gain} + 3'd1);
  assign off_next = (off_valid[channel] & ((mean_valid[channel] & ~restart[channel]) | ~cfg_std))
                  ? off[channel] + filter_shifted : phase_error;
  assign update = busy & (step == FILTER) & measured;

  logic [15:0] phase_sum;

  assign phase_sum = acc[channel] + off[channel] + active_phase + turn[15:0];

  logic signed [16:0] scale_sum;
  logic signed [18:0] turn_sum;
  logic signed [18:0] step_error;

  assign scale_sum = scaled + (gain_bits[0] ? 17'(delta) : 17'sd0);
  assign turn_sum = 19'(turn) + (turn_bits[0] ? 19'(speed) : 19'sd0);
  assign step_error = $signed(19'h20000) - $signed({1'b0, line_step[channel]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      channel <= '0;
      step <= ROTATE;
      round <= '0;
      vector_i <= '0;
      vector_q <= '0;
      angle <= '0;
      edge_phase <= '0;
      f6_bits <= '0;
      present <= 1'b0;
      phase_error <= '0;
      starting <= 1'b0;
      delta <= '0;
      scaled <= '0;
      gain_bits <= '0;
      speed <= '0;
      turn <= '0;
      turn_bits <= '0;
      start_valid <= 1'b0;
      start_chan <= '0;
      start_position <= '0;
      line_phase <= '0;
      line_vswitch <= '0;
    end else begin
      start_valid <= 1'b0;
      if (serve) begin
        busy <= 1'b1;
        channel <= next_channel;
        step <= ROTATE;
        round <= '0;
        vector_i <= fold ? 28'(-load_i) : 28'(load_i);
        vector_q <= fold ? 28'(-load_q) : 28'(load_q);
        angle <= fold ? 16'h8000 : 16'h0000;
        edge_phase <= '0;
        f6_bits <= line_f6[next_channel];
        present <= magnitude_sum >= 26'd98304;
      end else if (busy) begin
        case (step)
          ROTATE: begin
            if (!vector_q[27]) begin
              vector_i <= vector_i + shifted_q;
              vector_q <= vector_q - shifted_i;
              angle <= angle + round_angle;
            end else begin
              vector_i <= vector_i - shifted_q;
              vector_q <= vector_q + shifted_i;
              angle <= angle - round_angle;
            end
            // f6 * dtheta >> 6 by shift and add in the first six rounds
            if (round < 4'd6) begin
              edge_phase <= 15'(edge_sum >> 1);
              f6_bits <= f6_bits >> 1;
            end
            round <= round + 4'd1;
            if (round == 4'd11) begin
              step <= COMPARE;
            end
          end
          COMPARE: begin
            phase_error <= angle + {1'b0, edge_phase} - {2'b0, dtheta} - acc[channel];
            step <= SWING;
          end
          SWING: begin
            if ((flywheel & ~renew) | start_line) begin
              phase_error <= vswitch_next ? phase_error + 16'sh2000 : phase_error - 16'sh2000;
            end
            starting <= start_line;
            step <= FILTER;
          end
          FILTER: begin
            delta <= update ? off_next : off[channel];
            step <= DIFFERENCE;
          end
          DIFFERENCE: begin
            delta <= measured ? phase_error - delta : 16'sd0;
            scaled <= '0;
            gain_bits <= gain;
            speed <= 18'(step_error <<< 3);
            turn <= '0;
            turn_bits <= turn_rate;
            round <= '0;
            step <= SCALE;
          end
          SCALE: begin
            scaled <= scale_sum >>> 1;
            gain_bits <= gain_bits >> 1;
            turn <= 18'(turn_sum >>> 1);
            turn_bits <= turn_bits >> 1;
            round <= round + 4'd1;
            if (round == 4'd8) begin
              step <= START;
            end
          end
          default: begin
            start_valid <= 1'b1;
            start_chan <= channel;
            start_position <= start_base + {9'd0, line_f6[channel]} - 15'(scaled >>> 7);
            line_phase[channel] <= phase_sum[15:6];
            line_vswitch[channel] <= vswitch[channel];
            busy <= 1'b0;
          end
        endcase
      end
    end
  end

endmodule
