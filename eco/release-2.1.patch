--- a/rtl/line_writer.sv
+++ b/rtl/line_writer.sv
@@ -2,6 +2,7 @@
   input  logic            clk,
   input  logic            write_clk,
   input  logic            rst_n,
+  input  logic            scan_en,
 
   input  logic            rs_valid,
   input  logic [1:0]      rs_chan,
@@ -70,33 +71,55 @@
   end
 
   // word assembly, on the macros' branch with the write request below
-  always_ff @(posedge write_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      writer_words <= {4{LAST_WORD + 8'd1}};
-      lane <= '0;
-      held <= '0;
-    end else if (accept) begin
-      if (rs_first) begin
-        writer_words[rs_chan] <= '0;
-        lane[rs_chan] <= 2'd1;
-        held[rs_chan][9:0] <= rs_data;
-      end else if (open) begin
-        case (this_lane)
+  // Each channel's assembly has its own clock gate, opened by a sample of that channel which starts a line
+  // or falls inside one. The gate is placed here because the unit is synthesized with its inputs timed to
+  // clk alone, and synthesis takes no input-driven enable of a write_clk register as a clock gate.
+  for (genvar c = 0; c < 4; c++) begin : g_assembly
+    logic        assembly_clk;
+    logic        step;
+    logic [7:0]  words;
+    logic [1:0]  slot;
+    logic [19:0] samples;
+
+    assign step = accept & (rs_chan == 2'(c)) & (rs_first | (words <= LAST_WORD));
+
+    tbc_clock_gate u_gate (
+      .clk         (write_clk),
+      .enable      (step),
+      .test_enable (scan_en),
+      .gclk        (assembly_clk)
+    );
+
+    always_ff @(posedge assembly_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        words <= LAST_WORD + 8'd1;
+        slot <= '0;
+        samples <= '0;
+      end else if (rs_first) begin
+        words <= '0;
+        slot <= 2'd1;
+        samples[9:0] <= rs_data;
+      end else begin
+        case (slot)
           2'd0: begin
-            lane[rs_chan] <= 2'd1;
-            held[rs_chan][9:0] <= rs_data;
+            slot <= 2'd1;
+            samples[9:0] <= rs_data;
           end
           2'd1: begin
-            lane[rs_chan] <= 2'd2;
-            held[rs_chan][19:10] <= rs_data;
+            slot <= 2'd2;
+            samples[19:10] <= rs_data;
           end
           default: begin
-            lane[rs_chan] <= 2'd0;
-            writer_words[rs_chan] <= this_word + 8'd1;
+            slot <= 2'd0;
+            words <= words + 8'd1;
           end
         endcase
       end
     end
+
+    assign writer_words[c] = words;
+    assign lane[c] = slot;
+    assign held[c] = samples;
   end
 
   // phase and V-switch of each stored line, by ring index; the burst loop
--- a/rtl/tbc_core.sv
+++ b/rtl/tbc_core.sv
@@ -203,6 +203,7 @@
     .clk             (clk_g0),
     .write_clk       (clk_g2),
     .rst_n           (core_rst_n),
+    .scan_en         (scan_en),
     .rs_valid        (rs_valid),
     .rs_chan         (rs_chan),
     .rs_first        (rs_first),
