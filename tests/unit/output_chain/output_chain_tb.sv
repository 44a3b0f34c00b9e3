`timescale 1ns / 1ps

module output_chain_tb;

  localparam int MAX_EVENTS = 1 << 17;
  localparam int MAX_OUTPUTS = 1 << 16;
  localparam int MAX_STATUS = 256;
  localparam int KIND_RS = 1;
  localparam int KIND_HSYNC = 2;
  localparam int KIND_VSYNC = 3;
  localparam int KIND_LOCKED = 4;
  localparam int KIND_ENABLE = 5;
  localparam int KIND_HEADER = 6;
  localparam int KIND_MEAN = 7;
  localparam int RESET_CYCLES = 8;
  localparam int LATENCY = 10;

  logic clk = 1'b0;
  logic rst_n;
  logic chip_rst_n;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #4.237 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  logic            rs_valid = 1'b0;
  logic [1:0]      rs_chan = '0;
  logic            rs_first = 1'b0;
  logic [9:0]      rs_data = '0;
  logic [3:0]      chan_locked = 4'hf;
  logic            ref_hsync = 1'b0;
  logic            ref_vsync = 1'b0;
  logic            bist_en = 1'b0;
  logic            cfg_std = 1'b1;
  logic [3:0]      cfg_chan_enable = 4'hf;
  logic [1:0]      cfg_comb_mode = '0;
  logic [7:0]      cfg_comb_thr = 8'd16;
  logic [7:0]      cfg_comb_gain = 8'd4;
  logic [11:0]     cfg_read_start = 12'd1100;
  logic [5:0]      cfg_vbi_lines = '0;
  logic            bist_cmd_valid = 1'b0;
  logic            bist_cmd_port = 1'b0;
  logic            bist_cmd_write = 1'b0;
  logic [8:0]      bist_cmd_addr = '0;
  logic [31:0]     bist_cmd_data = '0;
  logic [3:0][9:0] line_phase = '0;
  logic [3:0]      line_vswitch = '0;
  logic [3:0]      mean_set = 4'hf;

  // chain
  logic [11:0]     write_enable;
  logic [8:0]      write_address;
  logic [29:0]     write_data;
  logic [3:0][3:0] writer_line;
  logic [3:0][2:0] writer_ring;
  logic [3:0][7:0] writer_words;
  logic [3:0][2:0] writer_complete;
  logic [3:0][10:0] header_entry;
  logic [3:0][2:0] header_ring;
  logic [3:0][9:0] header_phase;
  logic [3:0]      header_vswitch;
  logic            read_header;
  logic            line_header;
  logic [11:0]     read_enable;
  logic [2:0][8:0] read_address;
  logic            read_valid;
  logic            read_output;
  logic [1:0]      read_channel;
  logic [1:0]      read_lane;
  logic [2:0][1:0] read_order;
  logic            line_valid;
  logic            line_output;
  logic [1:0]      line_channel;
  logic [2:0][9:0] line_samples;
  logic            comb_valid;
  logic [1:0]      comb_chan;
  logic [9:0]      comb_y;
  logic [9:0]      comb_c;
  logic [3:0]      chan_reading;
  logic [3:0]      ev_repeat;
  logic [3:0]      ev_skip;
  logic [11:0]     bist_macro_fail;
  logic            yc_clk;
  logic            yc_valid;
  logic [1:0]      yc_chan;
  logic [9:0]      yc_y;
  logic [9:0]      yc_c;

  line_writer u_writer (
    .clk             (clk),
    .write_clk       (clk),
    .rst_n           (rst_n),
    .rs_valid        (rs_valid),
    .rs_chan         (rs_chan),
    .rs_first        (rs_first),
    .rs_data         (rs_data),
    .chan_locked     (chan_locked),
    .bist_en         (bist_en),
    .line_phase      (line_phase),
    .line_vswitch    (line_vswitch),
    .mean_set        (mean_set),
    .header_ring     (header_ring),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .writer_line     (writer_line),
    .writer_ring     (writer_ring),
    .writer_words    (writer_words),
    .writer_complete (writer_complete),
    .header_entry    (header_entry)
  );

  read_timing u_read (
    .clk             (clk),
    .rst_n           (rst_n),
    .ref_hsync       (ref_hsync),
    .ref_vsync       (ref_vsync),
    .yc_clk          (yc_clk),
    .cfg_std         (cfg_std),
    .cfg_chan_enable (cfg_chan_enable),
    .cfg_read_start  (cfg_read_start),
    .cfg_vbi_lines   (cfg_vbi_lines),
    .chan_locked     (chan_locked),
    .bist_en         (bist_en),
    .writer_line     (writer_line),
    .writer_ring     (writer_ring),
    .writer_words    (writer_words),
    .writer_complete (writer_complete),
    .header_entry    (header_entry),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .read_output     (read_output),
    .read_header     (read_header),
    .read_channel    (read_channel),
    .read_lane       (read_lane),
    .read_order      (read_order),
    .header_ring     (header_ring),
    .header_phase    (header_phase),
    .header_vswitch  (header_vswitch),
    .chan_reading    (chan_reading),
    .ev_repeat       (ev_repeat),
    .ev_skip         (ev_skip)
  );

  line_memory u_memory (
    .clk             (clk),
    .rst_n           (rst_n),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .read_output     (read_output),
    .read_header     (read_header),
    .read_channel    (read_channel),
    .read_lane       (read_lane),
    .read_order      (read_order),
    .line_valid      (line_valid),
    .line_output     (line_output),
    .line_header     (line_header),
    .line_channel    (line_channel),
    .line_samples    (line_samples),
    .bist_en         (bist_en),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_port   (bist_cmd_port),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_macro_fail (bist_macro_fail)
  );

  comb u_comb (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_std        (cfg_std),
    .cfg_comb_mode  (cfg_comb_mode),
    .cfg_comb_thr   (cfg_comb_thr),
    .cfg_comb_gain  (cfg_comb_gain),
    .line_valid     (line_valid),
    .line_output    (line_output),
    .line_header    (line_header),
    .line_channel   (line_channel),
    .line_samples   (line_samples),
    .header_phase   (header_phase),
    .header_vswitch (header_vswitch),
    .comb_valid     (comb_valid),
    .comb_chan      (comb_chan),
    .comb_y         (comb_y),
    .comb_c         (comb_c)
  );

  yc_output u_output (
    .clk        (clk),
    .chip_rst_n (chip_rst_n),
    .rst_n      (rst_n),
    .comb_valid (comb_valid),
    .comb_chan  (comb_chan),
    .comb_y     (comb_y),
    .comb_c     (comb_c),
    .yc_clk     (yc_clk),
    .yc_valid   (yc_valid),
    .yc_chan    (yc_chan),
    .yc_y       (yc_y),
    .yc_c       (yc_c)
  );

  // case data
  string       folder;
  string       test;
  logic [31:0] settings [0:15];
  logic [47:0] events [0:MAX_EVENTS - 1];
  logic [47:0] expected [0:MAX_OUTPUTS - 1];
  logic [47:0] status [0:MAX_STATUS - 1];
  int          event_count;
  int          expected_count;
  int          status_count;
  int          end_cycle;
  int          reset_cycle = 0;
  int          yc_clk_edges = 0;
  int          event_index = 0;
  int          expected_index = 0;
  int          status_index = 0;
  bit          checking = 1'b0;

  function automatic int field_cycle(input logic [47:0] entry);
    return int'(entry[47:24]);
  endfunction

  // inputs of cycle t are driven before edge t
  always @(negedge clk) begin
    rs_valid = 1'b0;
    if (checking) begin
      while (event_index < event_count && field_cycle(events[event_index]) == cycle + 1) begin
        logic [47:0] entry;
        entry = events[event_index];
        case (int'(entry[23:20]))
          KIND_RS: begin
            rs_valid = 1'b1;
            rs_chan = entry[12:11];
            rs_first = entry[10];
            rs_data = entry[9:0];
          end
          KIND_HSYNC: ref_hsync = entry[0];
          KIND_VSYNC: ref_vsync = entry[0];
          KIND_LOCKED: chan_locked = entry[3:0];
          KIND_ENABLE: cfg_chan_enable = entry[3:0];
          KIND_HEADER: begin
            line_phase[entry[12:11]] = entry[9:0];
            line_vswitch[entry[12:11]] = entry[10];
          end
          KIND_MEAN: mean_set = entry[3:0];
          default: begin
            $error("unknown event kind %0d", entry[23:20]);
            errors++;
          end
        endcase
        event_index++;
      end
    end
  end

  // read-to-pin latency, from the read edge to the launch at the pad register
  int read_edges [4][$];
  int header_edges [4][$];
  int headers_seen = 0;
  int latency_max = 0;
  int outputs_seen = 0;

  always @(posedge clk) begin
    #1;
    if (read_output) begin
      if (read_enable != (12'b111 << (3 * read_channel))) begin
        $error("cycle %0d: read of channel %0d drives MEN %03h", cycle, read_channel, read_enable);
        errors++;
      end
      read_edges[read_channel].push_back(cycle + 1);
    end
    if (read_header) begin
      header_edges[read_channel].push_back(cycle + 1);
    end
  end

  // outputs change only on launch edges; every pair matches the schedule
  logic [22:0] previous_pins = '0;

  always @(posedge clk) begin
    logic        launch;
    logic [22:0] pins;
    #1;
    launch = yc_clk;
    pins = {yc_valid, yc_chan, yc_y, yc_c};
    if (checking && !launch && pins != previous_pins) begin
      $error("cycle %0d: outputs changed on an edge that is not a launch edge", cycle);
      errors++;
    end
    previous_pins = pins;
    if (checking && launch) begin
      if (yc_valid) begin
        logic [47:0] entry;
        int          latency;
        outputs_seen++;
        if (read_edges[yc_chan].size() == 0) begin
          $error("cycle %0d: output of channel %0d with no read", cycle, yc_chan);
          errors++;
        end else begin
          latency = cycle - read_edges[yc_chan].pop_front();
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (latency != LATENCY) begin
            $error("cycle %0d: read-to-pin latency %0d", cycle, latency);
            errors++;
          end
        end
        if (expected_index >= expected_count) begin
          if (reset_cycle == 0 || cycle < reset_cycle) begin
            $error("cycle %0d: output beyond the %0d expected", cycle, expected_count);
            errors++;
          end
        end else begin
          entry = expected[expected_index];
          if (field_cycle(entry) != cycle || entry[22] || entry[21:20] != yc_chan || entry[19:10] != yc_y
              || entry[9:0] != yc_c) begin
            if (errors < 20) begin
              $error("cycle %0d: got chan %0d Y %0d C %0d, expected cycle %0d chan %0d Y %0d C %0d",
                     cycle, yc_chan, yc_y, yc_c, field_cycle(entry), entry[21:20], entry[19:10],
                     entry[9:0]);
            end
            errors++;
          end
          expected_index++;
        end
      end else if (yc_y[9]) begin
        logic [47:0] entry;
        headers_seen++;
        if (header_edges[yc_chan].size() == 0) begin
          $error("cycle %0d: header of channel %0d with no header read", cycle, yc_chan);
          errors++;
        end else if (cycle - header_edges[yc_chan].pop_front() != LATENCY) begin
          $error("cycle %0d: header launched off the pairs' latency", cycle);
          errors++;
        end
        entry = (expected_index < expected_count) ? expected[expected_index] : '0;
        if (expected_index >= expected_count) begin
          if (reset_cycle == 0 || cycle < reset_cycle) begin
            $error("cycle %0d: header beyond the %0d expected outputs", cycle, expected_count);
            errors++;
          end
        end else begin
          if (field_cycle(entry) != cycle || !entry[22] || entry[21:20] != yc_chan || entry[19:10] != yc_y
              || entry[9:0] != yc_c) begin
            if (errors < 20) begin
              $error("cycle %0d: got header chan %0d Y %03h C %0d, expected cycle %0d chan %0d Y %03h C %0d",
                     cycle, yc_chan, yc_y, yc_c, field_cycle(entry), entry[21:20], entry[19:10], entry[9:0]);
            end
            errors++;
          end
          expected_index++;
        end
      end else begin
        if (yc_chan != 2'd0 || yc_y != 10'd0 || yc_c != 10'd0) begin
          $error("cycle %0d: outputs not zero outside a valid or header slot", cycle);
          errors++;
        end
        if (expected_index < expected_count && field_cycle(expected[expected_index]) <= cycle) begin
          if (errors < 20) begin
            $error("cycle %0d: missing output expected at cycle %0d", cycle,
                   field_cycle(expected[expected_index]));
          end
          errors++;
          expected_index++;
        end
      end
    end
  end

  always @(posedge yc_clk) begin
    yc_clk_edges++;
  end

  // repeat and skip events
  always @(posedge clk) begin
    #1;
    if (checking) begin
      for (int c = 0; c < 4; c++) begin
        if (ev_repeat[c] || ev_skip[c]) begin
          logic [47:0] entry;
          entry = (status_index < status_count) ? status[status_index] : '0;
          if (status_index >= status_count || field_cycle(entry) != cycle || int'(entry[15:8]) != c
              || int'(entry[23:16]) != (ev_repeat[c] ? 1 : 2)) begin
            $error("cycle %0d: unexpected %s on channel %0d", cycle, ev_repeat[c] ? "repeat" : "skip", c);
            errors++;
          end
          status_index++;
        end
      end
    end
  end

  // BIST through the stages: a March sequence, then an address pattern
  task automatic bist_command(input logic port, input logic write, input int address,
                              input logic [31:0] data);
    @(negedge clk);
    bist_cmd_valid = 1'b1;
    bist_cmd_port = port;
    bist_cmd_write = write;
    bist_cmd_addr = 9'(address);
    bist_cmd_data = data;
  endtask

  function automatic logic [31:0] address_pattern(input int address);
    logic [8:0] value;
    value = 9'(address);
    return {value[4:0], ~value, value, value};
  endfunction

  task automatic run_bist(input logic [11:0] wanted);
    for (int a = 0; a < 512; a++) bist_command(1'b0, 1'b1, a, '0);
    for (int a = 0; a < 512; a++) begin
      bist_command(1'b0, 1'b0, a, '0);
      bist_command(1'b0, 1'b1, a, '1);
    end
    for (int a = 511; a >= 0; a--) begin
      bist_command(1'b0, 1'b0, a, '1);
      bist_command(1'b0, 1'b1, a, '0);
    end
    for (int a = 0; a < 512; a++) bist_command(1'b0, 1'b0, a, '0);
    for (int a = 0; a < 512; a++) bist_command(1'b0, 1'b1, a, address_pattern(a));
    for (int a = 0; a < 512; a++) bist_command(1'b1, 1'b0, a, address_pattern(a));
    @(negedge clk);
    bist_cmd_valid = 1'b0;
    // the fail bits are final on the fourth edge after the last command
    repeat (3) @(posedge clk);
    #1;
    if (bist_macro_fail !== wanted) begin
      $error("BIST fail bits %03h, expected %03h", bist_macro_fail, wanted);
      errors++;
    end else begin
      $display("BIST fail bits %03h as expected", bist_macro_fail);
    end
  endtask

  // no functional access and no output while BIST_EN is high
  bit reset_done = 1'b0;

  always @(posedge clk) begin
    #1;
    if (reset_done && bist_en && rst_n && (write_enable != '0 || read_enable != '0 || yc_valid)) begin
      $error("cycle %0d: functional traffic in BIST", cycle);
      errors++;
    end
  end

  initial begin
    #20ms;
    $error("watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "chain";
    end

    // resets assert at time zero, before the first clock edge, except in a
    // start before reset has acted
    rst_n = test == "start";
    chip_rst_n = rst_n;

    if (test == "start") begin
      // the reset is still high and the macro pins ask for every forbidden
      // access at once, as a random start can; the wrapper must not report
      // them, and BIST must pass after the reset
      force u_memory.write_enable = '1;
      force u_memory.write_address = '0;
      force u_memory.read_enable = '1;
      force u_memory.read_address = '0;
      force u_memory.bist_a_enable = '1;
      force u_memory.bist_b_enable = '1;
      force u_memory.bist_address = '0;
      repeat (3) begin
        @(negedge clk);
        bist_en = ~bist_en;
      end
      rst_n = 1'b0;
      chip_rst_n = 1'b0;
      release u_memory.write_enable;
      release u_memory.write_address;
      release u_memory.read_enable;
      release u_memory.read_address;
      release u_memory.bist_a_enable;
      release u_memory.bist_b_enable;
      release u_memory.bist_address;
      repeat (RESET_CYCLES) @(posedge clk);
      #1;
      rst_n = 1'b1;
      chip_rst_n = 1'b1;
      reset_done = 1'b1;
      run_bist('0);
    end else if (test == "bist") begin
      logic [11:0] wanted;
      bist_en = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      #1;
      rst_n = 1'b1;
      chip_rst_n = 1'b1;
      reset_done = 1'b1;
      wanted = '0;
      if ($test$plusargs("fault")) begin
        // stuck bits on port A of macro 5 and port B of macro 10
        force u_memory.g_pair[2].g_macro[1].u_sram.a_dout[7] = 1'b0;
        force u_memory.g_pair[5].g_macro[0].u_sram.b_dout[31] = 1'b1;
        wanted = 12'h420;
      end
      // live input around the test
      fork
        begin
          for (int n = 0; n < 20000; n++) begin
            @(negedge clk);
            rs_valid = (n % 3) == 0;
            rs_chan = 2'(n / 3);
            rs_first = (n % 2000) < 12;
            rs_data = 10'(n);
            ref_hsync = (n % 7500) < 500;
          end
        end
        run_bist(wanted);
      join
    end else begin
      if (!$value$plusargs("data=%s", folder)) begin
        $fatal(1, "no +data folder");
      end
      $readmemh({folder, "/config.hex"}, settings);
      cfg_std = settings[0][0];
      cfg_chan_enable = settings[1][3:0];
      cfg_comb_mode = settings[2][1:0];
      cfg_comb_thr = settings[3][7:0];
      cfg_comb_gain = settings[4][7:0];
      cfg_read_start = settings[5][11:0];
      cfg_vbi_lines = settings[6][5:0];
      end_cycle = int'(settings[7]);
      event_count = int'(settings[8]);
      expected_count = int'(settings[9]);
      status_count = int'(settings[10]);
      $readmemh({folder, "/events.hex"}, events, 0, event_count - 1);
      if (expected_count > 0) begin
        $readmemh({folder, "/expected.hex"}, expected, 0, expected_count - 1);
      end
      if (status_count > 0) begin
        $readmemh({folder, "/status.hex"}, status, 0, status_count - 1);
      end
      // a core reset alone in mid-traffic: outputs are compared up to it, and
      // checked for latency, launch edges and zeros after it
      if ($value$plusargs("core_reset=%d", reset_cycle)) begin
        while (expected_count > 0 && field_cycle(expected[expected_count - 1]) >= reset_cycle) begin
          expected_count--;
        end
        while (status_count > 0 && field_cycle(status[status_count - 1]) >= reset_cycle) begin
          status_count--;
        end
      end
      checking = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk);
      #1;
      rst_n = 1'b1;
      chip_rst_n = 1'b1;
      reset_done = 1'b1;
      if (reset_cycle > 0) begin
        wait (cycle == reset_cycle - 1);
        @(negedge clk);
        rst_n = 1'b0;
        yc_clk_edges = 0;
        for (int c = 0; c < 4; c++) begin
          read_edges[c].delete();
          header_edges[c].delete();
        end
        repeat (37) @(negedge clk);
        rst_n = 1'b1;
        if (yc_clk_edges < 18 || yc_clk_edges > 19) begin
          $error("yc_clk made %0d rising edges in 37 cycles of core reset", yc_clk_edges);
          errors++;
        end
      end
      wait (cycle == end_cycle);
      #2;
      checking = 1'b0;
      if (expected_index != expected_count) begin
        $error("%0d of %0d expected outputs seen", expected_index, expected_count);
        errors++;
      end
      if (status_index != status_count) begin
        $error("%0d of %0d expected repeat and skip events seen", status_index, status_count);
        errors++;
      end
      $display("%0d outputs and %0d headers checked, %0d repeat and skip events", outputs_seen, headers_seen,
               status_index);
      $display("FIGURE read_to_pin_cycles %0d", latency_max);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
