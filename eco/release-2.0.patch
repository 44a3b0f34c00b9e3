--- a/design.json
+++ b/design.json
@@ -7,7 +7,7 @@
   "rtl/tbc_clock_mux.sv",
   "rtl/tbc_sync_bit.sv",
   "rtl/tbc_reset_sync.sv",
-  "rtl/tbc_sram_2p.sv",
+  "rtl/tbc_sram_1p.sv",
   "rtl/bist_stage.sv",
   "rtl/adc_capture.sv",
   "rtl/sync_separator.sv",
@@ -82,7 +82,7 @@
  "spec": "doc/spec.rst",
  "model": "model/tbc_model.py",
  "macros": [
-  "RM_IHPSG13_2P_512x32_c2_bm_bist"
+  "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
--- a/rtl/bist_stage.sv
+++ b/rtl/bist_stage.sv
@@ -1,53 +1,48 @@
 module bist_stage (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        bist_en,
 
   input  logic        cmd_valid,
-  input  logic        cmd_port,
   input  logic        cmd_write,
   input  logic [8:0]  cmd_address,
   input  logic [31:0] cmd_data,
 
-  output logic        bist_a_enable,
-  output logic        bist_b_enable,
+  output logic        bist_enable,
   output logic        bist_write,
   output logic        bist_read,
   output logic [8:0]  bist_address,
   output logic [31:0] bist_data,
 
-  input  logic [1:0][31:0] a_data,
-  input  logic [1:0][31:0] b_data,
+  input  logic [1:0][31:0] read_data,
   output logic [1:0]  fail
 );
 
   logic        valid;
-  logic        port;
   logic        check_1;
   logic        check_2;
-  logic        port_1;
-  logic        port_2;
   logic [31:0] expected_1;
   logic [31:0] expected_2;
 
+  // Every register loads only while bist_en is high, so that synthesis puts
+  // the stage behind clock gates that stay shut in functional mode.
+
   // command register, driving the pins of both macros
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       valid <= 1'b0;
-      port <= 1'b0;
       bist_write <= 1'b0;
       bist_address <= '0;
       bist_data <= '0;
-    end else begin
+    end else if (bist_en) begin
       valid <= cmd_valid;
-      port <= cmd_port;
       bist_write <= cmd_write;
       bist_address <= cmd_address;
       bist_data <= cmd_data;
     end
   end
 
-  assign bist_a_enable = valid & ~port;
-  assign bist_b_enable = valid & port;
+  assign bist_enable = valid;
   assign bist_read = ~bist_write;
 
   // expected data, aligned with the registered DOUT
@@ -55,15 +50,11 @@
     if (!rst_n) begin
       check_1 <= 1'b0;
       check_2 <= 1'b0;
-      port_1 <= 1'b0;
-      port_2 <= 1'b0;
       expected_1 <= '0;
       expected_2 <= '0;
-    end else begin
+    end else if (bist_en) begin
       check_1 <= valid & ~bist_write;
       check_2 <= check_1;
-      port_1 <= port;
-      port_2 <= port_1;
       expected_1 <= bist_data;
       expected_2 <= expected_1;
     end
@@ -73,11 +64,9 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fail <= '0;
-    end else begin
+    end else if (bist_en) begin
       for (int i = 0; i < 2; i++) begin
-        if (check_2 && (port_2 ? b_data[i] : a_data[i]) != expected_2) begin
-          fail[i] <= 1'b1;
-        end
+        fail[i] <= fail[i] | (check_2 & (read_data[i] != expected_2));
       end
     end
   end
--- a/rtl/line_memory.sv
+++ b/rtl/line_memory.sv
@@ -23,7 +23,6 @@
 
   input  logic             bist_en,
   input  logic             bist_cmd_valid,
-  input  logic             bist_cmd_port,
   input  logic             bist_cmd_write,
   input  logic [8:0]       bist_cmd_addr,
   input  logic [31:0]      bist_cmd_data,
@@ -31,55 +30,100 @@
 );
 
   logic [11:0][31:0] read_data;
-  logic [11:0][31:0] bist_a_data;
-  logic [5:0]        bist_a_enable;
-  logic [5:0]        bist_b_enable;
+  logic [11:0]       write_wait;
+  logic [11:0]       pending_write;
+  logic [3:0][8:0]   entry_address;
+  logic [3:0][29:0]  entry_data;
+  logic [5:0]        bist_enable;
   logic [5:0]        bist_write;
   logic [5:0]        bist_read;
   logic [5:0][8:0]   bist_address;
   logic [5:0][31:0]  bist_data;
 
+  // pending writes, one entry per channel
+  // A write that meets a read of its macro is held here for one edge. Reads
+  // fall on launch edges only and a channel writes at most every third edge,
+  // so the entry is always empty again before its channel's next write.
+  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
+    logic        pending_valid;
+    logic [1:0]  pending_macro;
+    logic [8:0]  pending_address;
+    logic [29:0] pending_data;
+    logic        held;
+    logic [1:0]  held_macro;
+
+    assign held = |write_wait[3 * channel + 2:3 * channel];
+    assign held_macro = write_wait[3 * channel + 2] ? 2'd2 : {1'b0, write_wait[3 * channel + 1]};
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pending_valid <= 1'b0;
+      end else begin
+        pending_valid <= held;
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        pending_macro <= '0;
+        pending_address <= '0;
+        pending_data <= '0;
+      end else if (held) begin
+        pending_macro <= held_macro;
+        pending_address <= write_address;
+        pending_data <= write_data;
+      end
+    end
+
+    for (genvar macro = 0; macro < 3; macro++) begin : g_drain
+      assign pending_write[3 * channel + macro] = pending_valid & (pending_macro == 2'(macro));
+    end
+
+    assign entry_address[channel] = pending_address;
+    assign entry_data[channel] = pending_data;
+  end
+
   // macro pairs, each sharing one BIST stage in its pin channel
   for (genvar pair = 0; pair < 6; pair++) begin : g_pair
     bist_stage u_bist (
-      .clk           (clk),
-      .rst_n         (rst_n),
-      .cmd_valid     (bist_cmd_valid),
-      .cmd_port      (bist_cmd_port),
-      .cmd_write     (bist_cmd_write),
-      .cmd_address   (bist_cmd_addr),
-      .cmd_data      (bist_cmd_data),
-      .bist_a_enable (bist_a_enable[pair]),
-      .bist_b_enable (bist_b_enable[pair]),
-      .bist_write    (bist_write[pair]),
-      .bist_read     (bist_read[pair]),
-      .bist_address  (bist_address[pair]),
-      .bist_data     (bist_data[pair]),
-      .a_data        (bist_a_data[2 * pair + 1:2 * pair]),
-      .b_data        (read_data[2 * pair + 1:2 * pair]),
-      .fail          (bist_macro_fail[2 * pair + 1:2 * pair])
+      .clk          (clk),
+      .rst_n        (rst_n),
+      .bist_en      (bist_en),
+      .cmd_valid    (bist_cmd_valid),
+      .cmd_write    (bist_cmd_write),
+      .cmd_address  (bist_cmd_addr),
+      .cmd_data     (bist_cmd_data),
+      .bist_enable  (bist_enable[pair]),
+      .bist_write   (bist_write[pair]),
+      .bist_read    (bist_read[pair]),
+      .bist_address (bist_address[pair]),
+      .bist_data    (bist_data[pair]),
+      .read_data    (read_data[2 * pair + 1:2 * pair]),
+      .fail         (bist_macro_fail[2 * pair + 1:2 * pair])
     );
 
     for (genvar side = 0; side < 2; side++) begin : g_macro
       localparam int INDEX = 2 * pair + side;
 
-      tbc_sram_2p u_sram (
-        .clk           (clk),
-        .rst_n         (rst_n),
-        .write_enable  (write_enable[INDEX]),
-        .write_address (write_address),
-        .write_data    ({2'b00, write_data}),
-        .read_enable   (read_enable[INDEX]),
-        .read_address  (read_address[INDEX % 3]),
-        .read_data     (read_data[INDEX]),
-        .bist_en       (bist_en),
-        .bist_a_enable (bist_a_enable[pair]),
-        .bist_b_enable (bist_b_enable[pair]),
-        .bist_write    (bist_write[pair]),
-        .bist_read     (bist_read[pair]),
-        .bist_address  (bist_address[pair]),
-        .bist_data     (bist_data[pair]),
-        .bist_a_data   (bist_a_data[INDEX])
+      tbc_sram_1p u_sram (
+        .clk             (clk),
+        .rst_n           (rst_n),
+        .read_enable     (read_enable[INDEX]),
+        .read_address    (read_address[INDEX % 3]),
+        .read_data       (read_data[INDEX]),
+        .pending_write   (pending_write[INDEX]),
+        .pending_address (entry_address[INDEX / 3]),
+        .pending_data    ({2'b00, entry_data[INDEX / 3]}),
+        .write_enable    (write_enable[INDEX]),
+        .write_address   (write_address),
+        .write_data      ({2'b00, write_data}),
+        .write_wait      (write_wait[INDEX]),
+        .bist_en         (bist_en),
+        .bist_enable     (bist_enable[pair]),
+        .bist_write      (bist_write[pair]),
+        .bist_read       (bist_read[pair]),
+        .bist_address    (bist_address[pair]),
+        .bist_data       (bist_data[pair])
       );
     end
   end
--- a/rtl/line_writer.sv
+++ b/rtl/line_writer.sv
@@ -58,18 +58,25 @@
 
   assign write_macro = 4'(rs_chan) * 4'd3 + 4'(macro);
 
-  // line and word counters
+  // line counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       writer_line <= '0;
       writer_ring <= '0;
+    end else if (accept && rs_first) begin
+      writer_line[rs_chan] <= writer_line[rs_chan] + 4'd1;
+      writer_ring[rs_chan] <= next_ring;
+    end
+  end
+
+  // word assembly, on the macros' branch with the write request below
+  always_ff @(posedge write_clk or negedge rst_n) begin
+    if (!rst_n) begin
       writer_words <= {4{LAST_WORD + 8'd1}};
       lane <= '0;
       held <= '0;
     end else if (accept) begin
       if (rs_first) begin
-        writer_line[rs_chan] <= writer_line[rs_chan] + 4'd1;
-        writer_ring[rs_chan] <= next_ring;
         writer_words[rs_chan] <= '0;
         lane[rs_chan] <= 2'd1;
         held[rs_chan][9:0] <= rs_data;
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -1,10 +1,10 @@
 module memory_bist (
   input  logic        clk,
+  input  logic        result_clk,
   input  logic        rst_n,
   input  logic        bist_mode,
   output logic        bist_en,
   output logic        bist_cmd_valid,
-  output logic        bist_cmd_port,
   output logic        bist_cmd_write,
   output logic [8:0]  bist_cmd_addr,
   output logic [31:0] bist_cmd_data,
@@ -14,7 +14,7 @@
 );
 
   // elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0;
-  // address pattern written on port A; read back on port B
+  // address pattern written and read back, every element on the one port
   localparam logic [3:0] LAST_ELEMENT = 4'd7;
   localparam logic [3:0] DRAIN = 4'd8;
   localparam logic [3:0] FINISHED = 4'd9;
@@ -83,14 +83,12 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_cmd_valid <= 1'b0;
-      bist_cmd_port <= 1'b0;
       bist_cmd_write <= 1'b0;
       bist_cmd_addr <= '0;
       bist_cmd_data <= '0;
     end else begin
       bist_cmd_valid <= running;
       if (running) begin
-        bist_cmd_port <= element == LAST_ELEMENT;
         bist_cmd_write <= ~read_op;
         bist_cmd_addr <= address;
         if (element >= 4'd6) begin
@@ -103,7 +101,9 @@
   end
 
   // results, taken once the stages' fail bits are final
-  always_ff @(posedge clk or negedge rst_n) begin
+  // They run on the group clock of the status pins' scan group, where the shift constraints time
+  // bist_done and bist_fail, while the sequencer stays with the macros' group.
+  always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_done <= 1'b0;
       bist_fail <= 1'b0;
--- a/rtl/tbc_core.sv
+++ b/rtl/tbc_core.sv
@@ -128,7 +128,6 @@
   // memory BIST
   logic        bist_en;
   logic        bist_cmd_valid;
-  logic        bist_cmd_port;
   logic        bist_cmd_write;
   logic [8:0]  bist_cmd_addr;
   logic [31:0] bist_cmd_data;
@@ -290,13 +289,16 @@
     .loop_restart   (loop_restart)
   );
 
+  // The BIST sequencer runs on the macros' branch of the clk tree, as its
+  // stages do, so that scan puts it in the macros' group. Its result
+  // registers stay on the status pins' branch.
   memory_bist u_memory_bist (
-    .clk             (clk_g3),
+    .clk             (clk_g2),
+    .result_clk      (clk_g3),
     .rst_n           (core_rst_n),
     .bist_mode       (bist_mode),
     .bist_en         (bist_en),
     .bist_cmd_valid  (bist_cmd_valid),
-    .bist_cmd_port   (bist_cmd_port),
     .bist_cmd_write  (bist_cmd_write),
     .bist_cmd_addr   (bist_cmd_addr),
     .bist_cmd_data   (bist_cmd_data),
@@ -327,7 +329,6 @@
     .line_samples    (line_samples),
     .bist_en         (bist_en),
     .bist_cmd_valid  (bist_cmd_valid),
-    .bist_cmd_port   (bist_cmd_port),
     .bist_cmd_write  (bist_cmd_write),
     .bist_cmd_addr   (bist_cmd_addr),
     .bist_cmd_data   (bist_cmd_data),
--- a/rtl/tbc_sram_1p.sv
+++ b/rtl/tbc_sram_1p.sv
@@ -0,0 +1,113 @@
+module tbc_sram_1p (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  input  logic        read_enable,
+  input  logic [8:0]  read_address,
+  output logic [31:0] read_data,
+
+  input  logic        pending_write,
+  input  logic [8:0]  pending_address,
+  input  logic [31:0] pending_data,
+
+  input  logic        write_enable,
+  input  logic [8:0]  write_address,
+  input  logic [31:0] write_data,
+  output logic        write_wait,
+
+  input  logic        bist_en,
+  input  logic        bist_enable,
+  input  logic        bist_write,
+  input  logic        bist_read,
+  input  logic [8:0]  bist_address,
+  input  logic [31:0] bist_data
+);
+
+  logic        port_enable;
+  logic        port_write;
+  logic [8:0]  port_address;
+  logic [31:0] port_data;
+  logic [31:0] a_dout;
+
+  // one access an edge: the read, else the waiting write, else a new write
+  assign port_enable = read_enable | pending_write | write_enable;
+  assign port_write = ~read_enable & (pending_write | write_enable);
+  assign port_address = read_enable ? read_address : (pending_write ? pending_address : write_address);
+  assign port_data = pending_write ? pending_data : write_data;
+  assign write_wait = write_enable & (read_enable | pending_write);
+
+  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
+    .A_CLK       (clk),
+    .A_MEN       (port_enable),
+    .A_WEN       (port_write),
+    .A_REN       (read_enable),
+    .A_ADDR      (port_address),
+    .A_DIN       (port_data),
+    .A_DLY       (1'b1),
+    .A_DOUT      (a_dout),
+    .A_BM        ({32{1'b1}}),
+    .A_BIST_CLK  (clk),
+    .A_BIST_EN   (bist_en),
+    .A_BIST_MEN  (bist_enable),
+    .A_BIST_WEN  (bist_write),
+    .A_BIST_REN  (bist_read),
+    .A_BIST_ADDR (bist_address),
+    .A_BIST_DIN  (bist_data),
+    .A_BIST_BM   ({32{1'b1}})
+  );
+
+  // clock to DOUT takes up to 6.5 ns of the period at the slow corner, so
+  // DOUT goes straight into a register placed beside the pins
+  always_ff @(posedge clk) begin
+    read_data <= a_dout;
+  end
+
+  // macro access rules, checked once a reset has been seen. Before that the
+  // pins and the reset itself may hold any value in simulation. The flag is a
+  // two-state variable, so it starts at 0 even from a random start, and it
+  // feeds nothing but the assertions.
+  bit reset_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+    end else begin
+      reset_seen <= reset_seen;
+    end
+  end
+
+  logic access;
+
+  assign access = port_enable | bist_enable;
+
+  one_request : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      port_enable |-> !bist_enable)
+    else $error("port A got a functional and a BIST request in one cycle");
+  functional_in_bist : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      bist_en |-> !port_enable)
+    else $error("functional access while BIST_EN is high");
+  bist_in_functional : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      !bist_en |-> !bist_enable)
+    else $error("BIST access while BIST_EN is low");
+  bist_write_through : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      bist_enable |-> !(bist_write && bist_read))
+    else $error("BIST write with the read enable high");
+  bist_en_quiet : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      bist_en != $past(bist_en) |-> !access && !$past(access))
+    else $error("access in the cycle before or at a BIST_EN change");
+  bist_en_settled : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      $past(bist_en) != $past(bist_en, 2) |-> !access)
+    else $error("access in the cycle after a BIST_EN change");
+
+  // deferral rules
+  no_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      read_enable && write_enable |-> read_address != write_address)
+    else $error("read and write of one address in one cycle");
+  pending_overrun : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      pending_write |-> !write_enable)
+    else $error("new write while a write of this macro waits");
+  pending_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
+      pending_write |-> !read_enable)
+    else $error("read while a write of this macro waits, so the waiting write is lost");
+
+endmodule
--- a/rtl/tbc_sram_2p.sv
+++ b/rtl/tbc_sram_2p.sv
@@ -1,120 +0,0 @@
-module tbc_sram_2p (
-  input  logic        clk,
-  input  logic        rst_n,
-
-  input  logic        write_enable,
-  input  logic [8:0]  write_address,
-  input  logic [31:0] write_data,
-
-  input  logic        read_enable,
-  input  logic [8:0]  read_address,
-  output logic [31:0] read_data,
-
-  input  logic        bist_en,
-  input  logic        bist_a_enable,
-  input  logic        bist_b_enable,
-  input  logic        bist_write,
-  input  logic        bist_read,
-  input  logic [8:0]  bist_address,
-  input  logic [31:0] bist_data,
-  output logic [31:0] bist_a_data
-);
-
-  logic [31:0] a_dout;
-  logic [31:0] b_dout;
-
-  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
-    .A_CLK       (clk),
-    .A_MEN       (write_enable),
-    .A_WEN       (write_enable),
-    .A_REN       (1'b0),
-    .A_ADDR      (write_address),
-    .A_DIN       (write_data),
-    .A_DLY       (1'b1),
-    .A_DOUT      (a_dout),
-    .A_BM        ({32{1'b1}}),
-    .A_BIST_CLK  (clk),
-    .A_BIST_EN   (bist_en),
-    .A_BIST_MEN  (bist_a_enable),
-    .A_BIST_WEN  (bist_write),
-    .A_BIST_REN  (bist_read),
-    .A_BIST_ADDR (bist_address),
-    .A_BIST_DIN  (bist_data),
-    .A_BIST_BM   ({32{1'b1}}),
-    .B_CLK       (clk),
-    .B_MEN       (read_enable),
-    .B_WEN       (1'b0),
-    .B_REN       (read_enable),
-    .B_ADDR      (read_address),
-    .B_DIN       (32'd0),
-    .B_DLY       (1'b1),
-    .B_DOUT      (b_dout),
-    .B_BM        ({32{1'b1}}),
-    .B_BIST_CLK  (clk),
-    .B_BIST_EN   (bist_en),
-    .B_BIST_MEN  (bist_b_enable),
-    .B_BIST_WEN  (bist_write),
-    .B_BIST_REN  (bist_read),
-    .B_BIST_ADDR (bist_address),
-    .B_BIST_DIN  (bist_data),
-    .B_BIST_BM   ({32{1'b1}})
-  );
-
-  // clock to DOUT takes 6.6 ns of the period at the slow corner, so both
-  // outputs go straight into a register placed beside the pins
-  always_ff @(posedge clk) begin
-    read_data <= b_dout;
-    bist_a_data <= a_dout;
-  end
-
-  // macro access rules, checked once a reset has been seen. Before that the
-  // pins and the reset itself may hold any value in simulation. The flag is a
-  // two-state variable, so it starts at 0 even from a random start, and it
-  // feeds nothing but the assertions.
-  bit reset_seen;
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      reset_seen <= 1'b1;
-    end else begin
-      reset_seen <= reset_seen;
-    end
-  end
-
-  logic a_access;
-  logic b_access;
-  logic a_write;
-  logic b_read;
-  logic [8:0] a_address;
-  logic [8:0] b_address;
-
-  assign a_access = write_enable | bist_a_enable;
-  assign b_access = read_enable | bist_b_enable;
-  assign a_write = bist_en ? bist_a_enable & bist_write : write_enable;
-  assign b_read = bist_en ? bist_b_enable & bist_read : read_enable;
-  assign a_address = bist_en ? bist_address : write_address;
-  assign b_address = bist_en ? bist_address : read_address;
-
-  one_request_a : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      write_enable |-> !bist_a_enable)
-    else $error("port A got a functional and a BIST request in one cycle");
-  one_request_b : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      read_enable |-> !bist_b_enable)
-    else $error("port B got a functional and a BIST request in one cycle");
-  functional_in_bist : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      bist_en |-> !(write_enable || read_enable))
-    else $error("functional access while BIST_EN is high");
-  bist_in_functional : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      !bist_en |-> !(bist_a_enable || bist_b_enable))
-    else $error("BIST access while BIST_EN is low");
-  bist_en_quiet : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      bist_en != $past(bist_en) |-> !(a_access || b_access) && !$past(a_access || b_access))
-    else $error("access in the cycle before or at a BIST_EN change");
-  bist_en_settled : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      $past(bist_en) != $past(bist_en, 2) |-> !(a_access || b_access))
-    else $error("access in the cycle after a BIST_EN change");
-  no_collision : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
-      a_write && b_read |-> a_address != b_address)
-    else $error("read and write of one address in one cycle");
-
-endmodule
