diff --git a/model/input_chain.py b/model/input_chain.py
index e3ebab2..b2bb59a 100644
--- a/model/input_chain.py
+++ b/model/input_chain.py
@@ -147,6 +147,7 @@ class LineRecord:
     phase: int = 0
     mean: bool = False  # stored after the loop's mean was set
     restart: bool = False
+    waiting: bool = False  # stored while the loop waits for a new start after a restart
 
 
 @dataclass
@@ -362,6 +363,7 @@ def run(samples, std=625, burst_gain=1, taps=None):
                     err = wrap16(err + SWING if vswitch else err - SWING)
                 restart = (restart or renew) and not start
                 record.restart = renew
+                record.waiting = restart
 
                 if measured:
                     if off_valid and ((mean_valid and not restart and not start) or std == 525):
diff --git a/model/make_cases.py b/model/make_cases.py
index a5a3841..faaad18 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -9,6 +9,7 @@ import numpy as np
 MODEL = pathlib.Path(__file__).resolve().parent
 sys.path.insert(0, str(MODEL))
 
+import input_chain  # noqa: E402
 import output_chain  # noqa: E402
 import tbc_model  # noqa: E402
 
@@ -30,18 +31,22 @@ VARIANT_SLOTS = 32
 SYNC_EDGES = 3
 WINDOW_BOTTOM = 64
 START_MARGIN_NS = 1000.0
-LONG_REFERENCE_LINE = 56
+LONG_REFERENCE_LINE = 52
+LONG_REFERENCE_SPAN = 4
 TAPE_ERROR_NS = 7000.0
 TAPE_PERIOD = 16
-TAPE_TROUGH = 16
+TAPE_SWING_LINES = (19, 35)
 TAPE_MOVE_LINES = (9, 15)
-TAPE_MOVE_NS = 28000.0
+TAPE_MOVE_NS = 36000.0
 TAPE_LATE_LINES = 8
 READ_FRAME_CYCLES = 6312
 # first line that counts towards the read start after a lock at line 2: a 625 loop sets its mean on the
 # next measured line, which has the opposite swing
 COUNTED_FROM = {525: 2, 625: 3}
 DIP_AT = 540.0
+# input samples after a line's edge at which a restart of the burst loop has cleared the writer's count: the
+# burst's last sample at cnt 193 and the engine's swing step after it
+RESTART_AT = 200
 COLUMNS = 64
 
 STANDARDS = {
@@ -122,11 +127,20 @@ class Channel:
         self.phase0 = self.rng.random()
         self.vswitch_first = int(self.rng.integers(2)) if self.p["pal"] else 0
         self.noise = {}
+        self.tape_edit = None
 
     def vswitch(self, number):
         """1 on the PAL lines that carry V with its own sign, 0 on those that carry it inverted."""
+        if self.tape_edit is not None and self.tape_edit[2] and number >= self.tape_edit[0]:
+            number += 1
         return (self.vswitch_first + number) % 2 if self.p["pal"] else 0
 
+    def edit_shift(self, number):
+        """Subcarrier jump in cycles of a line at or after the tape edit."""
+        if self.tape_edit is None or number < self.tape_edit[0]:
+            return 0.0
+        return self.tape_edit[1] / 360.0
+
     def noise_at(self, number, u):
         if number not in self.noise:
             self.noise[number] = self.rng.integers(NOISE_LOW, NOISE_HIGH + 1, self.p["line"] + 16)
@@ -171,7 +185,7 @@ class Channel:
         p = self.p
         half = p["line"] / 2.0
         value = np.full(u.shape, float(BLANK))
-        phase = self.phase0 + line.number * p["step"] + u * p["cycles"] / p["line"]
+        phase = self.phase0 + self.edit_shift(line.number) + line.number * p["step"] + u * p["cycles"] / p["line"]
         carrier = np.cos(2 * math.pi * phase)
         quadrature = np.sin(2 * math.pi * phase)
 
@@ -272,6 +286,7 @@ class Case:
         self.split_lines = set()
         self.tail_cycles = 4000
         self.dropout = None
+        self.edits = [None] * 4
         self.ref_periods = [self.p["ref_period"]] * ref_lines
         self.ref_vsync = set()
         self.ref_offset = 1900 if std == 625 else 5000
@@ -287,6 +302,10 @@ class Case:
         self.first_reads = [None] * 4
         self.stop_expected = False
         self.stop_line = None
+        self.unbroken = 0
+        self.restart_expected = None
+        self.first_comb = [0] * 4
+        self.steady_start = False
         self.ripple_limit = ripple_limit(self.p) if self.bars_check else 0
         self.chroma_min = BAR_CHROMA_MIN if self.bars_check else 0
 
@@ -321,6 +340,7 @@ class Case:
                 raise SystemExit(f"{self.name}: line plan of channel {c} ends before the stream")
             lines = self.channel_lines(c)
             deck = Channel(self.std, starts, lines, self.picture, self.seed * 10 + c)
+            deck.tape_edit = self.edits[c]
             self.channels.append(deck)
             self.samples.append(deck.samples(count))
 
@@ -339,6 +359,12 @@ class Case:
             return self.samples[channel]
         return np.delete(self.samples[channel], self.repeated_sel)
 
+    def tape_edge(self, edge):
+        """Sample of the deck that the model's sample at edge received, past the dropped adc_sel words."""
+        if self.repeated_sel is not None and edge >= self.repeated_sel:
+            return edge + 1
+        return edge
+
     def line_of_edge(self, channel, edge):
         starts = self.channels[channel].starts
         n = int(np.argmin(np.abs(starts - edge)))
@@ -383,14 +409,25 @@ def write_times(p, starts, lock_line):
     return out
 
 
-def simulate_window(case, starts, lock_line=None, shift_ns=0.0):
+def count_floor(starts, lock_line, restarts, time_ns):
+    """First line that the writer's count can hold at a time: lock_line, or the start line after a restart."""
+    floor = lock_line
+    for first, start in restarts:
+        if (starts[first] + RESTART_AT) * SAMPLE_NS <= time_ns:
+            floor = max(floor, len(starts) if start is None else start)
+    return floor
+
+
+def simulate_window(case, starts, lock_line=None, shift_ns=0.0, restarts=()):
     """Predicts where the read side starts and which line starts repeat or skip.
 
     The writer's state is taken at the line start P, which follows the
     reference edge by the synchronizer and read_start. A line counts as
     complete only once the next line has started, so the count never holds
     the line being written. lock_line is the first line that counts, the
-    first one stored after the burst loop's mean was set.
+    first one stored after the burst loop's mean was set. restarts holds the
+    input lines of each restart of the burst loop and of the start after it,
+    between which the count is cleared.
     """
     p = case.p
     s = p["spacing"]
@@ -409,7 +446,8 @@ def simulate_window(case, starts, lock_line=None, shift_ns=0.0):
             continue
         w = started[-1]
         ww = sum(1 for t in times[w] if t <= h)
-        complete = [n for n in started[:-1] if times[n][-1] <= h]
+        floor = count_floor(starts, lock_line, restarts, h)
+        complete = [n for n in started[:-1] if n >= floor and times[n][-1] <= h]
         if m is None:
             if len(complete) >= s + 3:
                 m = w + s - 3
@@ -432,7 +470,7 @@ def simulate_window(case, starts, lock_line=None, shift_ns=0.0):
     return events
 
 
-def first_start(case, starts, lock_line=None):
+def first_start(case, starts, lock_line=None, restarts=()):
     """Reference line of a channel's first read frame and the input line that it outputs.
 
     None when moving the line start by START_MARGIN_NS either way moves the
@@ -440,7 +478,7 @@ def first_start(case, starts, lock_line=None):
     """
     found = set()
     for shift in (-START_MARGIN_NS, 0.0, START_MARGIN_NS):
-        events = simulate_window(case, starts, lock_line=lock_line, shift_ns=shift)
+        events = simulate_window(case, starts, lock_line=lock_line, shift_ns=shift, restarts=restarts)
         found.add(next(((e[0], e[2]) for e in events if e[1] == "start"), None))
     if len(found) != 1 or None in found:
         return None
@@ -455,6 +493,7 @@ def expected(case, args):
     table = []
     index = [[] for _ in range(4)]
     locks = [[] for _ in range(4)]
+    spans = [[] for _ in range(4)]
     flags = [[] for _ in range(4)]
     for c in range(4):
         offsets = {0}
@@ -462,15 +501,17 @@ def expected(case, args):
             offsets.add(max(0, math.floor(case.channels[c].starts[k - 2]) - PREAMBLE))
         seen = set()
         for offset in sorted(offsets):
-            runs = tbc_model.expected_lines(case.received(c)[offset:].tolist(), std,
-                                            burst_gain=cfg["burst_gain"], comb_mode=cfg["comb_mode"],
-                                            comb_thr=cfg["comb_thr"], comb_gain=cfg["comb_gain"])
+            result = input_chain.run(case.received(c)[offset:].tolist(), std=std, burst_gain=cfg["burst_gain"])
+            runs = tbc_model.output_lines(result, std, comb_mode=cfg["comb_mode"], comb_thr=cfg["comb_thr"],
+                                          comb_gain=cfg["comb_gain"])
+            if offset == 0:
+                for span in tbc_model.restart_spans(result):
+                    spans[c].append(tuple(None if edge is None else case.line_of_edge(c, case.tape_edge(edge))
+                                          for edge in span))
             for run in runs:
                 mapping = {}
                 for edge, pairs, header in run:
-                    if case.repeated_sel is not None and edge + offset >= case.repeated_sel:
-                        edge += 1
-                    n = case.line_of_edge(c, edge + offset)
+                    n = case.line_of_edge(c, case.tape_edge(edge + offset))
                     key = tuple(pairs)
                     if key not in lines:
                         lines[key] = len(table)
@@ -484,7 +525,7 @@ def expected(case, args):
                 locks[c].append(min(mapping) - case.p["spacing"])
         if args.verbose:
             print(f"  channel {c}: variants locking at {locks[c]}")
-    return table, index, locks
+    return table, index, locks, spans
 
 
 def bar_quality(case, table, index):
@@ -583,6 +624,9 @@ def write_case(case, table, index, locks, folder):
         header.append((value, f"channel {c}: first read frame and its input line, ffff for no prediction"))
     header.append((0xFFFF if case.stop_line is None else case.stop_line,
                    "reference line at which every channel skips and stops, ffff for none"))
+    header.append((case.unbroken, "channels that read every frame from their first read on"))
+    for c, first in enumerate(case.first_comb):
+        header.append((first, f"channel {c}: first input line that may be a comb line of its first read"))
     write_hex(folder / "header.hex", [h[0] for h in header], 4, [h[1] for h in header])
     write_hex(folder / "adc.hex", words, 6)
     ref = [(1 << 16 if r in case.ref_vsync else 0) | period for r, period in enumerate(case.ref_periods)]
@@ -607,24 +651,25 @@ def tape_reference(case):
     edges = []
     for n in range(case.ref_lines + 1):
         shift = -TAPE_MOVE_NS * min(max(n - first, 0), last - first) / (last - first)
-        extra = 2 * nominal if n > LONG_REFERENCE_LINE else 0
+        extra = (LONG_REFERENCE_SPAN - 1) * nominal if n > LONG_REFERENCE_LINE else 0
         edges.append(round(n * nominal + shift / CLK_NS) + extra)
     return [int(b - a) for a, b in zip(edges, edges[1:])]
 
 
-def tape_starts(case, first_edge, periods, amplitude_ns, from_line=0):
+def tape_starts(case, first_edge, periods, amplitude_ns, direction):
     """Line starts of a deck, in samples, with the tape's timing error added to its own line lengths.
 
-    The error is a sinusoid of TAPE_ERROR_NS and TAPE_PERIOD reference lines
-    in time, and a positive error makes the deck's edges late. From reference
-    line from_line on, its change since that line is scaled by amplitude_ns /
-    TAPE_ERROR_NS, so that the edges do not jump there.
+    The error is 0 up to the first reference line of TAPE_SWING_LINES, runs
+    one period of a sinusoid of amplitude_ns either way about its middle
+    (TAPE_PERIOD reference lines in time) and then holds at 0 again. A
+    positive error makes the deck's edges late, and direction 1 swings them
+    late first, -1 early first. The start does not depend on amplitude_ns.
     """
     own = first_edge + np.concatenate(([0.0], np.cumsum(periods)))
     line = (own * SAMPLE_NS / CLK_NS - case.ref_offset) / case.p["ref_period"]
-    full = TAPE_ERROR_NS * np.cos(2 * math.pi * (line - TAPE_TROUGH) / TAPE_PERIOD)
-    held = TAPE_ERROR_NS * math.cos(2 * math.pi * (from_line - TAPE_TROUGH) / TAPE_PERIOD)
-    error = np.where(line < from_line, full, held + (full - held) * amplitude_ns / TAPE_ERROR_NS)
+    first, last = TAPE_SWING_LINES
+    angle = 2 * math.pi * (np.clip(line, first, last) - first) / TAPE_PERIOD
+    error = direction * amplitude_ns * (1.0 - np.cos(angle))
     return own + error / SAMPLE_NS
 
 
@@ -637,18 +682,26 @@ def tape_events(case, starts, shift_ns=0.0):
 def make_window625():
     """A tape timing error of 7 us swings the leads across the window's limits once.
 
-    The error is a sinusoid of 16 lines on the decks' own edges, on top of a
-    wobble of a few samples in their line lengths, so that a deck's line
-    period moves by up to 78 samples from one line to the next. The
-    reference runs at its nominal rate apart from one move. Channels 2 and 3
-    start first, and the reference then moves ahead of them until their
-    leads lie a few microseconds above the bottom of the window. Channels 0
-    and 1 start after the move, a few microseconds below the top. Each
-    channel must repeat or skip once on the first swing and read on through
-    two more swings. Channel 3 starts late enough in its line that its first
-    read takes line W itself. After the long reference line every channel's
-    lead lies more than a line above the window, so each one skips, stops
-    and starts again.
+    The decks' edges hold still until every channel is read. The reference
+    runs at its nominal rate apart from one move. Channels 2 and 3 start
+    first, and the reference then moves ahead of them until their leads lie
+    a few microseconds above the bottom of the window. Channels 0 and 1
+    start after the move, a few microseconds below the top. The error is
+    then one period of a sinusoid of 16 lines on each deck's own edges,
+    towards the deck's limit first, on top of a wobble of a few samples in
+    the line lengths, so that a line period moves by up to 78 samples from
+    one line to the next. Each channel must repeat or skip once on the way
+    out and read on through the way back and the steady lines after it.
+    Channel 3 starts late enough in its line that its first read takes line
+    W itself. The long reference line lasts four lines, so that afterwards
+    every channel's lead lies more than a line above the window and each
+    one skips, stops and starts again.
+
+    Such line periods move the burst by up to 470 degrees at its measuring
+    point, more than the burst loop can follow, so loops restart during the
+    swing. Holding the edges until the reads start keeps every restart
+    after its channel's first read, which the count clear of a restart
+    would otherwise delay.
     """
     case = Case("window625", 625, LONG_REFERENCE_LINE + 4, picture="ramp", seed=2,
                 config=dict(burst_gain=2, comb_thr=8, comb_gain=12, read_start=150))
@@ -656,6 +709,7 @@ def make_window625():
     if case.config["read_start"] > min(case.ref_periods) - READ_FRAME_CYCLES:
         raise SystemExit("window625: a reference line is too short for its read frame")
     case.stop_expected = True
+    case.steady_start = True
     case.repeat_expected = 0xC
     case.skip_expected = 0x3
     rng = np.random.default_rng(20)
@@ -666,9 +720,10 @@ def make_window625():
         own_periods.append(np.concatenate((1728.0 + wobble + jitter, [1728.0])))
         case.variants[c] = [3, 4]
 
-    # a lead that holds 2.5 us of error after the start but not 5 us lies a few microseconds from its limit
+    # a lead that holds a swing of 2.5 us but not one of 5 us lies a few microseconds from its limit
     for c in range(4):
         kind = "repeat" if case.repeat_expected >> c & 1 else "skip"
+        direction = 1.0 if kind == "repeat" else -1.0
         late = 0 if kind == "repeat" else TAPE_LATE_LINES * case.p["line"]
         found = []
         # a channel that must repeat starts up to half a line earlier, since its read starts a line after
@@ -676,17 +731,18 @@ def make_window625():
         earliest = -case.p["line"] / 2 if kind == "repeat" else 0.0
         for delay in np.arange(earliest, case.p["line"], 12.0):
             first_edge = PREAMBLE + 0.37 + 23.0 * c + late + delay
-            starts = tape_starts(case, first_edge, own_periods[c], TAPE_ERROR_NS)
+            starts = tape_starts(case, first_edge, own_periods[c], TAPE_ERROR_NS, direction)
             events = tape_events(case, starts)
-            if [e[1] for e in events] != ["start", kind] or events[1][0] + 2 * TAPE_PERIOD > LONG_REFERENCE_LINE:
+            if [e[1] for e in events] != ["start", kind] or events[0][0] >= TAPE_SWING_LINES[0]:
+                continue
+            if events[1][0] > TAPE_SWING_LINES[0] + TAPE_PERIOD // 2:
                 continue
             if c == 3 and not 230 <= events[0][3] <= 238:
                 continue
-            after = events[0][0] + 1
-            smaller = tape_starts(case, first_edge, own_periods[c], 2500.0, from_line=after)
+            smaller = tape_starts(case, first_edge, own_periods[c], 2500.0, direction)
             if [e[1] for e in tape_events(case, smaller)] != ["start"]:
                 continue
-            larger = tape_starts(case, first_edge, own_periods[c], 5000.0, from_line=after)
+            larger = tape_starts(case, first_edge, own_periods[c], 5000.0, direction)
             if [e[1] for e in tape_events(case, larger)] != ["start", kind]:
                 continue
             shifted = [[e[1] for e in tape_events(case, starts, shift)] for shift in (-START_MARGIN_NS, START_MARGIN_NS)]
@@ -795,8 +851,45 @@ def make_selerror625():
     return case
 
 
+def make_restart625():
+    """Tape edits restart the burst loops of channels 1 and 2, one before its read starts and one after.
+
+    Each edit breaks the V-switch sequence and moves the subcarrier, so four
+    measured lines in a row miss and the fourth restarts the loop. Channel
+    1's edit comes one line after its loop started, early enough that the
+    count reaches S + 3 only with the missed lines and the restart's own
+    line, so its read must wait for S + 3 complete lines from the new start.
+    Channel 2's edit comes after its read started, and its read must go on
+    through the restart without a repeat, skip or stop.
+    """
+    case = Case("restart625", 625, 24, picture="noise", seed=9)
+    case.edits[1] = (4, 180.0, True)
+    case.edits[2] = (12, 165.0, True)
+    case.restart_expected = 0x6
+    case.unbroken = 0xF
+    for c in range(4):
+        case.variants[c] = [3, 4]
+    return case
+
+
+def make_edit525():
+    """Subcarrier jumps of 120 degrees on channel 1 before its read starts and on channel 2 after.
+
+    525 has no restart: the loop filter follows the jump, and every channel
+    starts to be read where it would without the edit and reads on.
+    """
+    case = Case("edit525", 525, 20, picture="noise", seed=10)
+    case.edits[1] = (3, 120.0, False)
+    case.edits[2] = (11, 120.0, False)
+    case.restart_expected = 0
+    case.unbroken = 0xF
+    for c in range(4):
+        case.variants[c] = [3, 4]
+    return case
+
+
 MAKERS = [make_noise625, make_window625, make_drift625, make_bars525, make_bars625, make_syncloss625,
-          make_selerror625]
+          make_selerror625, make_restart625, make_edit525]
 
 
 def main():
@@ -812,19 +905,35 @@ def main():
             continue
         print(f"{case.name}: {case.std} lines, {case.ref_lines} reference lines")
         case.build()
-        table, index, locks = expected(case, args)
+        table, index, locks, spans = expected(case, args)
         stops = set()
+        restarts_at = []
         for c in range(4):
             starts = case.channels[c].starts
-            events = simulate_window(case, starts, lock_line=locks[c][0])
+            events = simulate_window(case, starts, lock_line=locks[c][0], restarts=spans[c])
             stops.add(tuple(e[0] for e in events if e[1] == "stop"))
+            restarts_at.append({e[0] for e in events if e[1] == "start"})
             shown = ", ".join(f"{e[1]} at {e[0]} (lead {e[3]:.0f})" for e in events if e[1] != "")
-            case.first_reads[c] = first_start(case, starts, lock_line=locks[c][0])
-            print(f"  channel {c}: lock at {locks[c][0]}, {shown}; first read {case.first_reads[c]}")
+            case.first_reads[c] = first_start(case, starts, lock_line=locks[c][0], restarts=spans[c])
+            if case.first_reads[c] is not None:
+                delay = (SYNC_EDGES + max(1, case.config["read_start"])) * CLK_NS
+                start_time = reference_starts(case)[case.first_reads[c][0]] + delay
+                case.first_comb[c] = count_floor(starts, locks[c][0], spans[c], start_time)
+            if case.steady_start and (case.first_reads[c] is None or case.first_comb[c] != locks[c][0]):
+                raise SystemExit(f"{case.name}: channel {c} has no predicted first read before its first loop restart")
+            if case.restart_expected is not None and bool(spans[c]) != bool(case.restart_expected >> c & 1):
+                raise SystemExit(f"{case.name}: channel {c} has restarts {spans[c]}, "
+                                 f"{'one' if case.restart_expected >> c & 1 else 'none'} expected")
+            restarted = ", ".join(f"restart at {first}, start at {start}" for first, start in spans[c])
+            print(f"  channel {c}: lock at {locks[c][0]}, {shown}; first read {case.first_reads[c]}"
+                  f"{'; ' + restarted if restarted else ''}")
         if case.stop_expected:
             if len(stops) != 1 or len(next(iter(stops))) != 1:
                 raise SystemExit(f"{case.name}: the channels do not stop together once")
             case.stop_line = next(iter(stops))[0]
+            late = [c for c in range(4) if case.stop_line + 1 not in restarts_at[c]]
+            if late:
+                raise SystemExit(f"{case.name}: channels {late} do not start again at the line after the stop")
         if case.bars_check:
             ripple, chroma = bar_quality(case, table, index)
             print(f"  bars: Y ripple {ripple} (at most {case.ripple_limit}), smallest chroma peak {chroma}")
diff --git a/model/tbc_model.py b/model/tbc_model.py
index 4667ffe..0f485cd 100644
--- a/model/tbc_model.py
+++ b/model/tbc_model.py
@@ -29,8 +29,13 @@ def expected_lines(samples, std, burst_gain=1, comb_mode=0, comb_thr=16, comb_ga
     burst loop's mean was set, and no stored line that ended early is used.
     The header is (phase, vswitch) of the middle line.
     """
-    s = SPACING[std]
     result = input_chain.run(samples, std=std, burst_gain=burst_gain)
+    return output_lines(result, std, comb_mode, comb_thr, comb_gain)
+
+
+def output_lines(result, std, comb_mode=0, comb_thr=16, comb_gain=4):
+    """expected_lines from a run of the input chain."""
+    s = SPACING[std]
     runs = []
     for group in stretches(result):
         outputs = []
@@ -47,3 +52,25 @@ def expected_lines(samples, std, burst_gain=1, comb_mode=0, comb_thr=16, comb_ga
         if outputs:
             runs.append(outputs)
     return runs
+
+
+def restart_spans(result):
+    """(i0 of the line that restarts the burst loop, i0 of the next start line or None) for each restart.
+
+    The line writer clears its count of complete lines from the restart to the
+    next start, so a read that starts after a restart counts only the start
+    line and the lines after it.
+    """
+    spans = []
+    waiting = False
+    for record in result.records:
+        if record.stored < 0:
+            continue
+        if record.lock:
+            waiting = False
+        if record.waiting and not waiting:
+            spans.append((record.i0, None))
+        elif waiting and not record.waiting:
+            spans[-1] = (spans[-1][0], record.i0)
+        waiting = record.waiting
+    return spans
diff --git a/rtl/burst_loop.sv b/rtl/burst_loop.sv
index 4991a24..0c76a6b 100644
--- a/rtl/burst_loop.sv
+++ b/rtl/burst_loop.sv
@@ -22,7 +22,8 @@ module burst_loop (
   output logic [14:0] start_position,
   output logic [3:0][9:0] line_phase,
   output logic [3:0]  line_vswitch,
-  output logic [3:0]  mean_set
+  output logic [3:0]  mean_set,
+  output logic [3:0]  loop_restart
 );
 
   // standard constants
@@ -179,6 +180,7 @@ module burst_loop (
   logic [3:0]              restart;
 
   assign mean_set = cfg_std ? mean_valid : off_valid;
+  assign loop_restart = restart;
 
   logic       busy;
   logic [1:0] channel;
diff --git a/rtl/line_writer.sv b/rtl/line_writer.sv
index f888ff9..988f9fc 100644
--- a/rtl/line_writer.sv
+++ b/rtl/line_writer.sv
@@ -12,6 +12,7 @@ module line_writer (
   input  logic [3:0][9:0] line_phase,
   input  logic [3:0]      line_vswitch,
   input  logic [3:0]      mean_set,
+  input  logic [3:0]      loop_restart,
   input  logic [3:0][2:0] header_ring,
 
   output logic [11:0]     write_enable,
@@ -123,7 +124,7 @@ module line_writer (
       writer_complete <= '0;
     end else begin
       for (int c = 0; c < 4; c++) begin
-        if (!chan_locked[c]) begin
+        if (!chan_locked[c] || loop_restart[c]) begin
           finished[c] <= 1'b0;
           at_mean[c] <= 1'b0;
           writer_complete[c] <= '0;
diff --git a/rtl/tbc_core.sv b/rtl/tbc_core.sv
index 31a2bf0..d38605a 100644
--- a/rtl/tbc_core.sv
+++ b/rtl/tbc_core.sv
@@ -81,6 +81,7 @@ module tbc_core (
   logic [3:0][9:0]  line_phase;
   logic [3:0]       line_vswitch;
   logic [3:0]       mean_set;
+  logic [3:0]       loop_restart;
   logic             rs_valid;
   logic [1:0]       rs_chan;
   logic             rs_first;
@@ -212,6 +213,7 @@ module tbc_core (
     .line_phase      (line_phase),
     .line_vswitch    (line_vswitch),
     .mean_set        (mean_set),
+    .loop_restart    (loop_restart),
     .header_ring     (header_ring),
     .write_enable    (write_enable),
     .write_address   (write_address),
@@ -284,7 +286,8 @@ module tbc_core (
     .start_position (start_position),
     .line_phase     (line_phase),
     .line_vswitch   (line_vswitch),
-    .mean_set       (mean_set)
+    .mean_set       (mean_set),
+    .loop_restart   (loop_restart)
   );
 
   memory_bist u_memory_bist (
diff --git a/tb/tbc_tb.sv b/tb/tbc_tb.sv
index 595584e..cf7e6b0 100644
--- a/tb/tbc_tb.sv
+++ b/tb/tbc_tb.sv
@@ -122,6 +122,8 @@ module tbc_tb;
       "bars625": return "bars625";
       "sync_loss": return "syncloss625";
       "input_errors": return "selerror625";
+      "restart": return "restart625";
+      "edit525": return "edit525";
       default: return "";
     endcase
   endfunction
@@ -539,6 +541,16 @@ module tbc_tb;
         fail($sformatf("frame %0d channel %0d: moved by other than one line a frame over %0d blanked frames", frame,
                        channel, blank_gap[channel]));
     end else begin
+      if (restarts[channel] == 0 && header[34 + channel] != 0) begin
+        logic counted;
+        counted = 1'b0;
+        foreach (next_line[i])
+          if (next_line[i] - (cfg_std ? 2 : 1) >= header[34 + channel])
+            counted = 1'b1;
+        if (!counted)
+          fail($sformatf("channel %0d is first read with comb line %0d, before line %0d, the first that its read start may count",
+                         channel, next_line[0] - (cfg_std ? 2 : 1), header[34 + channel]));
+      end
       if (restarts[channel] == 0 && header[28 + channel] != 32'hffff) begin
         logic predicted;
         predicted = 1'b0;
@@ -605,6 +617,8 @@ module tbc_tb;
                        frame, c, count));
       if (frame == header[32] + 1 && count != ACTIVE)
         fail($sformatf("frame %0d: channel %0d gave %0d pairs, it should have started again", frame, c, count));
+      if (header[33][c] && restarts[c] > 0 && count != ACTIVE)
+        fail($sformatf("frame %0d: channel %0d gave %0d pairs, it must read on once it is read", frame, c, count));
       if (rx_header_seen[c] && (frame_blanked[frame] || !frame_enabled[frame][c]))
         fail($sformatf("frame %0d: header of channel %0d in a blanked frame or for a disabled channel", frame, c));
       if (rx_header_seen[c] && count == 0 && !cut[c])
@@ -1522,6 +1536,8 @@ module tbc_tb;
         fail($sformatf("channel %0d skipped a line", c));
       if (lines_matched[c] < 4)
         fail($sformatf("channel %0d gave only %0d lines that match the model", c, lines_matched[c]));
+      if (header[33][c] && restarts[c] != 1)
+        fail($sformatf("channel %0d started to be read %0d times, once expected", c, restarts[c]));
       if (must_resume[c] && lines_after_mark[c] < 2)
         fail($sformatf("channel %0d did not come back: %0d lines since", c, lines_after_mark[c]));
       $display("channel %0d: %0d lines matched, %0d restarts", c, lines_matched[c], restarts[c]);
diff --git a/tests/unit/output_chain/output_chain_tb.sv b/tests/unit/output_chain/output_chain_tb.sv
index ecacfa7..b6333ac 100644
--- a/tests/unit/output_chain/output_chain_tb.sv
+++ b/tests/unit/output_chain/output_chain_tb.sv
@@ -105,6 +105,7 @@ module output_chain_tb;
     .line_phase      (line_phase),
     .line_vswitch    (line_vswitch),
     .mean_set        (mean_set),
+    .loop_restart    (4'h0),
     .header_ring     (header_ring),
     .write_enable    (write_enable),
     .write_address   (write_address),
