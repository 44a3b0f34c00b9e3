module tbc_core (
  input  logic        clk,
  input  logic        adc_clk,
  input  logic        ring_clk,
  input  logic        test_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        adc_sel,
  input  logic [9:0]  adc_a_data,
  input  logic [9:0]  adc_b_data,
  input  logic        ref_hsync,
  input  logic        ref_vsync,
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,
  output logic        yc_clk,
  output logic        yc_valid,
  output logic [1:0]  yc_chan,
  output logic [9:0]  yc_y,
  output logic [9:0]  yc_c,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clock branches and resets
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic adc_clk_g0;
  logic ring_clk_g3;
  logic capture_rst_n;
  logic fifo_write_rst_n;
  logic input_rst_n;
  logic chip_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic capture_reset;
  logic core_reset;
  logic input_reset;

  // configuration
  logic        cfg_std;
  logic [3:0]  cfg_chan_enable;
  logic [1:0]  cfg_burst_gain;
  logic [1:0]  cfg_comb_mode;
  logic [7:0]  cfg_comb_thr;
  logic [7:0]  cfg_comb_gain;
  logic [11:0] cfg_read_start;
  logic [5:0]  cfg_vbi_lines;

  // samples
  logic             smp_valid;
  logic [1:0]       smp_chan;
  logic [9:0]       smp_data;
  logic             ev_fifo_overflow;
  logic             ev_sel_error;

  // input chain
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
  logic [3:0]       mean_set;
  logic             rs_valid;
  logic [1:0]       rs_chan;
  logic             rs_first;
  logic [9:0]       rs_data;

  // status
  logic [3:0]       chan_locked;
  logic [3:0]       chan_field;
  logic [3:0]       ev_sync_lost;
  logic [3:0]       chan_reading;
  logic [3:0]       ev_repeat;
  logic [3:0]       ev_skip;

  // line memories
  logic [11:0]      write_enable;
  logic [8:0]       write_address;
  logic [29:0]      write_data;
  logic [3:0][3:0]  writer_line;
  logic [3:0][2:0]  writer_ring;
  logic [3:0][7:0]  writer_words;
  logic [3:0][2:0]  writer_complete;
  logic [3:0][10:0] header_entry;
  logic [3:0][2:0]  header_ring;
  logic [3:0][9:0]  header_phase;
  logic [3:0]       header_vswitch;
  logic [11:0]      read_enable;
  logic [2:0][8:0]  read_address;
  logic             read_valid;
  logic             read_output;
  logic             read_header;
  logic [1:0]       read_channel;
  logic [1:0]       read_lane;
  logic [2:0][1:0]  read_order;
  logic             line_valid;
  logic             line_output;
  logic             line_header;
  logic [1:0]       line_channel;
  logic [2:0][9:0]  line_samples;
  logic             comb_valid;
  logic [1:0]       comb_chan;
  logic [9:0]       comb_y;
  logic [9:0]       comb_c;

  // memory BIST
  logic        bist_en;
  logic        bist_cmd_valid;
  logic        bist_cmd_port;
  logic        bist_cmd_write;
  logic [8:0]  bist_cmd_addr;
  logic [31:0] bist_cmd_data;
  logic [11:0] bist_macro_fail;

  // scan chains are stitched after placement
  assign scan_out = '0;

  test_control u_test_control (
    .clk              (clk),
    .adc_clk          (adc_clk),
    .ring_clk         (ring_clk),
    .test_clk         (test_clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .capture_reset    (capture_reset),
    .core_reset       (core_reset),
    .input_reset      (input_reset),
    .clk_g0           (clk_g0),
    .clk_g1           (clk_g1),
    .clk_g2           (clk_g2),
    .clk_g3           (clk_g3),
    .adc_clk_g0       (adc_clk_g0),
    .ring_clk_g3      (ring_clk_g3),
    .capture_rst_n    (capture_rst_n),
    .fifo_write_rst_n (fifo_write_rst_n),
    .chip_rst_n       (chip_rst_n),
    .core_rst_n       (core_rst_n),
    .input_rst_n      (input_rst_n),
    .ring_rst_n       (ring_rst_n)
  );

  // west band
  adc_capture u_adc_capture (
    .adc_clk          (adc_clk_g0),
    .capture_rst_n    (capture_rst_n),
    .write_rst_n      (fifo_write_rst_n),
    .adc_sel          (adc_sel),
    .adc_a_data       (adc_a_data),
    .adc_b_data       (adc_b_data),
    .clk              (clk_g0),
    .read_rst_n       (input_rst_n),
    .smp_valid        (smp_valid),
    .smp_chan         (smp_chan),
    .smp_data         (smp_data),
    .ev_fifo_overflow (ev_fifo_overflow),
    .ev_sel_error     (ev_sel_error)
  );

  resampler u_resampler (
    .clk            (clk_g0),
    .rst_n          (input_rst_n),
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

  line_writer u_line_writer (
    .clk             (clk_g0),
    .write_clk       (clk_g2),
    .rst_n           (core_rst_n),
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

  // south band
  sync_separator u_sync_separator (
    .clk          (clk_g1),
    .rst_n        (input_rst_n),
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
    .clk         (clk_g1),
    .rst_n       (input_rst_n),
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
    .clk            (clk_g1),
    .rst_n          (input_rst_n),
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
    .line_vswitch   (line_vswitch),
    .mean_set       (mean_set)
  );

  memory_bist u_memory_bist (
    .clk             (clk_g3),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .bist_en         (bist_en),
    .bist_cmd_valid  (bist_cmd_valid),
    .bist_cmd_port   (bist_cmd_port),
    .bist_cmd_write  (bist_cmd_write),
    .bist_cmd_addr   (bist_cmd_addr),
    .bist_cmd_data   (bist_cmd_data),
    .bist_macro_fail (bist_macro_fail),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // pin channels
  line_memory u_line_memory (
    .clk             (clk_g2),
    .rst_n           (core_rst_n),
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

  // north and east bands
  register_ring u_register_ring (
    .ring_clk         (ring_clk_g3),
    .ring_rst_n       (ring_rst_n),
    .ring_din         (ring_din),
    .ring_load        (ring_load),
    .ring_dout        (ring_dout),
    .capture_reset    (capture_reset),
    .core_reset       (core_reset),
    .input_reset      (input_reset),
    .clk              (clk_g3),
    .chip_rst_n       (chip_rst_n),
    .rst_n            (core_rst_n),
    .cfg_std          (cfg_std),
    .cfg_chan_enable  (cfg_chan_enable),
    .cfg_burst_gain   (cfg_burst_gain),
    .cfg_comb_mode    (cfg_comb_mode),
    .cfg_comb_thr     (cfg_comb_thr),
    .cfg_comb_gain    (cfg_comb_gain),
    .cfg_read_start   (cfg_read_start),
    .cfg_vbi_lines    (cfg_vbi_lines),
    .chan_locked      (chan_locked),
    .chan_reading     (chan_reading),
    .chan_field       (chan_field),
    .ev_repeat        (ev_repeat),
    .ev_skip          (ev_skip),
    .ev_sync_lost     (ev_sync_lost),
    .ev_fifo_overflow (ev_fifo_overflow),
    .ev_sel_error     (ev_sel_error),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_macro_fail  (bist_macro_fail)
  );

  read_timing u_read_timing (
    .clk             (clk_g3),
    .rst_n           (core_rst_n),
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

  comb u_comb (
    .clk            (clk_g3),
    .rst_n          (core_rst_n),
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

  yc_output u_yc_output (
    .clk        (clk_g3),
    .chip_rst_n (chip_rst_n),
    .rst_n      (core_rst_n),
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

endmodule
