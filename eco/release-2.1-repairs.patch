--- a/model/input_chain.py
+++ b/model/input_chain.py
@@ -19,6 +19,7 @@
 COUNT_MAX = 4095
 RUN_BROAD = 256
 SLICE_RESET = 136
+CONFIRM_SAMPLES = 8
 BLANK_FIRST = 128
 BURST_FIRST = 160
 BURST_LENGTH = 34
@@ -188,6 +189,12 @@
     vertical_current = False
     vertical_previous = False
     field_bit = 0
+    pending = False
+    pending_index = 0
+    pending_count = 0
+    pending_f6 = 0
+    pending_tip = 0
+    pending_samples = 0
 
     # line timing
     period_filtered = 0
@@ -219,14 +226,34 @@
     for index, x in enumerate(samples):
         raw = min(count + 1, COUNT_MAX)
         below = x < slice_level
-        crossing = below and previous >= slice_level
+        crossing = below and previous >= slice_level and not pending
+        dropped = False
+        confirmed = False
+        if crossing:
+            pending = True
+            pending_index = index
+            pending_count = raw
+            pending_f6 = min(63, (64 * (previous - slice_level)) // (previous - x))
+            pending_tip = x
+            pending_samples = 1
+        elif pending and below:
+            pending_tip = min(pending_tip, x)
+            pending_samples += 1
+        elif pending:
+            pending = False
+            dropped = True
+        if pending and pending_samples == CONFIRM_SAMPLES:
+            pending = False
+            confirmed = True
+        previous = x
+
+        # a confirmed crossing is judged by its own sample i0
         accept = False
-        if crossing and raw >= s.candidate_count:
-            f6 = min(63, (64 * (previous - slice_level)) // (previous - x))
-            period = 64 * raw + f6 - f6_previous
+        if confirmed and pending_count >= s.candidate_count:
+            f6 = pending_f6
+            period = 64 * pending_count + f6 - f6_previous
             in_range = abs(period - s.period) <= s.tolerance
             accept = in_range or not locked
-        previous = x
 
         if accept:
             good = in_range and not split
@@ -240,7 +267,7 @@
                 record.tip = tip
             if locked and blank - tip >= 64:
                 slice_level = (tip + blank) >> 1
-            record = LineRecord(i0=index, f6=f6, period=period, locked=locked, lock=lock)
+            record = LineRecord(i0=pending_index, f6=f6, period=period, locked=locked, lock=lock)
             record.slice = slice_level
             vertical_previous = vertical_current
             vertical_current = False
@@ -277,14 +304,17 @@
             record.acc = acc
 
             # resampler: the line in progress runs on, counted from this edge
-            position -= raw << 16
-            count = 0
+            position -= pending_count << 16
+            count = index - pending_index
             f6_previous = f6
-            tip = x
+            tip = pending_tip
         else:
             count = raw
-            tip = min(tip, x)
-            if crossing and s.split_count <= count < s.candidate_count:
+            if dropped or confirmed:
+                tip = min(tip, pending_tip, x)
+            elif not pending:
+                tip = min(tip, x)
+            if confirmed and s.split_count <= pending_count < s.candidate_count:
                 split = True
             if locked and count > s.lost_count:
                 locked = False
@@ -304,7 +334,7 @@
         # broad pulses
         if below and run_length == RUN_BROAD - 1:
             if not vertical_current and not vertical_previous:
-                field_bit = 1 if count >= s.samples // 2 + RUN_BROAD - 1 else 0
+                field_bit = 1 if count >= s.samples // 4 + RUN_BROAD - 1 else 0
                 result.events.append((index, "field", field_bit))
             vertical_current = True
             if record is not None:
--- a/rtl/read_timing.sv
+++ b/rtl/read_timing.sv
@@ -107,7 +107,8 @@
   logic        take;
 
   assign start_delay = (cfg_read_start == 12'd0) ? 12'd1 : cfg_read_start;
-  assign take = pending & (line_clock == start_delay);
+  // a read_start lowered past the line clock takes effect at once
+  assign take = pending & (line_clock >= start_delay);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -86,7 +86,8 @@
   // output positions
   // A line runs on past the next accepted edge, where its position moves back by the length of the line
   // that the edge ends. The integer part is taken modulo 2048, so a position just behind the edge wraps
-  // and its due count still matches.
+  // and its due count still matches. The edge comes with the count that its sample has in the new line,
+  // so that sample is due at the old line's length plus that count.
   logic [3:0][26:0] position;
   logic [3:0][9:0]  made;
   logic [3:0]       active;
@@ -100,7 +101,7 @@
   assign current = position[in_chan];
   assign due = current[26:16] + 11'(TAPS / 2);
   assign moved = in_edge ? in_length : 11'd0;
-  assign due_now = in_edge ? (due == in_length) : (in_count == {1'b0, due});
+  assign due_now = in_edge ? (due - in_length == in_count[10:0]) : (in_count == {1'b0, due});
   assign fire = in_valid & active[in_chan] & due_now;
   assign ended = in_valid & ~in_locked;
 
--- a/rtl/sync_separator.sv
+++ b/rtl/sync_separator.sv
@@ -28,6 +28,7 @@
   localparam logic [11:0] COUNT_MAX = 12'd4095;
   localparam logic [9:0] SLICE_RESET = 10'd136;
   localparam logic [8:0] RUN_BROAD = 9'd256;
+  localparam logic [2:0] CONFIRM_LAST = 3'd7;
 
   // standard constants
   logic [11:0] candidate_count;
@@ -40,7 +41,7 @@
   assign candidate_count = cfg_std ? 12'd1296 : 12'd1287;
   assign split_count = cfg_std ? 12'd432 : 12'd429;
   assign lost_count = cfg_std ? 12'd2160 : 12'd2145;
-  assign field_count = cfg_std ? 12'd1119 : 12'd1113;
+  assign field_count = cfg_std ? 12'd687 : 12'd684;
   assign period_min = cfg_std ? 18'd103680 : 18'd102960;
   assign period_max = cfg_std ? 18'd117504 : 18'd116688;
 
@@ -60,6 +61,15 @@
   logic [3:0]       vertical_previous;
   logic [3:0]       field;
 
+  // crossing held until its eighth sample below the slice
+  logic [3:0]       pending;
+  logic [3:0][2:0]  pending_samples;
+  logic [3:0][11:0] pending_count;
+  logic [3:0][5:0]  pending_f6;
+  logic [3:0][9:0]  pending_tip;
+  logic [3:0]       pending_candidate;
+  logic [3:0]       pending_split;
+
   // stage 0: input register
   logic       in_valid;
   logic [1:0] in_chan;
@@ -95,6 +105,7 @@
   logic [9:0]  s1_data;
   logic [11:0] s1_raw;
   logic        s1_below;
+  logic        s1_crossing;
   logic        s1_candidate;
   logic        s1_split;
   logic [9:0]  s1_remainder;
@@ -108,6 +119,7 @@
       s1_data <= '0;
       s1_raw <= '0;
       s1_below <= 1'b0;
+      s1_crossing <= 1'b0;
       s1_candidate <= 1'b0;
       s1_split <= 1'b0;
       s1_remainder <= '0;
@@ -121,6 +133,7 @@
       s1_data <= in_data;
       s1_raw <= raw;
       s1_below <= below;
+      s1_crossing <= crossing;
       s1_candidate <= crossing & (raw >= candidate_count);
       s1_split <= crossing & (raw >= split_count) & (raw < candidate_count);
       s1_remainder <= last - level;
@@ -157,6 +170,7 @@
   logic [9:0]  s2_data;
   logic [11:0] s2_raw;
   logic        s2_below;
+  logic        s2_crossing;
   logic        s2_candidate;
   logic        s2_split;
   logic [9:0]  s2_remainder;
@@ -170,6 +184,7 @@
       s2_data <= '0;
       s2_raw <= '0;
       s2_below <= 1'b0;
+      s2_crossing <= 1'b0;
       s2_candidate <= 1'b0;
       s2_split <= 1'b0;
       s2_remainder <= '0;
@@ -181,6 +196,7 @@
       s2_data <= s1_data;
       s2_raw <= s1_raw;
       s2_below <= s1_below;
+      s2_crossing <= s1_crossing;
       s2_candidate <= s1_candidate;
       s2_split <= s1_split;
       s2_remainder <= high_step[12:3];
@@ -196,6 +212,7 @@
   logic [9:0]  s3_data;
   logic [11:0] s3_raw;
   logic        s3_below;
+  logic        s3_crossing;
   logic        s3_candidate;
   logic        s3_split;
   logic [5:0]  s3_f6;
@@ -207,6 +224,7 @@
       s3_data <= '0;
       s3_raw <= '0;
       s3_below <= 1'b0;
+      s3_crossing <= 1'b0;
       s3_candidate <= 1'b0;
       s3_split <= 1'b0;
       s3_f6 <= '0;
@@ -216,6 +234,7 @@
       s3_data <= s2_data;
       s3_raw <= s2_raw;
       s3_below <= s2_below;
+      s3_crossing <= s2_crossing;
       s3_candidate <= s2_candidate;
       s3_split <= s2_split;
       s3_f6 <= {s2_quotient, low_quotient};
@@ -240,16 +259,39 @@
   logic [8:0]  run_level;
   logic        broad;
   logic        interval_start;
+  logic        waiting;
+  logic        start;
+  logic        confirm;
+  logic        drop;
+  logic [9:0]  pending_low;
+  logic [11:0] edge_count;
+  logic [5:0]  edge_f6;
+  logic [9:0]  tip_input;
+  logic        tip_open;
+
+  // A chroma trough dips below the slice for a sample or two, so a crossing counts only once i0 and the
+  // seven samples after it are all below. It is judged on the eighth, with the count and f6 of i0.
+  assign waiting = pending[s3_chan];
+  assign start = s3_crossing & ~waiting;
+  assign pending_low = (s3_data < pending_tip[s3_chan]) ? s3_data : pending_tip[s3_chan];
+  assign confirm = s3_valid & waiting & s3_below & (pending_samples[s3_chan] == CONFIRM_LAST);
+  assign drop = s3_valid & waiting & ~s3_below;
+  assign edge_count = pending_count[s3_chan];
+  assign edge_f6 = pending_f6[s3_chan];
 
-  assign period = {s3_raw, s3_f6} - {12'd0, f6_previous[s3_chan]};
+  assign period = {edge_count, edge_f6} - {12'd0, f6_previous[s3_chan]};
   assign in_range = (period >= period_min) & (period <= period_max);
   assign was_locked = locked[s3_chan];
-  assign accept = s3_valid & s3_candidate & (in_range | ~was_locked);
+  assign accept = confirm & pending_candidate[s3_chan] & (in_range | ~was_locked);
   assign good = in_range & ~split[s3_chan];
   assign lock_now = accept & ~was_locked & good & previous_good[s3_chan];
   assign unlock = s3_valid & ~accept & was_locked & (s3_raw > lost_count);
   assign locked_after = (was_locked | lock_now) & ~unlock;
-  assign count_after = accept ? 12'd0 : s3_raw;
+  assign count_after = accept ? {9'd0, CONFIRM_LAST} : s3_raw;
+
+  // samples of a pending crossing join the line's tip only once it is dropped or rejected
+  assign tip_input = waiting ? pending_low : s3_data;
+  assign tip_open = waiting ? (drop | confirm) : ~start;
 
   assign tip_level = tip[s3_chan];
   assign blank_level = blank[s3_chan];
@@ -276,26 +318,49 @@
       vertical_current <= '0;
       vertical_previous <= '0;
       field <= '0;
+      pending <= '0;
+      pending_samples <= '0;
+      pending_count <= '0;
+      pending_f6 <= '0;
+      pending_tip <= '0;
+      pending_candidate <= '0;
+      pending_split <= '0;
     end else if (s3_valid) begin
       count[s3_chan] <= count_after;
       locked[s3_chan] <= locked_after;
 
+      // pending crossing
+      if (start) begin
+        pending[s3_chan] <= 1'b1;
+        pending_samples[s3_chan] <= 3'd1;
+        pending_count[s3_chan] <= s3_raw;
+        pending_f6[s3_chan] <= s3_f6;
+        pending_tip[s3_chan] <= s3_data;
+        pending_candidate[s3_chan] <= s3_candidate;
+        pending_split[s3_chan] <= s3_split;
+      end else if (drop | confirm) begin
+        pending[s3_chan] <= 1'b0;
+      end else if (waiting) begin
+        pending_samples[s3_chan] <= pending_samples[s3_chan] + 3'd1;
+        pending_tip[s3_chan] <= pending_low;
+      end
+
       // edge and slice
       if (accept) begin
-        f6_previous[s3_chan] <= s3_f6;
+        f6_previous[s3_chan] <= edge_f6;
         previous_good[s3_chan] <= good;
         split[s3_chan] <= 1'b0;
-        tip[s3_chan] <= s3_data;
+        tip[s3_chan] <= pending_low;
         vertical_previous[s3_chan] <= vertical_current[s3_chan];
         vertical_current[s3_chan] <= 1'b0;
         if (locked_after & levels_apart) begin
           slice[s3_chan] <= 10'(level_sum >> 1);
         end
       end else begin
-        if (s3_data < tip_level) begin
-          tip[s3_chan] <= s3_data;
+        if (tip_open & (tip_input < tip_level)) begin
+          tip[s3_chan] <= tip_input;
         end
-        if (s3_split) begin
+        if (confirm & pending_split[s3_chan]) begin
           split[s3_chan] <= 1'b1;
         end
         if (unlock) begin
@@ -347,11 +412,11 @@
       sep_chan <= s3_chan;
       sep_data <= s3_data;
       sep_count <= count_after;
-      sep_length <= s3_raw[10:0];
+      sep_length <= accept ? edge_count[10:0] : s3_raw[10:0];
       sep_locked <= s3_valid & locked_after;
       sep_edge <= accept & locked_after;
       sep_lock <= lock_now;
-      sep_f6 <= s3_f6;
+      sep_f6 <= accept ? edge_f6 : s3_f6;
       sep_period <= period[16:0];
       sep_blank <= blank_level;
       sep_hold <= vertical_current[s3_chan];
