`timescale 1ns / 1ps

module tbc_tb;

  localparam int ACTIVE = 720;
  localparam int COLUMNS = 64;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_LINES = 1024;
  localparam int MAX_VARIANTS = 32;
  localparam int MAX_REFERENCE = 64;
  localparam int MAX_POLLS = 1024;
  localparam int FRAME_CYCLES = 6400;
  localparam int SYNC_EDGES = 3;
  localparam int FRAME_DELAY = 6;
  localparam int RING_BITS = 86;
  localparam real ADC_HALF_NS = 9.259;
  localparam real RING_HALF_NS = 50.0;
  localparam real TEST_HALF_NS = 5.0;
  localparam int REPEAT = 1;
  localparam int SKIP = 2;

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

  // run and case
  string test_name;
  string case_dir;
  real period_ns;
  int errors = 0;
  int run_lines = 0;

  logic [31:0] header [0:63];
  logic [20:0] adc_mem [0:MAX_WORDS-1];
  logic [16:0] reference_mem [0:MAX_REFERENCE-1];
  logic [19:0] line_mem [0:MAX_LINES*ACTIVE-1];
  logic [19:0] header_mem [0:4*MAX_VARIANTS*COLUMNS-1];
  logic [15:0] index_mem [0:4*MAX_VARIANTS*COLUMNS-1];
  logic [15:0] lock_mem [0:4*MAX_VARIANTS-1];
  int adc_words;
  int reference_lines;
  int variants;
  int line_count;

  // configuration as last written
  logic cfg_std = 1'b1;
  logic cfg_capture_reset = 1'b0;
  logic cfg_core_reset = 1'b0;
  logic cfg_status_clear = 1'b0;
  logic [3:0] cfg_chan_enable = 4'hf;
  logic [1:0] cfg_burst_gain = 2'd1;
  logic [1:0] cfg_comb_mode = 2'd0;
  logic [7:0] cfg_comb_thr = 8'd16;
  logic [7:0] cfg_comb_gain = 8'd4;
  logic [11:0] cfg_read_start = 12'd1100;
  logic [5:0] cfg_vbi_lines = 6'd0;

  // configuration in force at the core, for the schedule
  int core_read_start = 1100;
  int core_vbi_lines = 0;
  logic [3:0] core_chan_enable = 4'hf;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%t ERROR %s", $realtime, message);
  endtask

  function automatic string case_of(input string name);
    case (name)
      "workload", "chip_reset", "capture_reset", "core_reset", "ring", "bist": return "noise625";
      "window": return "window625";
      "drift": return "drift625";
      "bars525": return "bars525";
      "bars625": return "bars625";
      "sync_loss": return "syncloss625";
      "input_errors": return "selerror625";
      default: return "";
    endcase
  endfunction

  function automatic int lines_of(input string name);
    case (name)
      "workload": return 20;
      "ring": return 26;
      "chip_reset", "capture_reset", "core_reset", "bist": return 30;
      default: return 0;
    endcase
  endfunction

  task automatic load_file(input string name, output logic ok);
    int fd;
    fd = $fopen({case_dir, "/", name}, "r");
    ok = fd != 0;
    if (fd != 0)
      $fclose(fd);
    else
      fail({"cannot open ", case_dir, "/", name});
  endtask

  task automatic load_case();
    logic ok;
    logic all_ok;
    all_ok = 1'b1;
    foreach (header[i]) header[i] = '0;
    foreach (index_mem[i]) index_mem[i] = '0;
    foreach (header_mem[i]) header_mem[i] = '0;
    foreach (lock_mem[i]) lock_mem[i] = 16'hffff;
    load_file("header.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/header.hex"}, header);
    load_file("adc.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/adc.hex"}, adc_mem);
    load_file("reference.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/reference.hex"}, reference_mem);
    load_file("lines.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/lines.hex"}, line_mem);
    load_file("headers.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/headers.hex"}, header_mem);
    load_file("index.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/index.hex"}, index_mem);
    load_file("locks.hex", ok);
    all_ok &= ok;
    if (ok) $readmemh({case_dir, "/locks.hex"}, lock_mem);
    if (!all_ok)
      finish_run();
    adc_words = header[1];
    reference_lines = header[2];
    line_count = header[3];
    variants = header[4];
    if (adc_words > MAX_WORDS || reference_lines > MAX_REFERENCE || line_count > MAX_LINES
        || variants > MAX_VARIANTS || header[5] != COLUMNS) begin
      fail("case is larger than the bench's memories");
      finish_run();
    end
    cfg_std = header[0][0];
    cfg_burst_gain = header[6][1:0];
    cfg_comb_mode = header[7][1:0];
    cfg_comb_thr = header[8][7:0];
    cfg_comb_gain = header[9][7:0];
    cfg_vbi_lines = header[10][5:0];
    cfg_read_start = header[11][11:0];
    cfg_chan_enable = header[12][3:0];
  endtask

  // an initial value makes no edge, so rst_n falls just after time 0 to reach every asynchronous reset
  initial
    #0.1 rst_n = 1'b0;

  // clocks
  // +scan_first holds the functional clocks low until the tester has left test mode
  logic functional_clocks = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    if ($test$plusargs("scan_first"))
      wait (functional_clocks);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  real adc_half = ADC_HALF_NS;

  initial begin
    #3.1;
    if ($test$plusargs("scan_first"))
      wait (functional_clocks);
    forever #(adc_half) adc_clk = ~adc_clk;
  end

  // test_clk runs in one run only, since nothing in functional mode uses it
  logic test_clk_free = 1'b1;

  initial begin
    string name;
    #1.3;
    if ($value$plusargs("test=%s", name) && name == "ring")
      while (test_clk_free || test_clk)
        #(TEST_HALF_NS) test_clk = ~test_clk;
  end

  // clk cycles and launch edges
  longint cycle = 0;
  longint launch_cycle = -1;
  realtime launch_time = -1.0;
  realtime release_time = 0.0;
  logic judged = 1'b0;

  // ADC buses, driven on the falling edge so that they are stable at the rising one
  logic stream_request = 1'b0;
  logic streaming = 1'b0;
  logic repeat_sel = 1'b0;
  int adc_index = 0;

  // the test-mode part of the ring run drives the ADC pins itself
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
      if (repeat_sel)
        adc_sel <= adc_sel;
      repeat_sel = 1'b0;
    end
  end

  // reference timing
  longint h_cycle [0:MAX_REFERENCE-1];
  realtime h_time [0:MAX_REFERENCE-1];
  longint f_cycle [0:MAX_REFERENCE-1];
  int frame_read_start [0:MAX_REFERENCE-1];
  logic frame_blanked [0:MAX_REFERENCE-1];
  logic [3:0] frame_enabled [0:MAX_REFERENCE-1];
  int frames_started = 0;
  int frames_scheduled = 0;
  int frames_done = 0;
  int reference_counter = 1023;
  logic vsync_seen = 1'b0;

  task automatic run_reference(input int lines);
    longint next_cycle;
    repeat (header[13]) @(posedge clk);
    for (int r = 0; r < lines; r++) begin
      #1;
      ref_hsync = 1'b1;
      h_cycle[r] = cycle + SYNC_EDGES;
      h_time[r] = $realtime - 1.0 + SYNC_EDGES * period_ns;
      frame_read_start[r] = core_read_start;
      frame_enabled[r] = core_chan_enable;
      reference_counter = vsync_seen ? 0 : (reference_counter < 1023 ? reference_counter + 1 : 1023);
      vsync_seen = 1'b0;
      frame_blanked[r] = reference_counter < core_vbi_lines;
      frames_started = r + 1;
      next_cycle = h_cycle[r] + reference_mem[r][15:0];
      repeat (555) @(posedge clk);
      #1;
      ref_hsync = 1'b0;
      if (reference_mem[r][16]) begin
        while (cycle < next_cycle - 73)
          @(posedge clk);
        #1;
        ref_vsync = 1'b1;
        vsync_seen = 1'b1;
      end
      while (cycle < next_cycle - 2)
        @(posedge clk);
      if (reference_mem[r][16]) begin
        fork
          begin
            repeat (2000) @(posedge clk);
            #1;
            ref_vsync = 1'b0;
          end
        join_none
      end
      @(posedge clk);
    end
  endtask

  // intervals in which a channel's line may end early: resets, and loss of lock
  realtime cut_from [$];
  realtime cut_to [$];
  logic [3:0] cut_mask [$];
  realtime clear_times [$];

  realtime quiet_from [$];
  realtime quiet_to [$];

  function automatic logic [3:0] cut_channels(input realtime a, input realtime b);
    logic [3:0] mask;
    mask = '0;
    for (int i = 0; i < cut_from.size(); i++)
      if (a <= (i < cut_to.size() ? cut_to[i] : 1.0e12) && b >= cut_from[i])
        mask |= cut_mask[i];
    return mask;
  endfunction

  task automatic cut_start(input realtime from_time, input logic [3:0] mask);
    cut_from.push_back(from_time);
    cut_mask.push_back(mask);
  endtask

  // line matching state per channel
  logic [3:0] events_allowed = 4'h0;
  int state_variant [4][$];
  int state_line [4][$];
  int blank_gap [4] = '{0, 0, 0, 0};
  int last_line [4] = '{-1, -1, -1, -1};
  int lines_matched [4] = '{0, 0, 0, 0};
  int lines_after_mark [4] = '{0, 0, 0, 0};
  int restarts [4] = '{0, 0, 0, 0};
  int event_kind [4][$];
  realtime event_time [4][$];
  realtime uncertain_time [4][$];

  // receiver
  logic [19:0] rx [4][0:ACTIVE-1];
  int rx_count [4] = '{0, 0, 0, 0};
  logic [19:0] rx_header [4];
  logic [3:0] rx_header_seen = 4'h0;
  longint first_launch = -1;
  longint last_launch = -1;
  int latency_min = 1 << 30;
  int latency_max = -(1 << 30);
  longint latency_pairs = 0;
  int current_frame = -1;
  real throughput_pairs = 0.0;
  real throughput_ns = 0.0;
  int throughput_frames = 0;
  int yc_bars_checked = 0;

  function automatic int read_offset(input int q, input int channel);
    return 2 * (118 * (q / 27) + 4 * (q % 27) + channel);
  endfunction

  function automatic logic line_equal(input int id, input int channel, input int count);
    for (int k = 0; k < count; k++)
      if (line_mem[id * ACTIVE + k] !== rx[channel][k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int entry(input int channel, input int variant, input int line);
    if (line < 0 || line >= COLUMNS || variant >= variants)
      return 0;
    return int'(index_mem[(channel * MAX_VARIANTS + variant) * COLUMNS + line]);
  endfunction

  // the header word {yc_y, yc_c} that the model gives a variant's line
  function automatic logic header_equal(input int channel, input int variant, input int line);
    return rx_header_seen[channel]
           && header_mem[(channel * MAX_VARIANTS + variant) * COLUMNS + line] === rx_header[channel];
  endfunction

  task automatic report_mismatch(input int frame, input int channel, input int count);
    int best_id;
    int best_errors;
    int first_k;
    best_id = -1;
    best_errors = ACTIVE + 1;
    first_k = -1;
    for (int id = 0; id < line_count; id++) begin
      int wrong;
      wrong = 0;
      for (int k = 0; k < count; k++)
        if (line_mem[id * ACTIVE + k] !== rx[channel][k])
          wrong++;
      if (wrong < best_errors) begin
        best_errors = wrong;
        best_id = id;
      end
    end
    if (best_id >= 0)
      for (int k = 0; k < count && first_k < 0; k++)
        if (line_mem[best_id * ACTIVE + k] !== rx[channel][k])
          first_k = k;
    for (int v = 0; v < variants; v++)
      for (int n = 0; n < COLUMNS; n++)
        if (entry(channel, v, n) != 0 && (entry(channel, v, n) & 16'hfff) - 1 == best_id)
          $display("  nearest line is input line %0d of variant %0d, which locks at line %0d, header y=%03h c=%0d", n,
                   v, lock_mem[channel * MAX_VARIANTS + v], header_mem[(channel * MAX_VARIANTS + v) * COLUMNS + n][19:10],
                   header_mem[(channel * MAX_VARIANTS + v) * COLUMNS + n][9:0]);
    if ($test$plusargs("dump"))
      for (int k = 0; k < count; k++)
        $display("DUMP %0d %0d %0d %h", frame, channel, k, rx[channel][k]);
    if (!rx_header_seen[channel])
      $display("  no header came before the pairs");
    else
      $display("  header y=%03h c=%0d", rx_header[channel][19:10], rx_header[channel][9:0]);
    if (best_errors == 0)
      fail($sformatf("frame %0d channel %0d: the %0d pairs equal model line %0d, but no variant gives that line this header",
                     frame, channel, count, best_id));
    else
      fail($sformatf("frame %0d channel %0d: line of %0d pairs matches no model line; nearest is line %0d with %0d pairs wrong, first at k=%0d (got y=%0d c=%0d, model y=%0d c=%0d)",
                     frame, channel, count, best_id, best_errors, first_k,
                     first_k >= 0 ? rx[channel][first_k][19:10] : 0, first_k >= 0 ? rx[channel][first_k][9:0] : 0,
                     first_k >= 0 ? line_mem[best_id * ACTIVE + first_k][19:10] : 0,
                     first_k >= 0 ? line_mem[best_id * ACTIVE + first_k][9:0] : 0));
  endtask

  task automatic check_bars(input int id, input int frame, input int channel);
    int first;
    int width;
    int margin;
    int ymin;
    int ymax;
    int cmax;
    first = header[19];
    width = header[20];
    margin = header[22];
    for (int bar = 0; bar < header[21]; bar++) begin
      ymin = 1023;
      ymax = 0;
      cmax = 0;
      for (int k = first + bar * width + margin; k < first + (bar + 1) * width - margin; k++) begin
        int y;
        int c;
        y = rx[channel][k][19:10];
        c = rx[channel][k][9:0];
        if (y < ymin) ymin = y;
        if (y > ymax) ymax = y;
        if ((c > 512 ? c - 512 : 512 - c) > cmax) cmax = c > 512 ? c - 512 : 512 - c;
      end
      if (ymax - ymin > header[23])
        fail($sformatf("frame %0d channel %0d: bar %0d leaves %0d codes of subcarrier in Y", frame, channel,
                       bar, ymax - ymin));
      if (bar >= 1 && bar <= 6 && cmax < header[24])
        fail($sformatf("frame %0d channel %0d: bar %0d has a chroma peak of only %0d", frame, channel, bar, cmax));
    end
    yc_bars_checked++;
  endtask

  task automatic match_line(input int frame, input int channel, input logic partial, input int count);
    int next_variant [$];
    int next_line [$];
    int steps [$];
    int lo;
    int hi;
    int restart;
    restart = state_variant[channel].size() == 0;
    for (int s = 0; s < (restart ? variants : state_variant[channel].size()); s++) begin
      int v;
      v = restart ? s : state_variant[channel][s];
      lo = restart ? (last_line[channel] < 0 ? 0 : last_line[channel]) : state_line[channel][s];
      hi = restart ? COLUMNS - 1 : state_line[channel][s] + 2 * (blank_gap[channel] + 1);
      for (int n = lo; n <= hi; n++) begin
        int e;
        e = entry(channel, v, n);
        if (e != 0 && header_equal(channel, v, n) && line_equal((e & 16'hfff) - 1, channel, count)) begin
          logic known;
          known = 1'b0;
          for (int i = 0; i < next_variant.size(); i++)
            if (next_variant[i] == v && next_line[i] == n)
              known = 1'b1;
          if (!known) begin
            next_variant.push_back(v);
            next_line.push_back(n);
          end
          if (!restart)
            steps.push_back(n - state_line[channel][s]);
        end
      end
    end

    if (next_variant.size() == 0) begin
      report_mismatch(frame, channel, count);
      state_variant[channel].delete();
      state_line[channel].delete();
      uncertain_time[channel].push_back(h_time[frame]);
      return;
    end

    if (!restart && blank_gap[channel] == 0) begin
      int kind;
      logic same;
      same = 1'b1;
      foreach (steps[i])
        if (steps[i] != steps[0])
          same = 1'b0;
      kind = !same ? -1 : steps[0] == 0 ? REPEAT : steps[0] == 2 ? SKIP : 0;
      if (kind < 0)
        uncertain_time[channel].push_back(h_time[frame]);
      else if (kind > 0) begin
        event_kind[channel].push_back(kind);
        event_time[channel].push_back(h_time[frame]);
        $display("%t channel %0d %s at reference line %0d", $realtime, channel, kind == REPEAT ? "repeats" : "skips",
                 frame);
      end
    end else if (!restart && blank_gap[channel] > 0) begin
      logic plain;
      plain = 1'b0;
      foreach (steps[i])
        if (steps[i] == blank_gap[channel] + 1)
          plain = 1'b1;
      if (!plain && (header[25][channel] || header[26][channel] || events_allowed[channel]))
        uncertain_time[channel].push_back(h_time[frame]);
      else if (!plain)
        fail($sformatf("frame %0d channel %0d: moved by other than one line a frame over %0d blanked frames", frame,
                       channel, blank_gap[channel]));
    end else begin
      if (restarts[channel] == 0 && header[28 + channel] != 32'hffff) begin
        logic predicted;
        predicted = 1'b0;
        foreach (next_line[i])
          if (next_line[i] == header[28 + channel][7:0])
            predicted = 1'b1;
        if (frame != header[28 + channel][15:8] || !predicted)
          fail($sformatf("channel %0d is first read at reference line %0d with input line %0d, line %0d with input line %0d expected",
                         channel, frame, next_line[0], header[28 + channel][15:8], header[28 + channel][7:0]));
      end
      restarts[channel]++;
      uncertain_time[channel].push_back(h_time[frame]);
      $display("%t channel %0d starts at reference line %0d with input line %0d of variant %0d", $realtime,
               channel, frame, next_line[0], next_variant[0]);
    end

    if (partial) begin
      state_variant[channel].delete();
      state_line[channel].delete();
      return;
    end
    state_variant[channel] = next_variant;
    state_line[channel] = next_line;
    last_line[channel] = next_line[0];
    foreach (next_line[i])
      if (next_line[i] < last_line[channel])
        last_line[channel] = next_line[i];
    blank_gap[channel] = 0;
    lines_matched[channel]++;
    lines_after_mark[channel]++;

    if (header[18] != 0) begin
      logic bar_line;
      bar_line = 1'b1;
      foreach (next_line[i]) begin
        int e;
        e = entry(channel, next_variant[i], next_line[i]);
        if (e[12] == 1'b0)
          bar_line = 1'b0;
      end
      if (bar_line)
        check_bars((entry(channel, next_variant[0], next_line[0]) & 16'hfff) - 1, frame, channel);
    end
  endtask

  task automatic finish_frame(input int frame);
    realtime end_time;
    logic [3:0] cut;
    int full;
    end_time = h_time[frame] + (frame_read_start[frame] + FRAME_CYCLES) * period_ns;
    cut = cut_channels(h_time[frame], end_time);
    full = 0;
    for (int c = 0; c < 4; c++) begin
      int count;
      count = rx_count[c];
      if (count == ACTIVE)
        full++;
      if (frame_blanked[frame] && count != 0)
        fail($sformatf("frame %0d is blanked but channel %0d gave %0d pairs", frame, c, count));
      if (!frame_enabled[frame][c] && count != 0)
        fail($sformatf("frame %0d: channel %0d is disabled but gave %0d pairs", frame, c, count));
      if (frame == header[32] && count != 0)
        fail($sformatf("frame %0d: channel %0d gave %0d pairs, it should have skipped out of the window and stopped",
                       frame, c, count));
      if (frame == header[32] + 1 && count != ACTIVE)
        fail($sformatf("frame %0d: channel %0d gave %0d pairs, it should have started again", frame, c, count));
      if (rx_header_seen[c] && (frame_blanked[frame] || !frame_enabled[frame][c]))
        fail($sformatf("frame %0d: header of channel %0d in a blanked frame or for a disabled channel", frame, c));
      if (rx_header_seen[c] && count == 0 && !cut[c])
        fail($sformatf("frame %0d: header of channel %0d without pairs", frame, c));
      if (count == 0) begin
        if (frame_blanked[frame] && state_variant[c].size() != 0)
          blank_gap[c]++;
        else if (state_variant[c].size() != 0) begin
          state_variant[c].delete();
          state_line[c].delete();
          uncertain_time[c].push_back(h_time[frame]);
        end
      end else if (count == ACTIVE) begin
        match_line(frame, c, 1'b0, count);
      end else if (cut[c]) begin
        $display("%t frame %0d channel %0d: line ends after %0d pairs", $realtime, frame, c, count);
        match_line(frame, c, 1'b1, count);
      end else begin
        fail($sformatf("frame %0d channel %0d: %0d pairs, a line was cut", frame, c, count));
        state_variant[c].delete();
        state_line[c].delete();
      end
      rx_count[c] = 0;
      rx_header_seen[c] = 1'b0;
    end
    if (full == 4 && first_launch >= 0) begin
      throughput_pairs += 4 * ACTIVE;
      throughput_ns += (last_launch - first_launch + 2) * period_ns;
      throughput_frames++;
    end
    first_launch = -1;
    last_launch = -1;
    frames_done = frame + 1;
  endtask

  // clk domain bookkeeping: cycles, launch edges, frame starts and ends
  always @(posedge clk) begin
    cycle++;
    if (yc_clk === 1'b1) begin
      launch_cycle = cycle;
      launch_time = $realtime;
    end
    if (frames_scheduled < frames_started && cycle == h_cycle[frames_scheduled]
        + (frame_read_start[frames_scheduled] > 0 ? frame_read_start[frames_scheduled] : 1) + FRAME_DELAY) begin
      f_cycle[frames_scheduled] = yc_clk === 1'b1 ? cycle : cycle + 1;
      frames_scheduled++;
    end
    foreach (quiet_from[i])
      if ($realtime > quiet_from[i] && (i >= quiet_to.size() || $realtime < quiet_to[i]) && yc_valid !== 1'b0)
        fail("yc_valid high while the core domain is in reset");
    if (frames_done < frames_scheduled && cycle == f_cycle[frames_done] + FRAME_CYCLES) begin
      if (current_frame == frames_done)
        current_frame = -1;
      finish_frame(frames_done);
    end
  end

  // the receiver takes each word at the yc_clk rise that follows its launch edge; a header slot
  // must stand where read 3 of its channel would launch, with the pairs' latency
  always @(posedge yc_clk) begin
    if (judged && $isunknown({yc_valid, yc_chan, yc_y, yc_c})) begin
      fail($sformatf("unknown on the Y/C bus: yc_valid=%b yc_chan=%b yc_y=%b yc_c=%b", yc_valid, yc_chan, yc_y,
                     yc_c));
    end else if (judged && yc_valid === 1'b1) begin
      int frame;
      int channel;
      int k;
      int latency;
      frame = -1;
      for (int r = frames_done; r < frames_scheduled; r++)
        if (f_cycle[r] <= launch_cycle)
          frame = r;
      channel = yc_chan;
      if (frame < 0) begin
        fail($sformatf("pair of channel %0d outside any read frame", channel));
      end else begin
        k = rx_count[channel];
        if (k >= ACTIVE) begin
          fail($sformatf("frame %0d channel %0d: more than %0d pairs", frame, channel, ACTIVE));
        end else begin
          latency = int'(launch_cycle - (f_cycle[frame] + read_offset(k + 4, channel)));
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          latency_pairs++;
          rx[channel][k] = {yc_y, yc_c};
          rx_count[channel] = k + 1;
          if (first_launch < 0) first_launch = launch_cycle;
          last_launch = launch_cycle;
        end
      end
    end else if (judged && yc_y[9] === 1'b1 && yc_y[8:1] === 8'd0) begin
      int frame;
      int channel;
      int latency;
      frame = -1;
      for (int r = frames_done; r < frames_scheduled; r++)
        if (f_cycle[r] <= launch_cycle)
          frame = r;
      channel = yc_chan;
      if (frame < 0)
        fail($sformatf("header of channel %0d outside any read frame", channel));
      else if (rx_header_seen[channel] || rx_count[channel] != 0)
        fail($sformatf("frame %0d channel %0d: header after the line's first header or pair", frame, channel));
      else begin
        latency = int'(launch_cycle - (f_cycle[frame] + read_offset(3, channel)));
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        rx_header[channel] = {yc_y, yc_c};
        rx_header_seen[channel] = 1'b1;
      end
    end else if (judged && (yc_y !== 10'd0 || yc_c !== 10'd0 || yc_chan !== 2'd0)) begin
      fail($sformatf("yc_chan=%0d yc_y=%0d yc_c=%0d while yc_valid is low", yc_chan, yc_y, yc_c));
    end
  end

  // no word is cut: the bus changes only at launch edges, except while rst_n is low
  always @(yc_valid or yc_chan or yc_y or yc_c) begin
    if (judged && rst_n === 1'b1 && $realtime > release_time && $realtime != launch_time)
      fail($sformatf("Y/C bus changed %0.3f ns after the last launch edge", $realtime - launch_time));
  end

  // bist_done and bist_fail are loaded together, once at the end of a test, and hold until a reset;
  // the status pins' two-period timing rests on this
  logic bist_done_before = 1'b0;
  logic bist_fail_before = 1'b0;
  always @(negedge clk) begin
    if (judged && rst_n === 1'b1) begin
      if (bist_done_before === 1'b1 && bist_done === 1'b1 && bist_fail !== bist_fail_before)
        fail("bist_fail changed while bist_done was held high");
      if (bist_done === 1'b0 && bist_fail !== 1'b0)
        fail("bist_fail is not low while bist_done is low");
    end
    bist_done_before = bist_done;
    bist_fail_before = bist_fail;
  end

  // register ring
  realtime load_time = -1.0;
  realtime previous_load_time = -1.0;
  logic [45:0] last_written = '0;
  logic echo_valid = 1'b0;
  int polls = 0;
  realtime poll_time [0:MAX_POLLS-1];
  logic [39:0] poll_status [0:MAX_POLLS-1];

  function automatic logic [85:0] ring_word();
    logic [85:0] w;
    w = '0;
    w[0] = cfg_std;
    w[1] = cfg_capture_reset;
    w[2] = cfg_core_reset;
    w[3] = cfg_status_clear;
    w[7:4] = cfg_chan_enable;
    w[9:8] = cfg_burst_gain;
    w[11:10] = cfg_comb_mode;
    w[19:12] = cfg_comb_thr;
    w[27:20] = cfg_comb_gain;
    w[39:28] = cfg_read_start;
    w[45:40] = cfg_vbi_lines;
    return w;
  endfunction

  task automatic ring_edge();
    #(RING_HALF_NS);
    ring_clk = 1'b1;
    #(RING_HALF_NS);
    ring_clk = 1'b0;
  endtask

  // one access: shifts the configuration in, bit 0 first, while the previous contents come out, then loads
  task automatic ring_access(output logic [39:0] status);
    ring_access_long(0, status);
  endtask

  // extra shifts of zeros ahead of the word, which leave the ring before the load
  task automatic ring_access_long(input int extra, output logic [39:0] status);
    logic [85:0] word;
    logic [85:0] previous;
    word = ring_word();
    for (int i = 0; i < extra + RING_BITS; i++) begin
      ring_din = i < extra ? 1'b0 : word[i - extra];
      ring_load = 1'b0;
      #(RING_HALF_NS);
      if (i < RING_BITS)
        previous[i] = ring_dout;
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
    end
    ring_load = 1'b1;
    #(RING_HALF_NS);
    ring_clk = 1'b1;
    previous_load_time = load_time;
    load_time = $realtime;
    #(RING_HALF_NS);
    ring_clk = 1'b0;
    ring_load = 1'b0;
    ring_din = 1'b0;
    status = previous[85:46];
    if (echo_valid && previous[45:0] !== last_written)
      fail($sformatf("ring gave back configuration %h, %h was written", previous[45:0], last_written));
    last_written = word[45:0];
    echo_valid = 1'b1;
    if (previous_load_time > 0.0 && polls < MAX_POLLS) begin
      poll_time[polls] = previous_load_time - 2 * RING_HALF_NS;
      poll_status[polls] = status;
      polls++;
    end
    if (cfg_status_clear)
      clear_times.push_back($realtime);
  endtask

  task automatic update_core_view();
    #(10 * period_ns);
    core_read_start = cfg_read_start;
    core_vbi_lines = cfg_vbi_lines;
    core_chan_enable = cfg_chan_enable;
  endtask

  task automatic poll();
    logic [39:0] status;
    ring_access(status);
  endtask

  task automatic fresh_status(output logic [39:0] status);
    ring_access(status);
    ring_access(status);
  endtask

  // status decode, bits relative to 46
  function automatic logic [3:0] st_locked(input logic [39:0] s); return s[3:0]; endfunction
  function automatic logic [3:0] st_reading(input logic [39:0] s); return s[7:4]; endfunction
  function automatic logic [3:0] st_repeat(input logic [39:0] s); return s[11:8]; endfunction
  function automatic logic [3:0] st_skip(input logic [39:0] s); return s[15:12]; endfunction
  function automatic logic [3:0] st_sync_lost(input logic [39:0] s); return s[19:16]; endfunction
  function automatic logic [3:0] st_field(input logic [39:0] s); return s[23:20]; endfunction

  // waits for a reference line start, then a number of cycles
  task automatic at_line(input int line, input int cycles);
    while (frames_started <= line)
      @(posedge clk);
    while (cycle < h_cycle[line] + cycles)
      @(posedge clk);
  endtask

  // starts an access so that its load lands at a given cycle after a line start
  task automatic access_at(input int line, input int cycles, output logic [39:0] status);
    access_long_at(line, cycles, 0, status);
  endtask

  task automatic access_long_at(input int line, input int cycles, input int extra, output logic [39:0] status);
    int lead_cycles;
    lead_cycles = int'(((RING_BITS + extra) * 2 + 1) * RING_HALF_NS / period_ns) + 2;
    at_line(line, cycles - lead_cycles);
    ring_access_long(extra, status);
  endtask

  task automatic poll_lines(input int first, input int last);
    for (int r = first; r < last; r++) begin
      logic [39:0] status;
      access_at(r, 7300, status);
    end
  endtask

  // resets land in mid-line, in a busy slot, so that a cut word would show
  task automatic chip_reset_at(input int line);
    logic [85:0] ring_contents;
    int ones;
    at_line(line, 3061);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    cut_start($realtime, 4'hf);
    clear_times.push_back($realtime);
    while (cycle < h_cycle[line] + reference_mem[line][15:0] - 2)
      @(posedge clk);
    #(0.61 * period_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    cut_to.push_back($realtime + 2000.0);
    cfg_std = header[0][0];
    cfg_capture_reset = 1'b0;
    cfg_core_reset = 1'b0;
    cfg_status_clear = 1'b0;
    cfg_chan_enable = 4'hf;
    cfg_burst_gain = 2'd1;
    cfg_comb_mode = 2'd0;
    cfg_comb_thr = 8'd16;
    cfg_comb_gain = 8'd4;
    cfg_read_start = 12'd1100;
    cfg_vbi_lines = 6'd0;
    echo_valid = 1'b0;

    // ten ones from the first ring_clk edge: the ring must take exactly the last eight
    ring_load = 1'b0;
    ring_din = 1'b1;
    repeat (10) ring_edge();

    // shifted out without a load, so that the chip runs on its default configuration
    begin
      logic [85:0] word;
      word = ring_word();
      for (int i = 0; i < RING_BITS; i++) begin
        ring_din = word[i];
        #(RING_HALF_NS);
        ring_contents[i] = ring_dout;
        ring_clk = 1'b1;
        #(RING_HALF_NS);
        ring_clk = 1'b0;
      end
      ring_din = 1'b0;
      last_written = word[45:0];
      echo_valid = 1'b1;
      load_time = -1.0;
    end
    ones = 0;
    for (int i = RING_BITS - 1; i >= 0 && ring_contents[i] === 1'b1; i--)
      ones++;
    if (ones != 8)
      fail($sformatf("ring took %0d of ten shifts from the first ring_clk edge after rst_n rose, 8 expected",
                     ones));
    if (ring_contents[RING_BITS - 9 -: 10] !== '0)
      fail("ring held status bits from before the chip reset");
  endtask

  // the release lands just before a line start, so that a read follows at once; a reset held
  // over several lines ends with one long access, since ring shifts alone must keep it
  task automatic field_reset_at(input int line, input logic capture, input int hold_lines);
    logic [39:0] status;
    int release_cycles;
    int extra;
    if (capture)
      cfg_capture_reset = 1'b1;
    else
      cfg_core_reset = 1'b1;
    access_at(line, 3060, status);
    cut_start(load_time, 4'hf);
    if (!capture) begin
      clear_times.push_back(load_time);
      quiet_from.push_back(load_time + 7 * period_ns);
    end
    cfg_capture_reset = 1'b0;
    cfg_core_reset = 1'b0;
    release_cycles = -4;
    for (int r = line; r <= line + hold_lines; r++)
      release_cycles += reference_mem[r][15:0];
    extra = 0;
    if (hold_lines > 0)
      extra = int'((h_cycle[line] + release_cycles - cycle - 120) * period_ns / (2 * RING_HALF_NS)) - RING_BITS - 1;
    access_long_at(line, release_cycles, extra, status);
    cut_to.push_back(load_time + 2000.0);
    if (!capture)
      quiet_to.push_back(load_time);

    // the first ring cycle after the release, and the capture made there
    ring_access(status);
    if (!capture && (st_locked(status) !== 4'h0 || st_reading(status) !== 4'h0 || status[19:8] !== '0))
      fail($sformatf("status %h just after the core reset, locks and sticky bits should be clear", status));
    ring_access(status);
    if (st_locked(status) !== 4'h0 || st_reading(status) !== 4'h0)
      fail($sformatf("channels locked %b, read %b a ring access after the release, none can have locked again",
                     st_locked(status), st_reading(status)));
  endtask

  // the scenarios
  logic [3:0] sync_lost_expected;
  logic sel_error_expected;
  logic [3:0] must_resume = 4'h0;

  // +fault_macro=N: the BIST must find macro N faulty, as planted by the bench around this one
  int fault_macro = -1;
  logic [11:0] failing_macros = '0;

  task automatic scenario();
    logic [39:0] status;
    case (test_name)
      "chip_reset": begin
        poll_lines(1, 12);
        chip_reset_at(12);
        must_resume = 4'hf;
        lines_after_mark = '{0, 0, 0, 0};
        poll_lines(24, run_lines - 1);
      end
      "capture_reset": begin
        poll_lines(1, 12);
        field_reset_at(12, 1'b1, 0);
        must_resume = 4'hf;
        lines_after_mark = '{0, 0, 0, 0};
        poll_lines(14, run_lines - 1);
      end
      "core_reset": begin
        poll_lines(1, 12);
        field_reset_at(12, 1'b0, 4);
        must_resume = 4'hf;
        lines_after_mark = '{0, 0, 0, 0};
        poll_lines(18, run_lines - 1);
      end
      "ring": begin
        for (int r = 1; r < run_lines - 1; r++) begin
          if (r == 10) begin
            cfg_chan_enable = 4'b1011;
            access_at(r, 7480, status);
            update_core_view();
          end else if (r == 12) begin
            cfg_chan_enable = 4'hf;
            access_at(r, 7480, status);
            update_core_view();
            lines_after_mark[2] = 0;
          end else if (r == 15) begin
            cfg_read_start = 12'd0;
            access_at(r, 7480, status);
            update_core_view();
          end else if (r == 18) begin
            cfg_read_start = 12'd1100;
            access_at(r, 7470, status);
            update_core_view();
          end else begin
            access_at(r, 2000, status);
            access_at(r, 4000, status);
            access_at(r, 6000, status);
          end
        end
        must_resume = 4'b0100;
      end
      "bist": begin
        poll_lines(1, 11);
        cfg_core_reset = 1'b1;
        access_at(11, 3060, status);
        cut_start(load_time, 4'hf);
        clear_times.push_back(load_time);
        quiet_from.push_back(load_time + 7 * period_ns);
        #(1000.0);
        bist_mode = 1'b1;
        #(1000.0);
        cfg_core_reset = 1'b0;
        ring_access(status);
        begin
          realtime start;
          start = $realtime;
          while (bist_done !== 1'b1 && $realtime < start + 200000.0)
            @(posedge clk);
          if (bist_done !== 1'b1)
            fail("bist_done did not rise within 200 us");
          else
            $display("%t BIST done after %0.1f us", $realtime, ($realtime - start) / 1000.0);
          if (fault_macro < 0 && bist_fail !== 1'b0)
            fail("bist_fail is high with fault-free memories");
          if (fault_macro >= 0 && bist_fail !== 1'b1)
            fail($sformatf("bist_fail is low with a fault in macro %0d", fault_macro));
        end
        fresh_status(status);
        if (status[26] !== 1'b1 || status[27] !== (fault_macro >= 0) || status[39:28] !== failing_macros)
          fail($sformatf("ring status after BIST: done %b fail %b macros %h, macros %h expected", status[26],
                         status[27], status[39:28], failing_macros));
        cfg_core_reset = 1'b1;
        ring_access(status);
        #(1000.0);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0)
          fail("bist_done or bist_fail still high in the core domain reset");
        bist_mode = 1'b0;
        #(1000.0);
        cfg_core_reset = 1'b0;
        ring_access(status);
        cut_to.push_back(load_time + 2000.0);
        quiet_to.push_back(load_time);
        ring_access(status);
        must_resume = 4'hf;
        lines_after_mark = '{0, 0, 0, 0};
        poll_lines(16, run_lines - 1);
      end
      "window": begin
        for (int r = 1; r < run_lines - 1; r++) begin
          cfg_status_clear = r < header[32];
          access_at(r, core_read_start + 3000, status);
        end
        cfg_status_clear = 1'b0;
      end
      "drift": begin
        poll_lines(1, 16);
        cfg_status_clear = 1'b1;
        access_at(16, 3000, status);
        cfg_status_clear = 1'b0;
        poll_lines(17, run_lines - 1);
      end
      "sync_loss": begin
        events_allowed = 4'b0010;
        must_resume = 4'b0010;
        fork
          begin
            at_line(11, 0);
            cut_start(h_time[11], 4'b0010);
            cut_to.push_back(h_time[11] + 5 * 72000.0);
          end
        join_none
        poll_lines(1, 14);
        lines_after_mark = '{0, 0, 0, 0};
        poll_lines(14, run_lines - 1);
      end
      default: poll_lines(1, run_lines - 1);
    endcase
  endtask

  // final checks
  task automatic check_status_history();
    for (int c = 0; c < 4; c++) begin
      for (int p = 0; p < polls; p++) begin
        realtime t;
        realtime epoch;
        t = poll_time[p];
        epoch = -1.0;
        foreach (clear_times[i])
          if (clear_times[i] < t && clear_times[i] > epoch)
            epoch = clear_times[i];
        for (int kind = REPEAT; kind <= SKIP; kind++) begin
          logic bit_set;
          logic seen_before;
          logic seen_well_before;
          logic doubt;
          bit_set = kind == REPEAT ? poll_status[p][8 + c] : poll_status[p][12 + c];
          seen_before = 1'b0;
          seen_well_before = 1'b0;
          for (int i = 0; i < event_kind[c].size(); i++)
            if (event_kind[c][i] == kind && event_time[c][i] > epoch + 3000.0) begin
              if (event_time[c][i] < t)
                seen_before = 1'b1;
              if (event_time[c][i] < t - 3000.0)
                seen_well_before = 1'b1;
            end
          doubt = 1'b0;
          for (int i = 0; i < uncertain_time[c].size(); i++)
            if (uncertain_time[c][i] > epoch && uncertain_time[c][i] < t)
              doubt = 1'b1;
          if (bit_set === 1'b1 && !seen_before && !doubt)
            fail($sformatf("channel %0d: %s bit set at %0.1f us with no %s seen in the output", c,
                           kind == REPEAT ? "repeat" : "skip", t / 1000.0, kind == REPEAT ? "repeat" : "skip"));
          if (bit_set !== 1'b1 && seen_well_before)
            fail($sformatf("channel %0d: %s seen in the output but the bit is clear at %0.1f us", c,
                           kind == REPEAT ? "repeat" : "skip", t / 1000.0));
        end
      end
    end
  endtask

  // in the window run every load up to the stop line clears the sticky bits, so each capture holds the
  // repeat and skip of one line start; a channel may repeat or skip once, at the line where its output did
  task automatic check_event_count();
    for (int c = 0; c < 4; c++) begin
      int seen;
      int expected;
      seen = 0;
      expected = header[25][c] + header[26][c];
      for (int p = 0; p < polls; p++) begin
        int line;
        int kind;
        logic shown;
        if (poll_time[p] >= h_time[header[32]])
          continue;
        kind = poll_status[p][8 + c] ? REPEAT : poll_status[p][12 + c] ? SKIP : 0;
        if (kind == 0)
          continue;
        line = -1;
        for (int r = 0; r < frames_started; r++)
          if (h_time[r] < poll_time[p])
            line = r;
        seen++;
        shown = 1'b0;
        for (int i = 0; i < event_kind[c].size(); i++)
          if (line >= 0 && event_kind[c][i] == kind && event_time[c][i] == h_time[line])
            shown = 1'b1;
        $display("channel %0d: %s bit at reference line %0d", c, kind == REPEAT ? "repeat" : "skip", line);
        if (poll_status[p][8 + c] && poll_status[p][12 + c])
          fail($sformatf("channel %0d: repeat and skip in one capture", c));
        if (seen > 1)
          fail($sformatf("channel %0d: %s at reference line %0d after an earlier repeat or skip", c,
                         kind == REPEAT ? "repeat" : "skip", line));
        if (!shown)
          fail($sformatf("channel %0d: %s bit at reference line %0d, which the output does not show", c,
                         kind == REPEAT ? "repeat" : "skip", line));
      end
      if (seen != expected || event_kind[c].size() != expected)
        fail($sformatf("channel %0d: %0d repeats or skips in the status and %0d in the output, %0d expected", c,
                       seen, event_kind[c].size(), expected));
    end
  endtask

  // test_clk pulses while its free-running loop is stopped
  task automatic test_clk_pulse();
    test_clk = 1'b1;
    #(TEST_HALF_NS);
    test_clk = 1'b0;
    #(TEST_HALF_NS);
  endtask

  // adc_sel at the capture pulses alternates, except that the third word after the test-mode
  // reset repeats the second
  int capture_words = 0;

  // capture mode runs every domain on scan clock 0, which rises with the first test_clk rise
  // after test_mode rises and every second one after it; each bit is read between two rises
  task automatic capture_ring_access(input logic [45:0] config_word, output logic [85:0] previous);
    previous[0] = ring_dout;
    for (int i = 0; i <= RING_BITS; i++) begin
      ring_din = i < RING_BITS && i < 46 ? config_word[i] : 1'b0;
      ring_load = i == RING_BITS;
      capture_words++;
      adc_sel = capture_words[0] ^ (capture_words >= 3);
      #(TEST_HALF_NS);
      test_clk = 1'b1;
      #(TEST_HALF_NS / 2);
      if (i + 1 < RING_BITS)
        previous[i + 1] = ring_dout;
      #(TEST_HALF_NS / 2);
      test_clk = 1'b0;
      #(TEST_HALF_NS);
      test_clk_pulse();
    end
    ring_load = 1'b0;
    ring_din = 1'b0;
  endtask

  // Shift runs long enough for the ones on the scan inputs to leave every chain of a scan-inserted
  // netlist. Without chains (RTL and the synthesized netlist) the ring shifts as in function on
  // scan clock 3 and the divider toggles on its fall, so ring_dout and yc_clk are predicted edge by
  // edge; with chains they carry chain data, and only the edges at which they move are checked.
  localparam int SHIFT_CYCLES = 1024;

  logic [85:0] ring_model;
  logic [85:0] ring_known;
  logic [15:0] ring_source;
  logic chains_seen;
  int shift_misses;
  string first_miss;

  // one test_clk edge in test mode; scan clock 3 rises or falls there as told
  task automatic test_edge(input string place, input logic clock3_rises, input logic clock3_falls,
                           input logic divider_known);
    logic dout_before;
    logic yc_clk_before;
    ring_din = ring_source[0];
    dout_before = ring_dout;
    yc_clk_before = yc_clk;
    test_clk = ~test_clk;
    #(TEST_HALF_NS);
    if (clock3_rises) begin
      ring_model = {ring_source[0], ring_model[85:1]};
      ring_known = {1'b1, ring_known[85:1]};
      ring_source = {ring_source[0] ^ ring_source[2] ^ ring_source[3] ^ ring_source[5], ring_source[15:1]};
    end
    if (ring_dout !== dout_before && !clock3_rises)
      fail($sformatf("%s: ring_dout changed at a test_clk edge without a rise of scan clock 3", place));
    if (yc_clk !== yc_clk_before && !clock3_falls)
      fail($sformatf("%s: yc_clk changed at a test_clk edge without a fall of scan clock 3", place));
    if (divider_known && yc_clk === yc_clk_before)
      fail($sformatf("%s: yc_clk did not toggle at the fall of scan clock 3", place));
    if ({yc_c[5:0], yc_y} !== '0)
      chains_seen = 1'b1;
    if ((ring_known[0] && ring_dout !== ring_model[0]) || (clock3_falls && yc_clk === yc_clk_before)) begin
      if (shift_misses == 0)
        first_miss = $sformatf("%s, ring_dout %b, %b expected, yc_clk %b", place, ring_dout,
                               ring_known[0] ? ring_model[0] : 1'bx, yc_clk);
      shift_misses++;
    end
  endtask

  // in capture mode every domain runs on the capture pulse, so the ring keeps its function
  task automatic test_mode_ring();
    logic [85:0] previous;
    logic [45:0] pattern;
    test_clk_free = 1'b0;
    #(4 * TEST_HALF_NS);
    judged = 1'b0;
    adc_from_test = 1'b1;
    adc_a_data = 10'd256;
    adc_b_data = 10'd256;
    scan_en = 1'b0;
    test_mode = 1'b1;
    #(4 * TEST_HALF_NS);

    pattern = 46'h2a5a_c3f0_9e1b;
    capture_ring_access(pattern, previous);
    if (previous[45:0] !== last_written)
      fail($sformatf("capture mode: ring gave back configuration %h, %h was written", previous[45:0],
                     last_written));
    capture_ring_access(~pattern, previous);
    if (previous[45:0] !== pattern)
      fail($sformatf("capture mode: ring gave back configuration %h, %h was written", previous[45:0], pattern));

    // rst_n in test mode, with no synchronizer delay
    rst_n = 1'b0;
    #(4 * TEST_HALF_NS);
    if (ring_dout !== 1'b0)
      fail("capture mode: ring_dout is not low with rst_n low");
    rst_n = 1'b1;
    capture_words = 0;
    #(4 * TEST_HALF_NS);
    capture_ring_access(pattern, previous);
    if (previous !== '0)
      fail($sformatf("capture mode: ring held %h after rst_n, zeros expected", previous));
    capture_ring_access(~pattern, previous);
    if (previous[45:0] !== pattern)
      fail($sformatf("capture mode: ring gave back configuration %h after rst_n, %h was written",
                     previous[45:0], pattern));

    // The capture registers and the FIFO write side leave reset with rst_n, so the first capture
    // pulse registers a word and the repeat at the third is a sel_error. A capture domain that
    // left reset through its synchronizer would register its first word at the third pulse.
    if (previous[71] !== 1'b1)
      fail("capture mode: no sel_error for the adc_sel repeated at the third pulse after rst_n");

    // shift mode, entered with test_clk stopped after a whole capture pulse
    ring_model = {40'd0, ~pattern};
    ring_known = {40'd0, {46{1'b1}}};
    ring_source = 16'hace1;
    chains_seen = 1'b0;
    shift_misses = 0;
    adc_a_data = '1;
    adc_b_data = '1;
    scan_en = 1'b1;
    #(4 * TEST_HALF_NS);
    for (int edge_index = 0; edge_index < 4; edge_index++)
      test_edge($sformatf("shift drain, edge %0d", edge_index), 1'b0, 1'b0, 1'b0);
    for (int cycle_index = 0; cycle_index < SHIFT_CYCLES; cycle_index++)
      for (int edge_index = 0; edge_index < 4; edge_index++)
        test_edge($sformatf("shift cycle %0d, edge %0d", cycle_index, edge_index), edge_index == 3,
                  edge_index == 1 && cycle_index > 0, 1'b0);

    // back to capture: the high scan clock 3 falls in the first drain period, and the capture pulse
    // rises at the third rising edge and falls at the fourth. With scan chains the yc_clk divider
    // still shifts at that first fall, since its scan enable is the generator's mode (interface
    // manual, Scan test), so it toggles for certain only at the capture pulse.
    scan_en = 1'b0;
    #(4 * TEST_HALF_NS);
    for (int edge_index = 0; edge_index < 8; edge_index++)
      test_edge($sformatf("capture drain and pulse, edge %0d", edge_index), edge_index == 4,
                edge_index == 1 || edge_index == 6, (edge_index == 1 && !chains_seen) || edge_index == 6);
    if (chains_seen)
      $display("%t test mode: scan chains present, ring_dout and yc_clk checked for their edges only",
               $realtime);
    else if (shift_misses > 0)
      fail($sformatf("test mode: ring_dout or yc_clk off the ring's shift at %0d edges, first at %s",
                     shift_misses, first_miss));
    $display("%t test mode: %0d shift cycles, %0d edges off the ring's shift", $realtime, SHIFT_CYCLES,
             shift_misses);
    test_mode = 1'b0;
    adc_from_test = 1'b0;
  endtask

  // scan test ahead of the run (+scan_first)
  // A load, a capture pulse and an unload with the interface manual's pin sequences, then the exit
  // from test mode through a chip reset; the run that follows must pass as from power-up. The shift
  // is longer than any chain. +keep_test_mode leaves test_mode high at the exit, which must fail.
  localparam int SCAN_CYCLES = 512;
  int scan_unknown = 0;

  task automatic scan_drive(input int group);
    for (int chain = 4 * group; chain < 4 * group + 4; chain++)
      if (chain < 10)
        adc_a_data[chain] = 1'($urandom);
      else
        adc_b_data[chain - 10] = 1'($urandom);
  endtask

  // shift cycles: scan clocks 0 to 3 rise at 0, 5, 10 and 15 ns, and each group's pins change 8 ns
  // after its edge; test_clk stops low after the edge of scan clock 3
  task automatic scan_shift(input int cycles);
    for (int group = 0; group < 4; group++)
      scan_drive(group);
    for (int i = 0; i < cycles; i++) begin
      test_clk = 1'b1;
      #(3.0);
      if (i > 0)
        scan_drive(3);
      #(2.0);
      test_clk = 1'b0;
      #(3.0);
      scan_drive(0);
      #(2.0);
      test_clk = 1'b1;
      #(3.0);
      scan_drive(1);
      #(2.0);
      test_clk = 1'b0;
      #(3.0);
      scan_drive(2);
      #(2.0);
      if ($isunknown({yc_c[5:0], yc_y}))
        scan_unknown++;
    end
    #(3.0);
    scan_drive(3);
  endtask

  task automatic scan_test();
    // enter, with every clock stopped and rst_n low since 0.1 ns
    #(20.0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(20.0);
    rst_n = 1'b1;
    #(20.0);
    scan_shift(SCAN_CYCLES);

    // capture: two drain periods, the pulse at the third rise, lowered at the fourth
    #(20.0);
    scan_en = 1'b0;
    #(20.0);
    repeat (4) test_clk_pulse();

    // unload after two drain periods, counting unknown bits at the scan outputs
    #(20.0);
    scan_en = 1'b1;
    #(20.0);
    repeat (2) test_clk_pulse();
    scan_unknown = 0;
    scan_shift(SCAN_CYCLES);
    $display("%t scan test: %0d shift cycles in load and unload, one capture pulse, %0d unload cycles with an unknown scan output",
             $realtime, SCAN_CYCLES, scan_unknown);

    // leave through a chip reset, with test_clk stopped and the functional clocks still low
    #(20.0);
    rst_n = 1'b0;
    #(10.0);
    if (!$test$plusargs("keep_test_mode"))
      test_mode = 1'b0;
    scan_en = 1'b0;
    adc_a_data = 10'd256;
    adc_b_data = 10'd256;
    #(10.0);
    functional_clocks = 1'b1;
  endtask

  // two clears, each followed by an event that the next capture must hold; the case's video
  // runs on meanwhile, so every channel keeps its lock
  task automatic clear_and_events();
    logic [39:0] status;
    cfg_status_clear = 1'b1;
    ring_access(status);
    #(500.0);
    repeat_sel = 1'b1;
    #(2000.0);
    ring_access(status);
    if (status[25] !== header[27][0] || status[24] !== 1'b0)
      fail($sformatf("sel_error %b, fifo_overflow %b before the clears, %b and 0 expected", status[25], status[24],
                     header[27][0]));
    cfg_status_clear = 1'b0;
    #(500.0);
    adc_half = 4.0;
    #(2000.0);
    adc_half = ADC_HALF_NS;
    #(2000.0);
    ring_access(status);
    if (status[25] !== 1'b1 || status[24] !== 1'b0)
      fail($sformatf("sel_error %b, fifo_overflow %b after a repeated adc_sel, 1 and 0 expected", status[25],
                     status[24]));
    ring_access(status);
    if (status[25] !== 1'b0 || status[24] !== 1'b1)
      fail($sformatf("sel_error %b, fifo_overflow %b after a clear and an overflow, 0 and 1 expected", status[25],
                     status[24]));
    sel_error_expected = 1'b0;
  endtask

  task automatic final_checks();
    logic [39:0] status;
    logic [3:0] repeats_seen;
    logic [3:0] skips_seen;
    fresh_status(status);
    $display("%t final status: locked %b reading %b repeat %b skip %b sync_lost %b field %b overflow %b sel_error %b bist %b%b",
             $realtime, status[3:0], status[7:4], status[11:8], status[15:12], status[19:16], status[23:20],
             status[24], status[25], status[26], status[27]);
    if (st_locked(status) !== 4'hf)
      fail($sformatf("channels %b not locked at the end", ~st_locked(status)));
    if (st_reading(status) !== 4'hf)
      fail($sformatf("channels %b not read at the end", ~st_reading(status)));
    if (st_sync_lost(status) !== sync_lost_expected)
      fail($sformatf("sync_lost %b, %b expected", st_sync_lost(status), sync_lost_expected));
    if (status[24] !== (test_name == "input_errors"))
      fail($sformatf("fifo_overflow %b, %b expected", status[24], test_name == "input_errors"));
    if (status[25] !== sel_error_expected)
      fail($sformatf("sel_error %b, %b expected", status[25], sel_error_expected));
    if (test_name != "bist" && (status[26] !== 1'b0 || status[27] !== 1'b0 || status[39:28] !== '0))
      fail("BIST status set without a BIST");
    if (test_name != "bist" && (bist_done !== 1'b0 || bist_fail !== 1'b0))
      fail("bist_done or bist_fail high without a BIST");
    if (header[32] != 32'hffff && st_skip(status) !== 4'hf)
      fail($sformatf("skip %b after every channel skipped out of the window", st_skip(status)));
    if (header[14] != 32'hf) begin
      for (int p = 0; p < polls; p++) begin
        if (poll_time[p] < h_time[header[15]] && st_field(poll_status[p]) !== 4'h0)
          fail($sformatf("field %b before the vertical interval", st_field(poll_status[p])));
        if (frames_started > header[16] && poll_time[p] > h_time[header[16]]
            && st_field(poll_status[p]) !== {4{header[14][0]}})
          fail($sformatf("field %b after the vertical interval, %0d expected", st_field(poll_status[p]),
                         header[14][0]));
        if (poll_time[p] > h_time[10] && st_locked(poll_status[p]) !== 4'hf)
          fail($sformatf("channels %b unlocked in the vertical interval", ~st_locked(poll_status[p])));
      end
    end
    check_status_history();
    if (test_name == "window")
      check_event_count();
    repeats_seen = '0;
    skips_seen = '0;
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < event_kind[c].size(); i++) begin
        if (event_kind[c][i] == REPEAT) repeats_seen[c] = 1'b1;
        if (event_kind[c][i] == SKIP) skips_seen[c] = 1'b1;
      end
    for (int c = 0; c < 4; c++) begin
      if (header[25][c] && !repeats_seen[c])
        fail($sformatf("channel %0d never repeated a line", c));
      if (header[26][c] && !skips_seen[c])
        fail($sformatf("channel %0d never skipped a line", c));
      if (!header[25][c] && !events_allowed[c] && repeats_seen[c])
        fail($sformatf("channel %0d repeated a line", c));
      if (!header[26][c] && !events_allowed[c] && skips_seen[c])
        fail($sformatf("channel %0d skipped a line", c));
      if (lines_matched[c] < 4)
        fail($sformatf("channel %0d gave only %0d lines that match the model", c, lines_matched[c]));
      if (must_resume[c] && lines_after_mark[c] < 2)
        fail($sformatf("channel %0d did not come back: %0d lines since", c, lines_after_mark[c]));
      $display("channel %0d: %0d lines matched, %0d restarts", c, lines_matched[c], restarts[c]);
    end
    if (header[18] != 0 && yc_bars_checked == 0)
      fail("no line of colour bars was checked");
    if (latency_pairs == 0)
      fail("no Y/C pair seen");
  endtask

  logic finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (latency_pairs > 0) begin
      if (latency_min != latency_max)
        fail($sformatf("read-to-pin latency varies from %0d to %0d cycles", latency_min, latency_max));
      $display("FIGURE read_to_pin_cycles %0d", latency_max);
    end
    if (test_name == "workload") begin
      if (throughput_frames == 0)
        fail("no line with all four channels for the throughput");
      else
        $display("FIGURE yc_mpairs_per_s %0.3f", throughput_pairs / throughput_ns * 1000.0);
    end
    $display("%0d pairs in %0d frames, %0d errors", latency_pairs, frames_done, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    forever
      #1000.0;
  endtask

  task automatic watchdog(input realtime limit);
    #(limit);
    fail("watchdog: the run did not end");
    finish_run();
  endtask

  initial begin : main
    logic [39:0] status;
    $timeformat(-6, 3, " us", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_of(test_name)};
    if (case_of(test_name) == "") begin
      fail({"unknown test ", test_name});
      finish_run();
    end
    load_case();
    run_lines = lines_of(test_name) > 0 ? lines_of(test_name) : reference_lines;
    if ($value$plusargs("fault_macro=%d", fault_macro))
      failing_macros[fault_macro] = 1'b1;
    sync_lost_expected = header[17][3:0];
    sel_error_expected = header[27][0];
    core_read_start = cfg_read_start;
    core_vbi_lines = cfg_vbi_lines;
    core_chan_enable = cfg_chan_enable;
    $display("test %s on case %s, %0d reference lines, clk %0.3f ns", test_name, case_dir, run_lines, period_ns);
    fork
      watchdog((run_lines + 8) * 72000.0);
    join_none

    if ($test$plusargs("scan_first"))
      scan_test();

    // chip reset, then the ring's two idle edges and the configuration under a core domain reset
    #(203.0);
    rst_n = 1'b1;
    release_time = $realtime + 300.0;
    judged = 1'b1;
    #(100.0);
    repeat (2) ring_edge();
    cfg_core_reset = 1'b1;
    ring_access(status);
    cfg_core_reset = 1'b0;
    ring_access(status);
    ring_access(status);
    if (status !== '0)
      fail($sformatf("status %h after the chip reset, all clear expected", status));
    #(2000.0);

    // traffic
    stream_request = 1'b1;
    fork
      begin
        @(posedge clk);
        run_reference(run_lines);
      end
    join_none
    scenario();
    while (frames_done < run_lines)
      @(posedge clk);

    if (test_name == "input_errors")
      clear_and_events();
    final_checks();
    if (test_name == "ring")
      test_mode_ring();
    finish_run();
  end

endmodule
