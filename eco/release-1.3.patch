Release 1.3 of the two-port design: release 1.2's RTL (the two-port copy of release 1.1's patch) with
the three repairs of the sync separator, the read timing and the resampler's edge rule, applied after
eco/release-1.1.patch. A sync crossing counts once its eighth sample is below the slice, so the chroma
troughs of saturated colour bars are no longer taken for sync; field takes N/4 as its threshold, so
decks up to the accepted period range give field 1 after field 2's vertical interval; and a read_start
lowered past the line clock is in force at once. The separator's stages 1 and 2 run on a result_clk
port fed by group 2's clock, so that the pending-crossing registers keep the chains within 10%. The
bench gains the repairs' tests, whose cases the repaired model makes in the copy. The repaired files
are the same in both designs, so the hunks below are those of release 2.1's repairs but for a comment
in tbc_core, where group 2's branch does not reach memory_bist, which shifts in group 3 here.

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
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -69,14 +69,31 @@
 BARS = [(0.75, 0.75, 0.75), (0.75, 0.75, 0.0), (0.0, 0.75, 0.75), (0.0, 0.75, 0.0),
         (0.75, 0.0, 0.75), (0.75, 0.0, 0.0), (0.0, 0.0, 0.75), (0.0, 0.0, 0.0)]
 
+# colour bars of ITU-R BT.471 at their standard saturation: 100/0/75/0 in 625 and 100/7.5/100/7.5 in 525,
+# on levels with 700 mV of luma to 300 mV of sync and 100 IRE to 40 IRE, tip at 40 and blanking at 240
+FULL_BARS = {
+    625: dict(colours=[(1.0, 1.0, 1.0)] + BARS[1:], setup=0.0, levels=(40, 240, 707)),
+    525: dict(colours=[(1.0, 1.0, 1.0), (1.0, 1.0, 0.0), (0.0, 1.0, 1.0), (0.0, 1.0, 0.0),
+                       (1.0, 0.0, 1.0), (1.0, 0.0, 0.0), (0.0, 0.0, 1.0), (0.0, 0.0, 0.0)],
+              setup=0.075, levels=(40, 240, 740)),
+}
+LUMA_TOLERANCE = 6
+LOCK_BY_LINE = 8
+
+# decks off speed with vertical intervals of alternate fields
+DECK_SPEEDS = (1.000, 1.002, 0.998, 1.0067)
+FIELD_INTERVALS = (10, 26, 42)
+FIELD_LINES = 57
+
 
 class Line:
-    def __init__(self, number, kind="normal", second=None, content="full", dip=False):
+    def __init__(self, number, kind="normal", second=None, content="full", dip=False, burst=True):
         self.number = number
         self.kind = kind
         self.second = second
         self.content = content
         self.dip = dip
+        self.burst = burst
 
 
 def ramp(u, start, stop):
@@ -90,15 +107,17 @@
     return 0.5 - 0.5 * np.cos(math.pi * x)
 
 
-def bar_colours():
+def bar_colours(colours=BARS, setup=0.0, saturation=BAR_SATURATION, span=WHITE - BLANK):
+    """Luma above blanking and the U and V amplitudes of each bar, in codes."""
     table = []
-    for r, g, b in BARS:
+    for r, g, b in colours:
         y = 0.299 * r + 0.587 * g + 0.114 * b
-        table.append((y, 0.492 * (b - y), 0.877 * (r - y)))
+        chroma = span * (1.0 - setup) * saturation
+        table.append((span * (setup + (1.0 - setup) * y), chroma * (0.492 * (b - y)), chroma * (0.877 * (r - y))))
     return table
 
 
-def ripple_limit(p):
+def ripple_limit(p, bars):
     """Largest Y ripple in a bar centre that the comb may leave, in codes.
 
     The resampler places samples on a grid of 1/32 input sample, so two comb
@@ -107,7 +126,7 @@
     Y keeps the low-pass filter's share. Rounding of the input, of the stored
     samples, of the comb's shift and of the blend adds 3 codes.
     """
-    amplitude = max(math.hypot(u, v) for _, u, v in bar_colours()) * (WHITE - BLANK) * BAR_SATURATION
+    amplitude = max(math.hypot(u, v) for _, u, v in bars)
     angle = 2 * math.pi * p["dtheta"] / 65536 / RESAMPLER_PHASES
     comb = amplitude * angle
     notch = 2 * amplitude * p["leak"]
@@ -117,8 +136,13 @@
 class Channel:
     """One deck: its line timing, line plan and picture content."""
 
-    def __init__(self, std, starts, lines, picture, seed):
+    def __init__(self, std, starts, lines, picture, seed, levels=(TIP, BLANK, WHITE), burst=BURST_AMPLITUDE,
+                 bars=None, tilt=0.0):
         self.std = std
+        self.tip, self.blank, self.white = levels
+        self.tilt = tilt
+        self.burst_amplitude = burst
+        self.bars = bar_colours() if bars is None else bars
         self.p = STANDARDS[std]
         self.starts = np.asarray(starts, dtype=float)
         self.lines = lines
@@ -153,29 +177,27 @@
     def active_picture(self, line, u):
         p = self.p
         k = (u - p["a0"] - 6.0) / 2.0
-        luma = np.full(u.shape, float(BLANK))
+        luma = np.full(u.shape, float(self.blank))
         chroma_u = np.zeros(u.shape)
         chroma_v = np.zeros(u.shape)
         if self.picture == "noise" or line.content == "noise":
             return self.noise_at(line.number, u), chroma_u, chroma_v
-        tag = BLANK + 44 + 7 * (line.number % 64)
         inside = smooth_step(k, 8.0) * (1.0 - smooth_step(k, 72.0))
-        luma += (tag - BLANK) * inside
+        luma += (44 + 7 * (line.number % 64)) * inside
         if line.content == "tag":
             return luma, chroma_u, chroma_v
         pulse = ((k >= -0.5) & (k < 0.5)) | ((k >= 718.5) & (k < 719.5))
-        luma[pulse] = WHITE
+        luma[pulse] = self.white
         if self.picture == "bars":
-            colours = bar_colours()
-            for index, (y, cu, cv) in enumerate(colours):
+            for index, (y, cu, cv) in enumerate(self.bars):
                 left = BAR_FIRST + BAR_WIDTH * index
                 weight = smooth_step(k, left, 2.0) * (1.0 - smooth_step(k, left + BAR_WIDTH, 2.0))
-                luma += (WHITE - BLANK) * y * weight
-                chroma_u += (WHITE - BLANK) * BAR_SATURATION * cu * weight
-                chroma_v += (WHITE - BLANK) * BAR_SATURATION * cv * weight
+                luma += y * weight
+                chroma_u += cu * weight
+                chroma_v += cv * weight
         elif self.picture == "ramp":
             ramp_part = (k >= 72) & (k < 392)
-            luma[ramp_part] = BLANK + (WHITE - BLANK) * (k[ramp_part] - 72) / 320.0
+            luma[ramp_part] = self.blank + (self.white - self.blank) * (k[ramp_part] - 72) / 320.0
             noise_part = (k >= 392) & (k < 712)
             luma[noise_part] = self.noise_at(line.number, u[noise_part])
             luma[(k >= 713.5) & (k < 716.5)] = 1023.0
@@ -184,7 +206,7 @@
     def waveform(self, line, u):
         p = self.p
         half = p["line"] / 2.0
-        value = np.full(u.shape, float(BLANK))
+        value = np.full(u.shape, float(self.blank))
         phase = self.phase0 + self.edit_shift(line.number) + line.number * p["step"] + u * p["cycles"] / p["line"]
         carrier = np.cos(2 * math.pi * phase)
         quadrature = np.sin(2 * math.pi * phase)
@@ -208,11 +230,11 @@
             luma, cu, cv = self.active_picture(line, u[region])
             value[region] = luma + cu * carrier[region] + cv * quadrature[region]
 
-        if line.kind == "normal":
+        if line.kind == "normal" and line.burst:
             start = p["burst_start"]
             stop = start + p["burst_cycles"] * p["line"] / p["cycles"]
             envelope = np.clip((u - start) / 2.0, 0.0, 1.0) * np.clip((stop - u) / 2.0, 0.0, 1.0)
-            value += BURST_AMPLITUDE * burst * envelope
+            value += self.burst_amplitude * burst * envelope
 
         widths = {"normal": p["sync"], "eq": p["eq"], "broad": p["broad"]}
         pulses = [(0.0, widths[line.kind])]
@@ -222,13 +244,14 @@
             pulses.append((DIP_AT, DIP_AT + 12.0))
         for start, stop in pulses:
             weight = ramp(u, start, stop)
-            value = value * (1.0 - weight) + TIP * weight
+            level = self.tip + self.tilt * np.clip((stop - u) / (stop - start), 0.0, 1.0)
+            value = value * (1.0 - weight) + level * weight
         return value
 
     def samples(self, count):
         p = self.p
         nominal = p["line"]
-        out = np.full(count, float(BLANK))
+        out = np.full(count, float(self.blank))
         for index, line in enumerate(self.lines):
             start = self.starts[index]
             period = self.starts[index + 1] - start
@@ -245,7 +268,7 @@
         return np.clip(np.rint(out), 0, 1023).astype(int)
 
 
-def vertical_interval(std, first, mid_line, trailing=True):
+def vertical_interval(std, first, mid_line, trailing=True, burst=True):
     """Lines of an equalising, broad and equalising sequence and three blank lines after it.
 
     Without the trailing equalising pulses, as some tape decks give it, the
@@ -256,7 +279,7 @@
     lines = []
     number = first
     if mid_line:
-        lines.append(Line(number, "normal", second=halves.pop(0)))
+        lines.append(Line(number, "normal", second=halves.pop(0), burst=burst))
         number += 1
     while halves:
         a = halves.pop(0)
@@ -270,7 +293,7 @@
 
 
 class Case:
-    def __init__(self, name, std, ref_lines, picture="noise", seed=1, config=None):
+    def __init__(self, name, std, ref_lines, picture="noise", seed=1, config=None, full_bars=False):
         self.name = name
         self.std = std
         self.p = STANDARDS[std]
@@ -283,6 +306,8 @@
         self.periods = [[float(self.p["line"])] * COLUMNS for _ in range(4)]
         self.first_edge = [PREAMBLE + 11.0 * c for c in range(4)]
         self.vi = None
+        self.intervals = []
+        self.interval_burst = True
         self.split_lines = set()
         self.tail_cycles = 4000
         self.dropout = None
@@ -306,14 +331,23 @@
         self.restart_expected = None
         self.first_comb = [0] * 4
         self.steady_start = False
-        self.ripple_limit = ripple_limit(self.p) if self.bars_check else 0
+        self.tilt = 0.0
+        self.levels = FULL_BARS[std]["levels"] if full_bars else (TIP, BLANK, WHITE)
+        tip, blank, white = self.levels
+        self.burst_amplitude = (blank - tip) // 2 if full_bars else BURST_AMPLITUDE
+        if full_bars:
+            self.bars = bar_colours(FULL_BARS[std]["colours"], FULL_BARS[std]["setup"], 1.0, white - blank)
+        else:
+            self.bars = bar_colours()
+        self.luma_check = full_bars
+        self.lock_by = LOCK_BY_LINE if full_bars else None
+        self.ripple_limit = ripple_limit(self.p, self.bars) if self.bars_check else 0
         self.chroma_min = BAR_CHROMA_MIN if self.bars_check else 0
 
     def channel_lines(self, channel):
         lines = [Line(n) for n in range(COLUMNS)]
-        if self.vi is not None:
-            first, mid_line, trailing = self.vi
-            for line in vertical_interval(self.std, first, mid_line, trailing):
+        for first, mid_line, trailing in ([self.vi] if self.vi is not None else []) + self.intervals:
+            for line in vertical_interval(self.std, first, mid_line, trailing, self.interval_burst):
                 lines[line.number] = line
         for n in self.split_lines:
             lines[n].dip = True
@@ -339,7 +373,8 @@
             if starts[-1] < count + 4000:
                 raise SystemExit(f"{self.name}: line plan of channel {c} ends before the stream")
             lines = self.channel_lines(c)
-            deck = Channel(self.std, starts, lines, self.picture, self.seed * 10 + c)
+            deck = Channel(self.std, starts, lines, self.picture, self.seed * 10 + c, levels=self.levels,
+                           burst=self.burst_amplitude, bars=self.bars, tilt=self.tilt)
             deck.tape_edit = self.edits[c]
             self.channels.append(deck)
             self.samples.append(deck.samples(count))
@@ -549,6 +584,42 @@
     return ripple, chroma
 
 
+def lock_line(case):
+    """First reference line that starts after line LOCK_BY_LINE of every deck, ffff for no check."""
+    if case.lock_by is None:
+        return 0xFFFF
+    latest = max(deck.starts[case.lock_by] for deck in case.channels) * SAMPLE_NS
+    return next(r for r, start in enumerate(reference_starts(case)) if start >= latest)
+
+
+def field_schedule(case):
+    """A reference line in the middle of each field, and the field that the interval before it sets.
+
+    An interval whose broad pulses start at a line start sets 0 and one whose
+    broad pulses start at the half line sets 1. The line lies at least a
+    line after the last pulse of the interval and a line before the next
+    interval on every deck.
+    """
+    checks = []
+    references = reference_starts(case)
+    line_ns = case.p["ref_period"] * CLK_NS
+    for k, (first, mid_line, trailing) in enumerate(case.intervals):
+        lines = vertical_interval(case.std, first, mid_line, trailing)
+        broad = next(line for line in lines if "broad" in (line.kind, line.second))
+        value = 0 if broad.kind == "broad" else 1
+        after = lines[-4].number + 1
+        low = max(deck.starts[after] for deck in case.channels) * SAMPLE_NS + line_ns
+        if k + 1 < len(case.intervals):
+            high = min(deck.starts[case.intervals[k + 1][0]] for deck in case.channels) * SAMPLE_NS - line_ns
+        else:
+            high = references[-1]
+        inside = [r for r, start in enumerate(references) if start >= low and start + line_ns <= high]
+        if not inside:
+            raise SystemExit(f"{case.name}: no reference line lies inside field {k}")
+        checks.append((inside[len(inside) // 2], value))
+    return checks
+
+
 def write_hex(path, values, digits, notes=None):
     with open(path, "w") as f:
         f.write(GENERATED + "\n")
@@ -627,6 +698,14 @@
     header.append((case.unbroken, "channels that read every frame from their first read on"))
     for c, first in enumerate(case.first_comb):
         header.append((first, f"channel {c}: first input line that may be a comb line of its first read"))
+    header.append((lock_line(case), "reference line from which every channel is locked, ffff for no check"))
+    header.append((LUMA_TOLERANCE if case.luma_check else 0, "largest error of a bar's mean luma, 0 for no check"))
+    for n, (y, _, _) in enumerate(case.bars):
+        header.append((round(case.levels[1] + y) if case.luma_check else 0, f"luma of bar {n}"))
+    checks = field_schedule(case)
+    header.append((len(checks), "field checks"))
+    for line, value in checks:
+        header.append(((line << 1) | value, "reference line of a field check and the field there"))
     write_hex(folder / "header.hex", [h[0] for h in header], 4, [h[1] for h in header])
     write_hex(folder / "adc.hex", words, 6)
     ref = [(1 << 16 if r in case.ref_vsync else 0) | period for r, period in enumerate(case.ref_periods)]
@@ -888,8 +967,87 @@
     return case
 
 
+def make_fullbars625():
+    case = Case("fullbars625", 625, 30, picture="bars", seed=11, full_bars=True)
+    for c in range(4):
+        case.variants[c] = [3, 4]
+    return case
+
+
+def make_fullbars525():
+    case = Case("fullbars525", 525, 30, picture="bars", seed=12, full_bars=True)
+    for c in range(4):
+        case.variants[c] = [3, 4]
+    return case
+
+
+def make_field625():
+    """Decks at four speeds, with vertical intervals of field 2, field 1 and field 2, 16 lines apart.
+
+    No line that carries an interval's pulses has a burst. Each deck's first
+    edge is the middle one of those that keep its lead in the window to the
+    end of the run, so that no channel repeats or skips.
+    """
+    case = Case("field625", 625, FIELD_LINES, picture="noise", seed=13)
+    case.intervals = [(first, k % 2 == 1, True) for k, first in enumerate(FIELD_INTERVALS)]
+    case.interval_burst = False
+    case.lock_by = LOCK_BY_LINE
+    for c, speed in enumerate(DECK_SPEEDS):
+        period = case.p["line"] / speed
+        found = []
+        for delay in np.arange(0.0, period, 24.0):
+            first_edge = PREAMBLE + 11.0 * c + delay
+            starts = first_edge + period * np.arange(COLUMNS + 1)
+            shifted = [[e[1] for e in simulate_window(case, starts, shift_ns=shift)]
+                       for shift in (-START_MARGIN_NS, 0.0, START_MARGIN_NS)]
+            if all(kinds == ["start"] for kinds in shifted) and first_start(case, starts) is not None:
+                found.append(first_edge)
+        if not found:
+            raise SystemExit(f"field625: no placement of channel {c} keeps its lead in the window")
+        case.first_edge[c] = found[len(found) // 2]
+        case.periods[c] = [period] * COLUMNS
+        case.variants[c] = [3, 4]
+    return case
+
+
+def make_readstart625():
+    """Steady decks read with read_start 2,939, for changes of read_start while a line start is pending.
+
+    The bench lowers read_start to 166, raises it to 3,376 and lowers it to
+    186. A line start that moves up to 3,210 cycles (27.2 us) earlier lowers
+    a lead by at most 123 words, and one that moves 437 cycles later raises
+    it by at most 17, so the decks are placed for a start lead of 250 to 400
+    words, which keeps every lead in the window.
+    """
+    case = Case("readstart625", 625, 22, picture="noise", seed=11, config=dict(read_start=2939))
+    for c in range(4):
+        case.first_edge[c] += 650.0
+        starts = case.first_edge[c] + case.p["line"] * np.arange(COLUMNS + 2)
+        events = simulate_window(case, starts)
+        if not events or events[0][1] != "start" or not 250 <= events[0][3] <= 400:
+            raise SystemExit(f"readstart625: channel {c} starts outside a lead of 250 to 400 words")
+        case.variants[c] = [3, 4]
+    return case
+
+
+def make_tilt625():
+    """Sync tips that tilt, as behind a coupling capacitor: each pulse starts 40 codes above the tip level
+    and falls to it at its end.
+
+    The smallest sample of a line then lies at the end of its own sync pulse,
+    well below the first samples of the next one, so the slice shows whether
+    the tip is taken over the whole line that an edge ends.
+    """
+    case = Case("tilt625", 625, 24, picture="noise", seed=14)
+    case.tilt = 40.0
+    for c in range(4):
+        case.variants[c] = [3, 4]
+    return case
+
+
 MAKERS = [make_noise625, make_window625, make_drift625, make_bars525, make_bars625, make_syncloss625,
-          make_selerror625, make_restart625, make_edit525]
+          make_selerror625, make_restart625, make_edit525, make_fullbars625, make_fullbars525, make_field625,
+          make_readstart625, make_tilt625]
 
 
 def main():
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
@@ -1,5 +1,6 @@
 module sync_separator (
   input  logic        clk,
+  input  logic        result_clk,
   input  logic        rst_n,
 
   input  logic        smp_valid,
@@ -28,6 +29,7 @@
   localparam logic [11:0] COUNT_MAX = 12'd4095;
   localparam logic [9:0] SLICE_RESET = 10'd136;
   localparam logic [8:0] RUN_BROAD = 9'd256;
+  localparam logic [2:0] CONFIRM_LAST = 3'd7;
 
   // standard constants
   logic [11:0] candidate_count;
@@ -40,7 +42,7 @@
   assign candidate_count = cfg_std ? 12'd1296 : 12'd1287;
   assign split_count = cfg_std ? 12'd432 : 12'd429;
   assign lost_count = cfg_std ? 12'd2160 : 12'd2145;
-  assign field_count = cfg_std ? 12'd1119 : 12'd1113;
+  assign field_count = cfg_std ? 12'd687 : 12'd684;
   assign period_min = cfg_std ? 18'd103680 : 18'd102960;
   assign period_max = cfg_std ? 18'd117504 : 18'd116688;
 
@@ -60,6 +62,15 @@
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
@@ -95,6 +106,7 @@
   logic [9:0]  s1_data;
   logic [11:0] s1_raw;
   logic        s1_below;
+  logic        s1_crossing;
   logic        s1_candidate;
   logic        s1_split;
   logic [9:0]  s1_remainder;
@@ -103,24 +115,34 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       previous <= '0;
+    end else if (in_valid) begin
+      previous[in_chan] <= in_data;
+    end
+  end
+
+  // Stages 1 and 2 run on result_clk, which tbc_core takes from another shift group's branch of the
+  // clk tree, so that the pending-crossing registers leave the scan chains within 10% of each other.
+  // Neither stage has an enable, and no enable of the clk registers comes from them, so every clock
+  // gate of the unit stands.
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
       s1_valid <= 1'b0;
       s1_chan <= '0;
       s1_data <= '0;
       s1_raw <= '0;
       s1_below <= 1'b0;
+      s1_crossing <= 1'b0;
       s1_candidate <= 1'b0;
       s1_split <= 1'b0;
       s1_remainder <= '0;
       s1_divisor <= '0;
     end else begin
-      if (in_valid) begin
-        previous[in_chan] <= in_data;
-      end
       s1_valid <= in_valid;
       s1_chan <= in_chan;
       s1_data <= in_data;
       s1_raw <= raw;
       s1_below <= below;
+      s1_crossing <= crossing;
       s1_candidate <= crossing & (raw >= candidate_count);
       s1_split <= crossing & (raw >= split_count) & (raw < candidate_count);
       s1_remainder <= last - level;
@@ -157,19 +179,21 @@
   logic [9:0]  s2_data;
   logic [11:0] s2_raw;
   logic        s2_below;
+  logic        s2_crossing;
   logic        s2_candidate;
   logic        s2_split;
   logic [9:0]  s2_remainder;
   logic [9:0]  s2_divisor;
   logic [2:0]  s2_quotient;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge result_clk or negedge rst_n) begin
     if (!rst_n) begin
       s2_valid <= 1'b0;
       s2_chan <= '0;
       s2_data <= '0;
       s2_raw <= '0;
       s2_below <= 1'b0;
+      s2_crossing <= 1'b0;
       s2_candidate <= 1'b0;
       s2_split <= 1'b0;
       s2_remainder <= '0;
@@ -181,6 +205,7 @@
       s2_data <= s1_data;
       s2_raw <= s1_raw;
       s2_below <= s1_below;
+      s2_crossing <= s1_crossing;
       s2_candidate <= s1_candidate;
       s2_split <= s1_split;
       s2_remainder <= high_step[12:3];
@@ -196,6 +221,7 @@
   logic [9:0]  s3_data;
   logic [11:0] s3_raw;
   logic        s3_below;
+  logic        s3_crossing;
   logic        s3_candidate;
   logic        s3_split;
   logic [5:0]  s3_f6;
@@ -207,6 +233,7 @@
       s3_data <= '0;
       s3_raw <= '0;
       s3_below <= 1'b0;
+      s3_crossing <= 1'b0;
       s3_candidate <= 1'b0;
       s3_split <= 1'b0;
       s3_f6 <= '0;
@@ -216,6 +243,7 @@
       s3_data <= s2_data;
       s3_raw <= s2_raw;
       s3_below <= s2_below;
+      s3_crossing <= s2_crossing;
       s3_candidate <= s2_candidate;
       s3_split <= s2_split;
       s3_f6 <= {s2_quotient, low_quotient};
@@ -240,16 +268,39 @@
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
@@ -276,26 +327,49 @@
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
@@ -347,11 +421,11 @@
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
--- a/rtl/tbc_core.sv
+++ b/rtl/tbc_core.sv
@@ -226,8 +226,11 @@
   );
 
   // south band
+  // The separator's stages 1 and 2 shift in group 2, so that group 1 keeps its chains within 10% of
+  // the others.
   sync_separator u_sync_separator (
     .clk          (clk_g1),
+    .result_clk   (clk_g2),
     .rst_n        (input_rst_n),
     .smp_valid    (smp_valid),
     .smp_chan     (smp_chan),
--- a/tb/tbc_tb.sv
+++ b/tb/tbc_tb.sv
@@ -124,6 +124,11 @@
       "input_errors": return "selerror625";
       "restart": return "restart625";
       "edit525": return "edit525";
+      "read_start_lower": return "readstart625";
+      "fullbars625": return "fullbars625";
+      "fullbars525": return "fullbars525";
+      "field625": return "field625";
+      "sync_tilt": return "tilt625";
       default: return "";
     endcase
   endfunction
@@ -448,6 +453,8 @@
     int ymin;
     int ymax;
     int cmax;
+    int ysum;
+    int samples;
     first = header[19];
     width = header[20];
     margin = header[22];
@@ -455,11 +462,15 @@
       ymin = 1023;
       ymax = 0;
       cmax = 0;
+      ysum = 0;
+      samples = 0;
       for (int k = first + bar * width + margin; k < first + (bar + 1) * width - margin; k++) begin
         int y;
         int c;
         y = rx[channel][k][19:10];
         c = rx[channel][k][9:0];
+        ysum += y;
+        samples++;
         if (y < ymin) ymin = y;
         if (y > ymax) ymax = y;
         if ((c > 512 ? c - 512 : 512 - c) > cmax) cmax = c > 512 ? c - 512 : 512 - c;
@@ -469,6 +480,10 @@
                        bar, ymax - ymin));
       if (bar >= 1 && bar <= 6 && cmax < header[24])
         fail($sformatf("frame %0d channel %0d: bar %0d has a chroma peak of only %0d", frame, channel, bar, cmax));
+      if (header[39] != 0 && (ysum > (int'(header[40 + bar]) + int'(header[39])) * samples
+                              || ysum < (int'(header[40 + bar]) - int'(header[39])) * samples))
+        fail($sformatf("frame %0d channel %0d: bar %0d has a mean luma of %0.1f, %0d expected", frame, channel, bar,
+                       real'(ysum) / samples, header[40 + bar]));
     end
     yc_bars_checked++;
   endtask
@@ -982,6 +997,182 @@
                      st_locked(status), st_reading(status)));
   endtask
 
+  // read_start written while a line start is pending
+  int pending_line = -1;
+  longint pending_load = 0;
+  int raised_line = -1;
+  int cut_frame = -1;
+  int lines_before_cut [4][$];
+
+  // the load lands a number of cycles after the H of a line; an access that has to begin before that H
+  // takes it one line period after the H before
+  task automatic access_after_h(input int line, input int cycles, output longint load_cycle);
+    logic [39:0] status;
+    int travel;
+    longint target;
+    travel = int'($floor((2 * RING_BITS + 1) * RING_HALF_NS / period_ns));
+    while (frames_started <= (cycles >= travel ? line : line - 1))
+      @(posedge clk);
+    if (cycles >= travel)
+      target = h_cycle[line] + cycles - travel;
+    else
+      target = 2 * h_cycle[line - 1] - h_cycle[line - 2] + cycles - travel;
+    while (cycle < target) begin
+      @(posedge clk);
+      #1;
+    end
+    fork
+      ring_access(status);
+      begin
+        do
+          @(posedge ring_clk);
+        while (ring_load !== 1'b1);
+        load_cycle = cycle;
+      end
+    join
+  endtask
+
+  task automatic lower_pending(input int line, input int cycles, input int value);
+    longint load_cycle;
+    int old_value;
+    cfg_read_start = value;
+    access_after_h(line, cycles, load_cycle);
+    old_value = frame_read_start[line];
+    $display("%t reference line %0d: read_start lowered from %0d to %0d by a load at H + %0d", $realtime, line,
+             old_value, value, load_cycle - h_cycle[line]);
+    if (frames_started <= line || load_cycle - h_cycle[line] <= value + 4
+        || load_cycle - h_cycle[line] + 4 >= old_value)
+      fail($sformatf("reference line %0d: the load of read_start %0d is not between the new and the old line start",
+                     line, value));
+
+    // the frame is scheduled from its first header, and the frame before it may end early
+    frame_read_start[line] = 1 << 30;
+    pending_line = line;
+    pending_load = load_cycle;
+    cut_frame = line - 1;
+    cut_start(h_time[line] - 100.0, 4'hf);
+    cut_to.push_back(h_time[line] - 1.0);
+    update_core_view();
+    fork
+      begin
+        automatic int frame = line;
+        wait (frames_done > frame);
+        check_follows(frame);
+      end
+    join_none
+  endtask
+
+  task automatic raise_pending(input int line, input int cycles, input int value);
+    longint load_cycle;
+    cfg_read_start = value;
+    access_after_h(line, cycles, load_cycle);
+    $display("%t reference line %0d: read_start raised from %0d to %0d by a load at H + %0d", $realtime, line,
+             frame_read_start[line], value, load_cycle - h_cycle[line]);
+    if (frames_started <= line || load_cycle <= h_cycle[line]
+        || load_cycle - h_cycle[line] + 4 >= frame_read_start[line])
+      fail($sformatf("reference line %0d: the load of read_start %0d does not fall between H and the old line start",
+                     line, value));
+    frame_read_start[line] = value;
+    raised_line = line;
+    update_core_view();
+  endtask
+
+  function automatic longint header_frame_start();
+    return launch_cycle - read_offset(3, yc_chan) - latency_max;
+  endfunction
+
+  task automatic start_pending_frame();
+    longint start;
+    int line;
+    line = pending_line;
+    pending_line = -1;
+    if (latency_pairs == 0)
+      fail("no pair came before the change of read_start, so its frame start is unknown");
+    start = header_frame_start();
+    f_cycle[line] = start;
+    frame_read_start[line] = int'(start - FRAME_DELAY - h_cycle[line]);
+    frames_scheduled = line + 1;
+    $display("%t reference line %0d: frame starts at H + %0d, %0d cycles after the load", $realtime, line,
+             start - h_cycle[line], start - pending_load);
+
+    // P comes 3 or 4 cycles after the load and the frame at the first launch edge from P + 6; two more
+    // cycles are allowed for the line clock's compare
+    if (start - pending_load < 9 || start - pending_load > 13)
+      fail($sformatf("reference line %0d: frame starts %0d cycles after the load of the lower value, 9 to 13 expected",
+                     line, start - pending_load));
+  endtask
+
+  task automatic check_raised_frame();
+    longint start;
+    longint expected;
+    start = header_frame_start();
+    expected = h_cycle[raised_line] + frame_read_start[raised_line] + FRAME_DELAY;
+    if ((expected - launch_cycle) % 2 != 0)
+      expected++;
+    $display("%t reference line %0d: frame starts at H + %0d", $realtime, raised_line, start - h_cycle[raised_line]);
+    if (start != expected)
+      fail($sformatf("reference line %0d: frame starts at H + %0d, H + %0d expected for read_start %0d", raised_line,
+                     start - h_cycle[raised_line], expected - h_cycle[raised_line], frame_read_start[raised_line]));
+    raised_line = -1;
+  endtask
+
+  // a frame that the next line start ends keeps the reads made before it: every one up to F - 8 of
+  // the next frame, and the one at F - 6 when P is F - 6 or the read there is still made
+  task automatic end_frame_early(input int frame);
+    if (frame == cut_frame) begin
+      for (int c = 0; c < 4; c++) begin
+        int made;
+        made = 0;
+        for (int q = 4; q < ACTIVE + 4; q++)
+          if (f_cycle[frame] + read_offset(q, c) <= f_cycle[frame + 1] - 8)
+            made++;
+        if (rx_count[c] != made && rx_count[c] != made + 1)
+          fail($sformatf("frame %0d channel %0d: %0d pairs before the next line start, %0d or %0d expected", frame,
+                         c, rx_count[c], made, made + 1));
+        else
+          $display("%t frame %0d channel %0d: %0d pairs before the next line start", $realtime, frame, c,
+                   rx_count[c]);
+        lines_before_cut[c] = state_line[c];
+      end
+      cut_frame = -1;
+    end
+    finish_frame(frame);
+  endtask
+
+  // a header shows where its frame started; a frame still open when the next one has begun was
+  // ended by the next line start
+  task automatic follow_frames();
+    forever begin
+      @(posedge clk);
+      if (yc_clk === 1'b1) begin
+        #1;
+        if (yc_valid === 1'b0 && yc_y[9] === 1'b1 && yc_y[8:1] === 8'd0) begin
+          if (pending_line >= 0 && frames_scheduled == pending_line)
+            start_pending_frame();
+          if (raised_line >= 0 && frames_done == raised_line)
+            check_raised_frame();
+          while (frames_done + 1 < frames_scheduled && f_cycle[frames_scheduled - 1] <= launch_cycle)
+            end_frame_early(frames_done);
+        end
+      end
+    end
+  endtask
+
+  // the line after the early line start is the one after the line cut short
+  task automatic check_follows(input int frame);
+    for (int c = 0; c < 4; c++) begin
+      logic follows;
+      follows = 1'b0;
+      for (int i = 0; i < lines_before_cut[c].size(); i++)
+        for (int j = 0; j < state_line[c].size(); j++)
+          if (state_line[c][j] == lines_before_cut[c][i] + 2)
+            follows = 1'b1;
+      if (!follows)
+        fail($sformatf("channel %0d: reference line %0d does not give the second input line after reference line %0d's",
+                       c, frame, frame - 2));
+    end
+  endtask
+
   // the scenarios
   logic [3:0] sync_lost_expected;
   logic sel_error_expected;
@@ -1116,6 +1307,18 @@
         lines_after_mark = '{0, 0, 0, 0};
         poll_lines(14, run_lines - 1);
       end
+      "read_start_lower": begin
+        fork
+          follow_frames();
+        join_none
+        poll_lines(1, 12);
+        lower_pending(12, 1020, 166);
+        poll_lines(12, 14);
+        raise_pending(15, 60, 3376);
+        poll_lines(15, 18);
+        lower_pending(18, 1020, 186);
+        poll_lines(18, run_lines - 1);
+      end
       default: poll_lines(1, run_lines - 1);
     endcase
   endtask
@@ -1161,6 +1364,47 @@
     end
   endtask
 
+  // lock from a given reference line on, and the field read in the middle of each field; case files without
+  // these header words hold 0 there
+  task automatic check_lock_and_field();
+    int from_line;
+    from_line = header[38];
+    if (from_line != 0 && from_line != 'hffff) begin
+      int checked;
+      checked = 0;
+      if (from_line >= frames_started)
+        fail($sformatf("no poll after reference line %0d, from which every channel must be locked", from_line));
+      else
+        for (int p = 0; p < polls; p++)
+          if (poll_time[p] > h_time[from_line]) begin
+            checked++;
+            if (st_locked(poll_status[p]) !== 4'hf)
+              fail($sformatf("channels %b unlocked at %0.1f us, after reference line %0d", ~st_locked(poll_status[p]),
+                             poll_time[p] / 1000.0, from_line));
+          end
+      $display("lock: %0d polls after reference line %0d", checked, from_line);
+    end
+    for (int i = 0; i < header[48]; i++) begin
+      int line;
+      int seen;
+      logic value;
+      line = header[49 + i] >> 1;
+      value = header[49 + i][0];
+      seen = 0;
+      if (line + 1 < frames_started)
+        for (int p = 0; p < polls; p++)
+          if (poll_time[p] > h_time[line] && poll_time[p] < h_time[line + 1]) begin
+            seen++;
+            $display("field %b at reference line %0d, %b expected", st_field(poll_status[p]), line, value);
+            if (st_field(poll_status[p]) !== {4{value}})
+              fail($sformatf("field %b at reference line %0d, %0d expected on every channel", st_field(poll_status[p]),
+                             line, value));
+          end
+      if (seen == 0)
+        fail($sformatf("no poll in reference line %0d for its field check", line));
+    end
+  endtask
+
   // in the window run every load up to the stop line clears the sticky bits, so each capture holds the
   // repeat and skip of one line start; a channel may repeat or skip once, at the line where its output did
   task automatic check_event_count();
@@ -1515,6 +1759,7 @@
           fail($sformatf("channels %b unlocked in the vertical interval", ~st_locked(poll_status[p])));
       end
     end
+    check_lock_and_field();
     check_status_history();
     if (test_name == "window")
       check_event_count();
