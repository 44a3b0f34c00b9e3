module sync_separator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [1:0]  smp_chan,
  input  logic [9:0]  smp_data,
  input  logic        cfg_std,

  output logic        sep_valid,
  output logic [1:0]  sep_chan,
  output logic [9:0]  sep_data,
  output logic [11:0] sep_count,
  output logic [10:0] sep_length,
  output logic        sep_locked,
  output logic        sep_edge,
  output logic        sep_lock,
  output logic [5:0]  sep_f6,
  output logic [16:0] sep_period,
  output logic [9:0]  sep_blank,
  output logic        sep_hold,

  output logic [3:0]  chan_locked,
  output logic [3:0]  ev_sync_lost,
  output logic [3:0]  chan_field
);

  localparam logic [11:0] COUNT_MAX = 12'd4095;
  localparam logic [9:0] SLICE_RESET = 10'd136;
  localparam logic [8:0] RUN_BROAD = 9'd256;

  // standard constants
  logic [11:0] candidate_count;
  logic [11:0] split_count;
  logic [11:0] lost_count;
  logic [11:0] field_count;
  logic [17:0] period_min;
  logic [17:0] period_max;

  assign candidate_count = cfg_std ? 12'd1296 : 12'd1287;
  assign split_count = cfg_std ? 12'd432 : 12'd429;
  assign lost_count = cfg_std ? 12'd2160 : 12'd2145;
  assign field_count = cfg_std ? 12'd1119 : 12'd1113;
  assign period_min = cfg_std ? 18'd103680 : 18'd102960;
  assign period_max = cfg_std ? 18'd117504 : 18'd116688;

  // per-channel state
  logic [3:0][9:0]  previous;
  logic [3:0][11:0] count;
  logic [3:0][9:0]  slice;
  logic [3:0][9:0]  tip;
  logic [3:0][13:0] blank_sum;
  logic [3:0][9:0]  blank;
  logic [3:0][5:0]  f6_previous;
  logic [3:0]       locked;
  logic [3:0]       previous_good;
  logic [3:0]       split;
  logic [3:0][8:0]  run;
  logic [3:0]       vertical_current;
  logic [3:0]       vertical_previous;
  logic [3:0]       field;

  // stage 0: input register
  logic       in_valid;
  logic [1:0] in_chan;
  logic [9:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_chan <= '0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_chan <= smp_chan;
      in_data <= smp_data;
    end
  end

  // stage 1: crossing and candidate
  logic [9:0]  last;
  logic [9:0]  level;
  logic [11:0] raw;
  logic        below;
  logic        crossing;

  assign last = previous[in_chan];
  assign level = slice[in_chan];
  assign raw = (count[in_chan] == COUNT_MAX) ? COUNT_MAX : count[in_chan] + 12'd1;
  assign below = in_data < level;
  assign crossing = below & (last >= level);

  logic        s1_valid;
  logic [1:0]  s1_chan;
  logic [9:0]  s1_data;
  logic [11:0] s1_raw;
  logic        s1_below;
  logic        s1_candidate;
  logic        s1_split;
  logic [9:0]  s1_remainder;
  logic [9:0]  s1_divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous <= '0;
      s1_valid <= 1'b0;
      s1_chan <= '0;
      s1_data <= '0;
      s1_raw <= '0;
      s1_below <= 1'b0;
      s1_candidate <= 1'b0;
      s1_split <= 1'b0;
      s1_remainder <= '0;
      s1_divisor <= '0;
    end else begin
      if (in_valid) begin
        previous[in_chan] <= in_data;
      end
      s1_valid <= in_valid;
      s1_chan <= in_chan;
      s1_data <= in_data;
      s1_raw <= raw;
      s1_below <= below;
      s1_candidate <= crossing & (raw >= candidate_count);
      s1_split <= crossing & (raw >= split_count) & (raw < candidate_count);
      s1_remainder <= last - level;
      s1_divisor <= last - in_data;
    end
  end

  // stages 2 and 3: f6 by restoring division, three quotient bits a stage
  function automatic logic [12:0] divide_step3(input logic [9:0] remainder, input logic [9:0] divisor);
    logic [10:0] trial;
    logic [9:0]  rest;
    logic [2:0]  quotient;
    rest = remainder;
    for (int k = 2; k >= 0; k--) begin
      trial = {rest, 1'b0};
      if (trial >= {1'b0, divisor}) begin
        trial = trial - {1'b0, divisor};
        quotient[k] = 1'b1;
      end else begin
        quotient[k] = 1'b0;
      end
      rest = trial[9:0];
    end
    return {rest, quotient};
  endfunction

  logic [12:0] high_step;
  logic [2:0]  low_quotient;

  assign high_step = divide_step3(s1_remainder, s1_divisor);

  logic        s2_valid;
  logic [1:0]  s2_chan;
  logic [9:0]  s2_data;
  logic [11:0] s2_raw;
  logic        s2_below;
  logic        s2_candidate;
  logic        s2_split;
  logic [9:0]  s2_remainder;
  logic [9:0]  s2_divisor;
  logic [2:0]  s2_quotient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_chan <= '0;
      s2_data <= '0;
      s2_raw <= '0;
      s2_below <= 1'b0;
      s2_candidate <= 1'b0;
      s2_split <= 1'b0;
      s2_remainder <= '0;
      s2_divisor <= '0;
      s2_quotient <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_chan <= s1_chan;
      s2_data <= s1_data;
      s2_raw <= s1_raw;
      s2_below <= s1_below;
      s2_candidate <= s1_candidate;
      s2_split <= s1_split;
      s2_remainder <= high_step[12:3];
      s2_divisor <= s1_divisor;
      s2_quotient <= high_step[2:0];
    end
  end

  assign low_quotient = 3'(divide_step3(s2_remainder, s2_divisor));

  logic        s3_valid;
  logic [1:0]  s3_chan;
  logic [9:0]  s3_data;
  logic [11:0] s3_raw;
  logic        s3_below;
  logic        s3_candidate;
  logic        s3_split;
  logic [5:0]  s3_f6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_chan <= '0;
      s3_data <= '0;
      s3_raw <= '0;
      s3_below <= 1'b0;
      s3_candidate <= 1'b0;
      s3_split <= 1'b0;
      s3_f6 <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_chan <= s2_chan;
      s3_data <= s2_data;
      s3_raw <= s2_raw;
      s3_below <= s2_below;
      s3_candidate <= s2_candidate;
      s3_split <= s2_split;
      s3_f6 <= {s2_quotient, low_quotient};
    end
  end

  // stage 4: edge decision and channel state
  logic [17:0] period;
  logic        in_range;
  logic        was_locked;
  logic        accept;
  logic        good;
  logic        lock_now;
  logic        unlock;
  logic        locked_after;
  logic [11:0] count_after;
  logic [9:0]  tip_level;
  logic [9:0]  blank_level;
  logic [10:0] level_sum;
  logic        levels_apart;
  logic [13:0] blank_next;
  logic [8:0]  run_level;
  logic        broad;
  logic        interval_start;

  assign period = {s3_raw, s3_f6} - {12'd0, f6_previous[s3_chan]};
  assign in_range = (period >= period_min) & (period <= period_max);
  assign was_locked = locked[s3_chan];
  assign accept = s3_valid & s3_candidate & (in_range | ~was_locked);
  assign good = in_range & ~split[s3_chan];
  assign lock_now = accept & ~was_locked & good & previous_good[s3_chan];
  assign unlock = s3_valid & ~accept & was_locked & (s3_raw > lost_count);
  assign locked_after = (was_locked | lock_now) & ~unlock;
  assign count_after = accept ? 12'd0 : s3_raw;

  assign tip_level = tip[s3_chan];
  assign blank_level = blank[s3_chan];
  assign level_sum = {1'b0, tip_level} + {1'b0, blank_level};
  assign levels_apart = ({1'b0, blank_level} >= {1'b0, tip_level} + 11'd64);
  assign blank_next = (s3_raw == 12'd128) ? {4'd0, s3_data} : blank_sum[s3_chan] + {4'd0, s3_data};

  assign run_level = run[s3_chan];
  assign broad = s3_valid & s3_below & (run_level == RUN_BROAD - 9'd1);
  assign interval_start = ~vertical_current[s3_chan] & ~vertical_previous[s3_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= {4{COUNT_MAX}};
      slice <= {4{SLICE_RESET}};
      tip <= {4{10'd1023}};
      blank_sum <= '0;
      blank <= '0;
      f6_previous <= '0;
      locked <= '0;
      previous_good <= '0;
      split <= '0;
      run <= '0;
      vertical_current <= '0;
      vertical_previous <= '0;
      field <= '0;
    end else if (s3_valid) begin
      count[s3_chan] <= count_after;
      locked[s3_chan] <= locked_after;

      // edge and slice
      if (accept) begin
        f6_previous[s3_chan] <= s3_f6;
        previous_good[s3_chan] <= good;
        split[s3_chan] <= 1'b0;
        tip[s3_chan] <= s3_data;
        vertical_previous[s3_chan] <= vertical_current[s3_chan];
        vertical_current[s3_chan] <= 1'b0;
        if (locked_after & levels_apart) begin
          slice[s3_chan] <= 10'(level_sum >> 1);
        end
      end else begin
        if (s3_data < tip_level) begin
          tip[s3_chan] <= s3_data;
        end
        if (s3_split) begin
          split[s3_chan] <= 1'b1;
        end
        if (unlock) begin
          slice[s3_chan] <= SLICE_RESET;
        end
      end

      // blanking level
      if (s3_raw[11:4] == 8'd8) begin
        blank_sum[s3_chan] <= blank_next;
      end
      if (s3_raw == 12'd143) begin
        blank[s3_chan] <= blank_next[13:4];
      end

      // broad pulses and field
      if (!s3_below) begin
        run[s3_chan] <= '0;
      end else if (run_level != RUN_BROAD) begin
        run[s3_chan] <= run_level + 9'd1;
      end
      if (broad) begin
        vertical_current[s3_chan] <= 1'b1;
        if (interval_start) begin
          field[s3_chan] <= (s3_raw >= field_count);
        end
      end
    end
  end

  // annotated sample stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sep_valid <= 1'b0;
      sep_chan <= '0;
      sep_data <= '0;
      sep_count <= '0;
      sep_length <= '0;
      sep_locked <= 1'b0;
      sep_edge <= 1'b0;
      sep_lock <= 1'b0;
      sep_f6 <= '0;
      sep_period <= '0;
      sep_blank <= '0;
      sep_hold <= 1'b0;
      ev_sync_lost <= '0;
    end else begin
      sep_valid <= s3_valid;
      sep_chan <= s3_chan;
      sep_data <= s3_data;
      sep_count <= count_after;
      sep_length <= s3_raw[10:0];
      sep_locked <= s3_valid & locked_after;
      sep_edge <= accept & locked_after;
      sep_lock <= lock_now;
      sep_f6 <= s3_f6;
      sep_period <= period[16:0];
      sep_blank <= blank_level;
      sep_hold <= vertical_current[s3_chan];
      ev_sync_lost <= unlock ? (4'b0001 << s3_chan) : 4'b0000;
    end
  end

  assign chan_locked = locked;
  assign chan_field = field;

endmodule
