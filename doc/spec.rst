Hollow-TBC specification
========================

Hollow-TBC is a four-channel line-locked time-base corrector and adaptive comb
decoder in a 72-pad IHP SG13G2 die. Four composite video channels arrive on two
multiplexed 10-bit ADC buses. Each channel is separated from its sync, locked
to its own lines and colour burst, resampled to 720 active samples per line,
written into a ring of six line memories, read back on timing genlocked to the
house reference, and split into 10-bit luma (Y) and chroma (C) by an adaptive
three-line comb. The design is one flat level, ``tbc_chip``, which holds the
pad ring, the core logic ``tbc_core`` and twelve two-port SRAMs.

Port names, the pad map and the register ring are given in the interface
manual (*Hollow-TBC interface*). This document gives the function, the
clocking, the memories, the test modes and the floorplan.

Notation
--------

All arithmetic is on integers. ``a >>> n`` is an arithmetic shift right
(rounding towards minus infinity). ``wrap16(x)`` is ``x`` reduced to a signed
16-bit two's complement value. ``clip(x, lo, hi)`` limits ``x`` to the range.
``Q.n`` marks a fixed-point value with ``n`` fractional bits. A phase is held
in units of 2^-16 of a cycle. Positions along an input line are counted in
input samples at 27 MHz, and ``S`` is the comb's line spacing (1 in 525, 2 in
625).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - frequency
     - drives
   * - ``clk``
     - pad, north edge centre
     - 118 MHz (8.474 ns)
     - the whole core
   * - ``adc_clk``
     - pad, west edge
     - 54 MHz (18.518 ns)
     - capture registers and the input FIFO write side
   * - ``ring_clk``
     - pad, north edge
     - 10 MHz (100 ns)
     - the register ring shift and update stages
   * - ``yc_clk``
     - ``clk`` divided by 2 on its falling edge, out on a pad
     - 59 MHz (16.948 ns)
     - the receiver of the Y/C bus
   * - ``test_clk``
     - pad, south edge
     - 100 MHz (10 ns)
     - the scan clock generator
   * - ``scan_clk0`` to ``scan_clk3``
     - ``test_clk`` divided by 2
     - 50 MHz (20 ns)
     - one shift group each

``clk``, ``adc_clk`` and ``ring_clk`` are mutually asynchronous.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - clocks
   * - ``func``
     - test_mode = 0, scan_en = 0, bist_mode = 0
     - clk, adc_clk, ring_clk, yc_clk
   * - ``bist``
     - test_mode = 0, scan_en = 0, bist_mode = 1
     - as func; the BIST engine runs on clk
   * - ``shift``
     - test_mode = 1, scan_en = 1, bist_mode = 0, rst_n = 1
     - test_clk, scan_clk0 to scan_clk3 rising at 0, 5, 10 and 15 ns, with
       clk, adc_clk and ring_clk low
   * - ``capture``
     - test_mode = 1, scan_en = 0, bist_mode = 0
     - test_clk, scan_clk0 to scan_clk3 all rising at 0 ns, with clk,
       adc_clk and ring_clk low

scan_en drives the scan enable of every scan flip-flop but the yc_clk divider's
(Scan) and the test enable of every clock gate directly, whatever test_mode is,
so scan_en and test_mode must both be held low in func and bist. The func and
bist constraints hold both at 0 by case analysis, and the shift and capture
constraints hold bist_mode at 0 and the three functional clocks low. The pin
sequences that enter, run and leave the test modes are given in the interface
manual (*Hollow-TBC interface*, Scan test), and bist_mode is taken only during
the core domain reset (Resets). The scan clocks are selected by a mode register
of the scan clock generator, which changes only at a rising edge of test_clk
that finds all four group clocks low (Scan), so each mode's clock selection is
static and is held by case analysis in that mode's constraints.

Data flow and rates
-------------------

The input rate is 4 x 27 = 108 Msample/s, one sample on 108 of every 118 core
cycles. The capture block hands the core at most one sample a cycle, tagged
with its channel, and two samples of one channel are at least four cycles
apart. All per-channel state in the shared pipelines is held in registers
selected by the channel tag.

The resampler makes one output per two input samples of a channel, 54
Msample/s in all, and at most one output a cycle. The comb reads three lines
for each output sample and delivers 54 million Y/C pairs a second on the 59 MHz
output bus during active video.

.. list-table::
   :header-rows: 1

   * - standard
     - input samples a line
     - output samples a line
     - subcarrier (Hz)
     - ``DTHETA`` (2^-16 cycle a sample)
     - nominal phase step a line
   * - 525
     - 1716
     - 858
     - 3,579,545.45
     - 8689
     - ``0x8000`` (180 degrees)
   * - 625
     - 1728
     - 864
     - 4,433,618.75
     - 10762
     - 49256 + 536/625 (270.576 degrees)

Every stored line starts at the same subcarrier phase relative to the
standard's sequence, not at one absolute phase. The phase at its first stored
sample is the nominal phase, which advances by the step in the table from line
to line, plus the burst loop's filtered offset (Burst loop).

Input capture
-------------

Both buses are registered at the pads on the adc_clk rising edge together with
adc_sel. A word on bus A belongs to channel 0 when adc_sel is high and to
channel 1 when it is low; bus B carries channels 2 and 3 alike. One FIFO entry
holds adc_sel and both words. The FIFO has eight entries. Its write and read
pointers are 4-bit Gray counts, and each is passed to the other clock domain
through a two-stage synchronizer.

The write side decides on each registered word in the next adc_clk cycle.

.. list-table::
   :header-rows: 1

   * - condition, in this order
     - word
     - status
   * - the write side has not yet seen the read side out of reset
     - dropped
     - none
   * - adc_sel equals that of the last entry written
     - dropped
     - none
   * - the FIFO is full
     - dropped
     - ``fifo_overflow``
   * - otherwise
     - written
     - none

Apart from this table, every word after the write side has seen the read side
out of reset sets ``sel_error`` when its adc_sel equals that of the word
received just before it, whether the word is written or dropped. A repeat
after a word dropped on overflow is therefore written and reported.

The entries therefore always alternate between adc_sel high and low, and the
first entry after a reset has adc_sel high. A single repeated adc_sel drops one
word. A word dropped on overflow also drops the word after it, whose adc_sel
then equals that of the last entry, so every channel loses one sample. Both
status events are carried into the clk domain by toggle synchronizers, where
they set the sticky bits of the register ring.

When the FIFO is not empty, the read side gives the bus A word of the oldest
entry in the next cycle and its bus B word in the cycle after, and then frees
the entry. An entry is popped at most every second cycle. ``smp_chan`` is 0 or
1 for the bus A word (adc_sel high or low) and 2 or 3 for the bus B word, so
the same channel recurs at least four cycles apart. The read side can take 59
million entries a second against the 54 million written, so in operation the
FIFO never fills. The bus A word of an entry reaches ``smp_data`` 3 to 5 clk
cycles after the adc_clk edge that wrote the entry, which is the edge after the
one that registered the word at the pads.

Sync separator
--------------

For each channel the separator slices the signal at ``slice`` and finds the
falling crossings. Let ``i0`` be the first sample below the slice
(``x[i0-1] >= slice > x[i0]``). The sub-sample position of the edge is

``f6 = min(63, floor(64 * (x[i0-1] - slice) / (x[i0-1] - x[i0])))``

and the edge lies at ``i0 - 1 + f6/64``. A crossing counts only when
``x[i0]`` and the seven samples after it are all below the slice, and it is
pending until that eighth sample, which confirms it. A sample at or above the
slice before then drops it, and no new crossing is taken while one is
pending. Eight samples (0.30 us) are longer than a subcarrier cycle of either
standard and an eighth of an equalising pulse, so the chroma troughs of
saturated colours, which fall below the slice on the standard colour bars of
ITU-R BT.471, never count as sync.

A per-channel counter ``cnt`` is 0 at sample ``i0`` of the last accepted edge
and counts input samples of that channel. It saturates at 4095 and starts
there after reset. Each sample first takes ``c = cnt + 1`` (saturated), the
count it has if no edge is accepted on it. The tests below use ``c`` and
``f6`` of a crossing's sample ``i0`` and are made on its confirming sample
``i0 + 7``, where an accepted edge sets ``cnt`` to 7. The previous sample
starts at 0 after reset, so the first sample of a channel is never a
crossing.

* A crossing is a candidate edge only when ``c >= 3/4`` of the nominal line
  length ``N`` (1287 in 525, 1296 in 625). This rejects equalising and broad
  pulses at half-line spacing.
* The period of a candidate is ``T = 64 * c + f6 - f6_previous`` (Q.6, 18
  bits), where ``f6_previous`` belongs to the last accepted edge. The
  candidate is accepted when the channel is not locked, or when
  ``|T - 64 N| <= 4 N``; otherwise it is ignored and ``cnt`` runs on.
* A crossing with ``N/4 <= c < 3N/4`` marks the current line as split. An
  accepted edge is good when its ``T`` is within the range above and the line
  that it ends is not split. A channel locks at the second of two consecutive
  good edges. Lines of the vertical interval carry half-line pulses, so a
  channel never locks inside it, at either phase of the line.
* A locked channel unlocks at the first sample with ``c > 5N/4`` (2145 in
  525, 2160 in 625), and sets the sticky status ``sync_lost``. The slice then
  returns to 136. A crossing confirmed on that sample is judged as a locked
  channel's and is not accepted.

Because ``cnt`` starts saturated, the first edge after reset has a period out
of range, and a channel locks at its third accepted edge at the earliest.

The slice is 136 while a channel is unlocked. At each accepted edge after
which the channel is locked, the locking edge included, it becomes
``(tip + blank) >> 1`` when ``blank - tip >= 64`` and is kept otherwise, which
holds it through the vertical interval. ``tip`` is the smallest sample of the
line that ends at the edge, from its own ``i0`` to the sample before the new
one. ``blank`` is the mean of the 16 samples of that line at ``cnt`` 128 to
143 (``sum >> 4``). A new slice applies from the sample after the confirming
sample.

A run of 256 consecutive samples below the slice is a broad pulse. It is
recognised on its 256th sample, and it starts at ``cnt - 255`` of that sample,
in the current line, which it marks vertical. A broad pulse is the first of a
vertical interval when neither the current nor the previous line is marked.
The status bit ``field`` of the channel is then set to 0 when that pulse
starts before ``N/4`` and to 1 otherwise, and keeps its value until the next
interval. The broad pulses of field 1 start at a line start and those of
field 2 at the half line, so ``N/4`` lies halfway between them for every deck
within the accepted period range.

Releases 1.0 to 1.2 and 2.0 take a crossing on its sample ``i0`` without the
confirming samples, and set ``field`` to 0 for a first broad pulse that
starts before ``N/2``. Their channels do not lock on colour bars whose chroma
troughs fall below the slice, and take such a trough in the last 2.5 us of a
line for the next edge, and their ``field`` can read 0 after field 2 of a
deck that runs fast.

.. list-table::
   :header-rows: 1

   * - per-channel state
     - bits
     - reset
   * - previous sample
     - 10
     - 0
   * - ``cnt``
     - 12
     - 4095
   * - ``slice``
     - 10
     - 136
   * - ``tip``, ``blank``
     - 10 each
     - 1023, 0
   * - ``f6_previous``
     - 6
     - 0
   * - locked, previous edge good, split
     - 1 each
     - 0
   * - run of samples below the slice
     - 9, saturating at 256
     - 0
   * - current and previous line vertical, ``field``
     - 1 each
     - 0
   * - pending crossing: flag, samples below, its ``c``, ``f6`` and smallest
       sample, candidate and split (releases 2.1 and 1.3)
     - 1, 3, 12, 6, 10, 1, 1
     - 0

Line timing
-----------

Each accepted edge after which the channel is locked gives the filtered period
(17 bits)

``T_filt = T`` at the locking edge, else ``T_filt + ((T - T_filt) >>> 3)``

and the resampler step in Q.16 input samples an output sample (18 bits)

``step = (T_filt * R) >> 20``, with ``R`` = 1251449 (525) or 1242758 (625).

The step of a line serves all of that line's stored samples. Line timing
holds the step of an edge until the line's start (``start_valid``) and only
then gives it to the resampler, because the line before it runs on past the
edge with its own step (Resampler). The step is ready long before the start.

Burst loop
----------

The burst loop works on the lines of a locked channel. The burst of each line
is demodulated against a local subcarrier whose phase at sample ``cnt = k`` is
``theta = (k * DTHETA) mod 2^16``. The table index is ``((theta + 512) mod
2^16) >> 10``, and the tables hold ``round(127 * cos(2 pi i / 64))`` and
``round(127 * sin(2 pi i / 64))``. The index is rounded because a truncated
one would raise every measured phase by half a table step (2.8 degrees),
which ``line_phase`` below would carry. Over the 34 samples at ``cnt`` 160 to 193, with ``v = x - blank`` (the
line's own ``blank``) and the weight ``w`` = 1, 2, 3, ..., 3, 2, 1 (1 at ``cnt``
160 and 193, 2 at 161 and 192, 3 between):

``I = sum(w * v * COS[i])`` and ``Q = -sum(w * v * SIN[i])`` (25-bit signed).

The weights are a 32-sample window convolved with a 3-sample one. A plain
32-sample window spans 10.5 cycles of twice the subcarrier in 625 and 8.5 in
525, a half cycle over a whole number in both, so the demodulated burst keeps a double-frequency product that moves the
measured phase by up to 2.4 degrees with the burst's phase to the sampling
grid. The 3-sample factor leaves 0.04 degrees of it in 625, where that phase
moves from line to line, and 0.7 degrees in 525, where it repeats every second
line and the error is constant.

The burst is present when ``|I| + |Q| >= 98304``. Its phase ``phi = atan2(Q, I)``
comes from a vectoring CORDIC on 28-bit signed values. If ``I < 0`` the vector
is negated and ``z`` starts at ``0x8000``; otherwise ``z`` starts at 0. Then for
``n`` = 0 to 11, with ``ATAN[n] = round(65536 * atan(2^-n) / (2 pi))``:

* if ``Q >= 0``: ``I, Q, z = I + (Q >>> n), Q - (I >>> n), z + ATAN[n]``
* else: ``I, Q, z = I - (Q >>> n), Q + (I >>> n), z - ATAN[n]``

and ``phi = z mod 2^16``. The phase at the line's own edge is

``psi = wrap16(phi + (((f6 - 64) * DTHETA) >>> 6))``.

The nominal phase accumulator ``acc`` is cleared at the locking edge and
advances by the nominal phase step at every later accepted edge. In 525 the
step is ``0x8000``. In 625 the subcarrier has 283.75 + 1/625 cycles a line,
so the step is 49256 and 536/625 units. A remainder beside ``acc`` counts the
fraction modulo 625. Every accepted edge adds 536 to it, and when it reaches
625 or more, 625 is taken off and ``acc`` advances by 49257 instead of 49256.
A step of 270 degrees would leave a phase ramp of 0.576 degrees a line, which
the filter below follows with a lag of 0.576 x 2^(G+1) degrees and which
grows further over the burstless lines of every vertical interval.

In 625 the burst swings as in PAL. Lines alternate between V-switch 1, on
which the chroma carries V with its own sign and the burst lies at 135 degrees
from +U, and V-switch 0, on which V is inverted and the burst lies at 225
degrees. In the convention of ``psi``, in which a larger phase is ahead, the
burst of a V-switch 1 line lies 45 degrees (``0x2000``) below its mean phase
and V lies 90 degrees below the mean phase. On a V-switch 0 line both lie
above it. The loop takes the swing off before its filter, so ``off`` follows
the mean phase.

A line is held when the line before it is marked vertical, because a broad
pulse is recognised only after the burst of its own line. A line with a burst
that is not held is a measured line. Once the loop has started, every
measured line is handled as follows:

* ``err = wrap16(psi - acc)``
* in 625, ``e = wrap16(err - off)``, and ``err`` is replaced by
  ``wrap16(err + 0x2000)`` when the line's ``vswitch`` is 1 and by
  ``wrap16(err - 0x2000)`` when it is 0
* ``off = wrap16(off + (wrap16(err - off) >>> (G + 1)))``, where ``G`` is
  the ring field ``burst_gain`` as it stands at the line's filter step in the
  engine (below)
* ``d = wrap16(err - off)``

On a line without burst, or a held line, ``off`` is kept and ``d = 0``. The
start of the line is then moved by ``tau = (d * K) >>> 16`` (Q.6), with ``K``
= 483 (525) or 390 (625), which converts a phase into input samples. The
subcarrier at the first stored sample of every line then lies at ``acc + off
+ A0 * DTHETA``, and lines ``S`` apart are in antiphase (in 625 with the
tape's own 1.15 degrees beyond it). A positive ``d`` (subcarrier ahead of
nominal) starts the line earlier. Fast phase errors of the deck pass into
``off`` by ``2^-(G+1)`` a line, and that share stays in the stored lines.

In 525 ``vswitch`` is 0 on every line. In 625 each line has a predicted
V-switch, the inverse of the previous line's ``vswitch``, and the line's
``vswitch`` is the prediction unless the rules below set it. The V-switch
that ``e`` gives is 1 when ``e < 0`` and 0 otherwise.

In 525 the first measured line after lock starts the loop and sets ``off =
err``. In 625 the loop starts on the first measured line whose swing is
opposite to that of an earlier measured line. The first measured line after
lock sets ``off = err``, which still holds its swing, and sets ``vswitch`` to
0. A later measured line whose predicted V-switch is 1 lies an odd number of
lines after it, so its burst lies 90 degrees from the first one's. That line
starts the loop when ``|e|`` is at least 0x1000 and below 0x7000 (22.5 to
157.5 degrees). It takes its ``vswitch`` from ``e``, takes the swing off
``err`` as above, and sets ``off = err``, the mean phase, with ``d = 0``. Any
other measured line before the start is taken as a new first line, with ``off
= err``, ``vswitch = 0`` and ``d = 0``. A line whose predicted V-switch is 0
lies an even number of lines on and has the same swing, so ``e`` would tell
nothing. This happens when a channel locks on the last line with burst before
the burst blanking of the vertical interval, or when the burst of the line
after the first is missing. A line whose ``|e|`` lies outside the range is
more than 67.5 degrees from the expected 90, so one of the two lines carries
a phase error that the start would put into ``off``, as a first line moved by
100 degrees would. The start clears the record of misses (below). The
V-switch of the lines before the start means nothing.

After the start every measured line keeps its predicted V-switch, and the
swing is taken off ``err`` with it, so a burst that noise or a deck error
moves by more than 45 degrees from ``off`` still gives a ``d`` of its true
size and keeps its V-switch. In 625, a measured line misses when its swing-corrected
error before the update, ``wrap16(e + 0x2000)`` for a predicted 1 and
``wrap16(e - 0x2000)`` for a predicted 0, is 0x3000 (67.5 degrees) or more in
magnitude. Each channel keeps the misses of its last three measured lines
since the start, and a line that is not measured leaves this record as it
is. A measured line that misses while those three missed too restarts the
loop. It is taken as a new first line (``off = err``, ``vswitch = 0``, ``d =
0``), the record is cleared, and the loop starts again by the rule above.

A loop that follows the tape sees only the deck's phase noise in the
swing-corrected error. A loop whose V-switch is inverted sees 90 degrees on
every line, whether ``off`` lies on the mean phase or 180 degrees from it,
and a subcarrier jump that the filter has not yet followed shows at its full
size. With a line-to-line phase noise below 22.5 degrees, every line of such
a loop misses. After a break in the V-switch sequence or a subcarrier jump at
a tape edit, the fourth measured line restarts the loop and the fifth, when
it follows the fourth, has the right V-switch and ``line_phase``. A jump that
the filter takes below 67.5 degrees within three lines needs no restart. The
restart is needed because a loop 180 degrees off with its V-switch inverted
finds on every line the sign of ``e`` that it predicts. The sign of ``e``
cannot decide the V-switch line by line either, because a sync edge noise of
0.39 samples rms (23 degrees in 625) would set a wrong V-switch on about 2.6%
of lines.

A 625 source must carry the PAL swinging burst. A source without it is
outside the design's scope. Its ``e`` lies near zero, so the loop never
starts and every measured line is taken as a new first line. Its line starts
then keep ``d = 0``, and its V-switch and ``line_phase`` mean nothing.

.. list-table::
   :header-rows: 1

   * - per-channel state
     - bits
     - at reset and at the locking edge
   * - ``acc``
     - 16
     - 0
   * - remainder of ``acc``
     - 10, 0 to 624
     - 0
   * - ``off``
     - 16
     - 0
   * - ``off`` set, loop started
     - 1 each
     - 0
   * - ``vswitch``
     - 1
     - 0
   * - misses of the last three measured lines
     - 3
     - 0
   * - restart (loop waits for a new start)
     - 1
     - 0

With each line start the loop also gives the line's subcarrier phase and
V-switch to the per-line header. Both are registered per channel at the clk
edge that sends the line start and hold until that channel's next line start.

.. list-table::
   :header-rows: 1

   * - output
     - bits
     - value
   * - ``start_valid``, ``start_chan``
     - 1, 2
     - one-cycle pulse with the channel of the line
   * - ``start_position``
     - 15
     - ``A0 * 64 - tau - 64 + f6`` (Q.6)
   * - ``line_phase[c]``
     - 10
     - bits 15:6 of ``wrap16(acc + off + (((A0 + 6) * DTHETA) mod 2^16) +
       turn)``, with the constant 23120 in 625 and 22964 in 525
   * - ``line_vswitch[c]``
     - 1
     - ``vswitch`` of the line
   * - ``mean_set[c]``
     - 1
     - in 625 the loop has started, in 525 ``off`` is set, after the line's
       update

``line_phase`` is the mean burst phase carried to stored sample 3, the first
active output sample, in units of 2^-10 cycle, with the line's own ``off``
after its update. The term ``turn`` scales that carry with the deck's speed:

``turn = ((2^17 - step) * M) >>> 6``, with the line's ``step`` (Line timing)
and ``M`` = 426 (625) or 259 (525).

The burst is measured at the middle of its window, about 177 input samples
after the line's edge, and stored sample 3 lies ``A0 - 177`` input samples
(81 in 625, 61 in 525) plus three stored samples after it. The three stored
samples always hold ``6 * DTHETA`` of subcarrier, because ``step`` follows
the line period. The ``A0 - 177`` input samples, though, hold
``DTHETA * (1 + e)`` of subcarrier each on a deck that runs fast by a
fraction ``e``, which the nominal constant leaves out: 48 degrees in 625 and
29 degrees in 525 at 1%. ``M`` is ``64 * (A0 - 177) * DTHETA / 2^17``, and
``2^17 - step`` is ``2^17 * e / (1 + e)``, so ``turn`` is first order in
``e``. It leaves out ``(A0 - 177) * DTHETA * e^2 / (1 + e)``, which puts
``line_phase`` behind the mean phase at stored sample 3. On a slow deck
(``e < 0``), where this is the larger, it comes to 0.5, 4.4 and 12.6 degrees
in 625 and 0.3, 2.7 and 7.7 degrees in 525 at 1%, 3% and 5% off speed.
Within the period range that the sync separator accepts it is largest on
lines 6.25% short, where it reaches 20.0 degrees in 625 and 12.1 degrees in
525. The edge's place within its sample adds up to 0.3 degree and the
rounding of ``M`` up to 0.05 degree for each 1% off speed, in either
direction. A change of speed reaches ``turn`` through the line timing filter.

From the lock to the first measured line ``off`` is 0, so ``line_phase``
gives the nominal phase alone. Until a 625 channel's loop has started, and
from a restart to the next start, it is 45 degrees from the mean. The lines stored in that time
start at the same wrong phase, and ``mean_set`` tells the line writer which
lines may serve as comb lines.

One engine serves the four channels one at a time. A channel asks for it three
cycles after the separator presents the line's sample at ``cnt`` 193, and of
the channels that wait the lowest number is served first. A line takes 27
cycles of the engine (12 CORDIC rounds, the comparison, the swing, the
filter, the difference and a serial multiply by ``K``, which forms ``turn``
beside it). The filter step updates ``off`` at the clk edge 11 cycles before
the one that raises the line's ``start_valid``. The engine reads the line's
``step`` in the difference step, so the step must be ready before the line's
sample at ``cnt`` 193. ``start_valid`` is high 30 cycles after the cycle that
presents the sample at ``cnt`` 193 when the engine is free, and at most 110
cycles after it when the other three channels are served first. The
resampler takes the start at the clk edge that ends the ``start_valid``
cycle. The first stored sample is made from the sample at ``cnt`` 237 or
later, which comes at least 44 samples, and so at least 176 cycles, after the
sample at ``cnt`` 193.

Resampler
---------

The first stored line of a channel starts at the edge at which the channel
locks, and every later accepted edge while locked starts the next one. Stored
line ``n`` has ``NS = 726`` samples: 720 active samples and three guard
samples at each end, as far as the comb's horizontal taps reach. Stored sample
``j`` lies, in ``cnt`` units (Q.16, 27 bits), at

``P(j) = ((A0 * 64 - tau - 64 + f6) << 10) + j * step``,

with ``A0`` = 238 (525) or 258 (625), and the line's own ``tau``, ``f6`` and
``step``. Let ``ip = P >> 16`` and ``ph = (P >> 11) & 31``. The output is

``y = clip((sum(C[ph][t] * x[ip - TAPS/2 + 1 + t]) + 512) >>> 10, 0, 1023)``

for ``t`` = 0 to TAPS-1. It is computed when the sample at ``cnt = ip +
TAPS/2`` arrives. Since ``step`` exceeds one sample, a sample completes at
most one output of its channel.

The coefficients are 12-bit signed values in Q.10, 32 phases, from a
Blackman-windowed sinc with a 6.0 MHz cutoff at 27 MHz. Tap ``t`` of phase
``ph`` lies ``t - TAPS/2 + 1 - ph/32`` samples from the output. The window is
centred on the output and is zero at TAPS/2 samples from it. Each phase is
scaled to a sum of 1024 before rounding, every tap is rounded to the nearest
integer with halves rounded up, and the residue is added to the largest tap
of the phase, so that it sums to exactly 1024. At phase 16 taps TAPS/2 - 1
and TAPS/2 are equally large, and the residue goes to tap TAPS/2 - 1. They
are generated, with their generator, as a package of the RTL. TAPS is the
sizing parameter, allowed from 6 to 10, and is 10: each tap costs about 430
cells, and the first synthesis came out below the plan at every allowed
value.

A line runs on past the next accepted edge until its 726th sample is made.
At that edge its position is moved to the new ``cnt``: ``P`` less ``c <<
16``, where ``c`` is the count that the edge's sample ``i0`` has in the old
line. The position can then lie just below zero, and ``ip`` and ``ph`` are
taken from its two's complement value as above. A line ends early only when
its channel unlocks or when the next line's start arrives, and its missing
samples keep what the memory held before. Within the accepted timing error
neither happens to a line of a locked channel (Input timing error).

Line memories and ring addressing
---------------------------------

Each channel owns three ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros. A word holds
three samples: sample ``3w`` in bits 9:0, ``3w+1`` in 19:10 and ``3w+2`` in
29:20; bits 31:30 are written 0. A stored line is 242 words. Lines are
addressed by a ring index ``r``, which counts a channel's stored lines modulo 6
and never uses the video line number. Line ``r`` is held by macro ``r mod 3`` at
address ``256 * (r div 3) + w``. Lines ``m, m-1, m-2`` and ``m, m-2, m-4`` then lie
in three different macros and are read in the same cycle.

Port A writes and port B reads, both on clk. A_DLY and B_DLY are tied to 1,
A_BM and B_BM to all ones, and unused inputs low. The BIST clocks are clk and
both BIST_BM buses are all ones. DOUT of both ports is registered beside the
pins with no logic in between. The port B register feeds the read path, and
the port A register is read only by the BIST compare.

The line writer takes at most one resampled sample a cycle. A first sample of
a line (``rs_first``) starts a new line: ``W`` advances by one modulo 16, its
ring index by one modulo 6, and ``ww`` returns to 0. A word is written in the
cycle after its third sample is accepted, and ``ww`` counts it from that
acceptance. Samples after word 241 of a line are dropped, and so are samples
before the first line start after reset, because ``ww`` resets to 242. A line
is complete when its word 241 is written while its channel is locked, and it
is counted at the first sample of the next line if the burst loop's
``mean_set`` of its channel was high when the line's own first sample was
accepted. For each channel the writer thus counts the complete lines before
line ``W`` that were stored after the loop's mean was set. The count
saturates at 7. In every cycle in which the channel is not locked it is
cleared, and a complete line not yet counted is dropped. Release 1.1 also
clears it while the channel's burst loop restarts (Release 1.1). While BIST_EN is high
the writer drops every sample.

The writer also keeps a header for each ring index of each channel (4 x 6
entries of 11 bits): the line's subcarrier phase and its V-switch. The phase
is the burst loop's ``line_phase``, the burst's mean phase at stored sample
3, the first active sample, in units of 2^-10 cycle, carried there with the
deck's own speed (Burst loop). The V-switch is that of the burst loop, 1 on a
625 line that carries V with its own sign and 0 on one with V inverted, and
it is 0 in 525. The burst loop gives both values for a channel with the
line's start and holds them until its next start, and a first sample of the
channel writes them into the entry of its new ring index. The update of a
line ends before the line's first stored sample is due (Burst loop), so the
entry always belongs to the line that the sample starts. The entries are
cleared by the core domain reset.

The macro wrapper asserts the macro's access rules: one request a port a cycle,
functional accesses only while BIST_EN is low and BIST accesses only while it
is high, no access in the cycle before, at or after a BIST_EN change, and no
read of the address written in the same cycle. The assertions hold from the
first clk edge at which the wrapper has seen its reset low, so a random start
state before the reset acts is not judged.

Read timing and window policy
-----------------------------

ref_hsync and ref_vsync each pass a two-stage synchronizer and an edge
register. ``H`` is the clk edge at which the read side acts on a rising edge of
the synchronized ref_hsync, the third clk edge after the pad changes. ``V`` is
the same edge for ref_vsync. A reference sync that is already high when the
core domain reset is released acts as a rising edge at the release, and gives
an ``H`` (or a ``V``) at the third clk edge after the edge that releases the
reset.

A reference line counter holds the number of the next line and is 1023 after
reset. ``V`` sets it to 0, and each ``H`` gives its line that number and
advances the counter, which saturates at 1023. A line whose ``H`` falls on the
edge of ``V`` is line 0. Lines whose number is below the ring field
``vbi_lines``, as it stands at the line's ``H``, are read but give no output.

The line start ``P`` is the first clk edge at least ``read_start`` cycles
after ``H``, with ``read_start`` as it stands in the cycle before that edge and
a value of 0 taken as 1. With the field unchanged ``P`` follows ``H`` by
``read_start`` cycles. A value lowered below the cycles already counted
while ``P`` is pending gives ``P`` one cycle after it reaches the core, and a
raised value gives ``H`` plus the new value. Releases 1.0 to 1.2 and 2.0 wait for an
exact match of a 12-bit count instead, so a value lowered past the count
gives ``P`` 4,096 cycles plus the new value after ``H``, and the next line
start ends that frame after about half of it. An ``H`` that comes before the
``P`` of the line before it cancels that line start. The largest value of the
field, 4,095 cycles, is shorter than a reference line, so ``read_start`` only
places the line start, and with it the read frame, within the reference
line. At ``P`` the read side takes, for
each channel, the writer's ``W``, its ring index, ``ww`` and the complete-line
count as they stand after the samples accepted before ``P``, and whether the
channel is locked and enabled in ``chan_enable``.

An ``H`` that falls on the clk edge of a pending ``P`` does not cancel it. That
line start is made, and the ``H`` starts the next one.

For each channel the read side keeps the newest comb line ``m`` (modulo 16,
with its ring index). The comb reads lines ``m``, ``m - S`` and ``m - 2S``, and
its output belongs to line ``m - S``. The writer's lead over a line ``n`` is
``L(n) = (W - n) * 242 + ww`` words, with ``W - n`` taken modulo 16 as a signed
value from -8 to 7. The window is

``64 <= L <= (6 - 2S) * 242 - 16``, 64 to 952 words in 525 and 64 to 468 in 625.

By the rules below, the lead over the newest comb line ``n`` of every frame
lies in the window at its ``P``. The writer stores a word every six input
samples (26.2 clk cycles) for the 242 words of a line and then pauses for the
rest of the input line, 44 words in 525 and 46 in 625. From the frame start
``F`` on (Output slot schedule), the reads of a channel take the words of each
comb line at the same rate. The
pause follows the last word of a line, so a writer that is still on line ``n``
writes it to its end without a pause, and within a frame the lead over ``n``
moves only with the timing error of the deck against the reference. At
nominal timing a lead of three words at ``P`` keeps the writer ahead of every
read of line ``n``, and the bottom of the window leaves 61 words (13.6 us)
beyond that for the deck's lines to fall behind during the frame.

At the top, a lead in the window leaves the writer at ``P`` at least 16 words
before the end of line ``n + 5 - 2S``, the last line before the one that
reuses the ring index of the oldest comb line ``n - 2S``. The writer pauses
after that line, so the reads of line ``n - 2S``, which start at ``F``, stay
about 16 + 44 = 60 words (525) or 16 + 46 = 62 words (625) ahead of its
overwrite, 13.3 or 13.8 us, for the deck's lines to come early during the
frame.

At each line start:

* A channel that is not locked, not enabled or in BIST mode is not read.
* A channel that is locked and enabled but not read starts once its
  complete-line count is at least ``S + 3``. It starts at ``m = W + S - 3``
  (``W - 2`` in 525, ``W - 1`` in 625), or one line later when the lead of that
  line is above the window (625 with ``ww > 226``). The count never includes
  line ``W`` itself, so the oldest comb line of the start, ``W - S - 3``, and
  every later one were stored after the burst loop's mean was set. A line
  start that falls after the last word of ``W`` and before the first sample of
  ``W + 1`` therefore waits for a later line start.
* A reading channel advances to ``m + 1`` when ``L(m + 1)`` lies in the window.
  Below the window it repeats line ``m`` and pulses ``repeat``. Above the window
  it goes to ``m + 2`` and pulses ``skip``. If the lead of the line so chosen
  still misses the window, the channel gives the same pulse, stops reading and
  starts again by the rule above at a later line start.

A line stored before the mean is set starts at the wrong subcarrier phase: 45
degrees (28 ns) off in 625, where the first measured line keeps its swing,
and at the nominal phase alone in 525 before the first measured line. As a
comb line it would leak about a fifth of its chroma into Y. A 625 channel
that locks on a measured line therefore gives its first output one line later
than the lock alone would allow, and a channel that locks where bursts are
blanked waits for its first measured lines. A source without colour burst (a
monochrome tape) never has its mean set, so its channel stays locked but is
never read, and gives no output.

A repeat keeps the newest line while the writer moves on by about a line, so
the lead at the next ``P`` is about 242 words higher, and a skip makes it
about 242 words lower. After a repeat or a skip the lead therefore lies at
least 162 words (625) or 646 words (525) from the opposite limit, the
window's width less one line, and the deck's timing against the reference
must move that far before the opposite event.

The new state takes effect at ``P + 2``, and the repeat and skip pulses are one
cycle long there. At ``P + 3`` the read side takes, for every channel, the
writer's header entry of the middle comb line ``M = m - S`` and holds it
until the next ``P + 3``. While a channel is read, the writer stays less than
six lines ahead of ``M``, so the entry cannot be rewritten during the frame.
A channel whose lock or enable falls stops at once: no read of it is issued
from the next cycle on, and reads already made still give their pairs. As
long as the deck's timing against the reference moves within a frame by less
than the margins above, the window ensures that every word read holds its
line and that a read address never equals the write address of the same macro
in the same cycle. Should it, by a fault outside this policy, the read data of
that cycle is not defined, and an assertion in the macro wrapper reports it.

Input timing error
------------------

A deck's timing error is the displacement of its sync edges from a grid of
nominal lines, taken against the reference. Its change from one line to the
next is the line period less the nominal one. The chip accepts the following
error in both standards.

.. list-table::
   :header-rows: 1

   * - quantity
     - 525
     - 625
     - limited by
   * - change of the error from one line to the next
     - at most 107 samples (3.97 us)
     - at most 108 samples (4.00 us)
     - the sync separator's period range
   * - swing of the error, peak to peak, that gives at most one repeat or skip
     - 163.1 us
     - 36.0 us
     - the window's hysteresis
   * - total error, or a steady drift
     - not limited
     - not limited
     - repeats and skips

A locked channel accepts an edge only when its period lies within ``4N``
(Q.6), that is ``N/16`` samples, of the nominal period (Sync separator). An
edge outside that range is ignored, and the channel unlocks when ``c`` passes
``5N/4`` and sets ``sync_lost``. A deck's steady speed error takes its share
of the range, since it lengthens or shortens every line alike. Within that
range every stored line holds its 726 samples, whatever the period does from
line to line. ``T_filt`` is a mean of accepted periods and lies in the same
range, so the largest step is 2.125 samples. With the smallest ``tau`` and the
largest ``f6`` the last sample of a line is then due at ``cnt`` 1806 (625) or
1787 (525) of its own line. The shortest accepted line ends at ``c`` = 1620
(625) or 1608 (525), so the last samples run at most 186 (625) or 179 (525)
samples into the next line. The next line's start comes 30 cycles or more
after that line's sample at ``cnt`` 193 (Burst loop), and so only after every
sample of the line before it has been made. At the nominal period the last
sample is due at ``cnt`` 1712 (625) or 1692 (525), before the line's own end.

The filter decides what stays in the picture. A stored line spans ``725 *
step``, which follows ``T_filt`` and not the line's own period. A line whose
period differs from ``T_filt`` by ``D`` samples is therefore stored stretched
by ``D / T``, and its last active sample lies about ``0.84 D`` input samples
from its place on the tape, while its start is placed by its own edge and the
burst loop. The filter follows a constant rate of change without error and a
change of rate with a time constant of eight lines. A sinusoidal error of 7
us and 16 lines gives ``D`` of up to about 75 samples, so the end of the line
moves by up to 2.3 us against its start. The chip does not correct this.

Within a frame the lead over the newest comb line moves with the writer's
pace against the reads. The writer's pace follows ``step``, which lies within
6.25% of nominal, so during the 53.8 us of a frame's reads the lead moves by
at most 3.4 us. The window leaves 13.6 us for a late deck and 13.3 us (525) or
13.8 us (625) for an early one (Read timing and window policy).

Between frames the lead at ``P`` follows the total error. A repeat or a skip
leaves the lead a window width less one line from the opposite limit, 646
words (525) or 162 words (625). Because the writer pauses at every line
boundary that a span crosses, those leads take at least 163.1 us and 36.0 us
of error. A swing smaller than that gives at most one repeat or skip, and a
larger swing or a steady drift (a deck off speed) gives further repeats or
skips, each at least that far apart in error. The size of the total error is
therefore not limited.

Output slot schedule
--------------------

yc_clk rises on each second falling edge of clk. A launch edge is a clk rising
edge at which yc_clk is high, and only launch edges change the Y/C outputs.
What the receiver sees of this is given in the interface manual (*Hollow-TBC
interface*, Port timing).

Each read line has a frame of 3,156 read slots of two clk cycles, 6,312 cycles
in all. The frame starts at ``F``, the first launch edge at or after ``P + 6``.
Read ``q`` of channel ``c`` (``q`` = 0 to 723) is made at the launch edge
``F + 2 * (118 * (q div 27) + 4 * (q mod 27) + c)`` when the channel is being
read. It reads one word from each of the three macros of channel ``c``, word
``(q + 1) div 3`` of each comb line, and takes sample ``(q + 1) mod 3`` of it,
which is stored sample ``q + 1``. Reads 0 to 3 fill the comb's horizontal taps
and give no output. Read ``q >= 4`` gives output sample ``k = q - 4``, whose
newest horizontal tap is stored sample ``k + 5``.

A frame still running at the next ``P`` ends there. A read due at the launch
edge ``P`` itself is still made, and no read of the old frame follows it. The
next ``P`` follows the next ``H`` by the same ``read_start``, so for every
value of ``read_start`` a frame is complete when consecutive ``H`` are at
least 6,317 cycles (53.5 us) apart, as on every line of a standard reference
(about 7,500 cycles in 525 and 7,552 in 625).

In every 118 slots, slots 0 to 107 carry channels 0 to 3 in turn and 108 to
117 are empty. The pair of read ``q`` is launched at the pad exactly
``LAT = 10`` clk cycles after the read, five slots later. yc_valid is high in
that slot when the read was made, ``q >= 4`` and the line is not blanked, and
yc_chan gives the channel.

The launch slot of read 3 of channel ``c`` is the channel's header slot, four
slots before the first pair of its line. When read 3 is made and the line is
not blanked, that slot carries yc_valid = 0, yc_chan = ``c``, yc_y = 512 plus
the V-switch and yc_c = the phase, from the entry held since ``P + 3``. The
header is launched ``LAT`` cycles after its read, like a pair. It takes the
held entry in the cycle before its launch, so a line start that comes less
than six cycles after the read gives it the next line's entry. That line
start ends the frame before read 4 of channel ``c``, and no pair of the old
line follows the header.

In every other slot, and outside frames, yc_valid, yc_chan, yc_y and yc_c are
0.

Read-to-pin latency
-------------------

The read address and the request tags are registered on the edge before the
read. The latency then counts from the B_CLK edge of the read.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - read: B_CLK edge with B_MEN high
   * - 1
     - DOUT registered beside the macro pins
   * - 2
     - channel select, sample pick and line select
   * - 3
     - horizontal taps from the channel's history, the sum of the two outer
       taps and the sum of all three
   * - 4
     - horizontal low-pass
   * - 5
     - vertical differences, notch chroma and comb chroma candidates
   * - 6
     - line choice
   * - 7
     - blend weight
   * - 8
     - blend
   * - 9
     - Y and C clipped, the header put into its slot, and every other slot
       without a pair zeroed, in the east band
   * - 10
     - launch edge at the pad register

The latency is 10 cycles for every sample, line and channel, within the limit
of 12. Read 3 carries a header tag through the same stages, so a header has
the same latency.

Adaptive comb
-------------

For output sample ``k`` of a line the comb uses the top line ``T = m``, the
middle line ``M = m - S`` and the bottom line ``B = m - 2S``, each at stored
samples ``k + 1`` to ``k + 5`` (horizontal taps ``k - 2`` to ``k + 2``). Each
line ``X`` of T, M and B is filtered by a horizontal low-pass

``lpX = (X[k-2] + 2 X[k] + X[k+2]) >> 2`` in 525 and

``lpX = (87 (X[k-1] + X[k+1]) + 82 X[k]) >> 8`` in 625.

At the 13.5 MHz rate of the stored samples the 525 filter has its null at
3.375 MHz and passes 0.9% of the 3.58 MHz subcarrier. The 625 filter has its
null at 4.43 MHz and passes 0.1% of the 4.43 MHz subcarrier. Its gain at DC is
exactly 1, so a flat field gives no notch chroma. The vertical differences are
``dT = |lpM - lpT|`` and ``dB = |lpM - lpB|``.

The comb chroma ``cc`` is ``(M - T) >>> 1`` when ``dT + thr < dB``, ``(M - B) >>> 1``
when ``dB + thr < dT``, and ``(2M - T - B) >>> 2`` otherwise (samples at ``k``).
The notch chroma is ``cn = M - lpM``. The blend weight is
``alpha = min(16, (min(dT, dB) * gain) >> 4)``, forced to 0 in comb mode and to
16 in notch mode. Then

``C = (cc * (16 - alpha) + cn * alpha + 8) >>> 4``, ``Y = clip(M - C, 0, 1023)``
and the chroma output is ``clip(C + 512, 0, 1023)``.

``thr`` and ``gain`` are the ring fields ``comb_thr`` and ``comb_gain``, and
``comb_mode`` 3 acts as 0. The comb is shared by the four channels. For each
channel it keeps the samples of the last four reads of each line, so that the
taps of output ``k`` come from reads ``k`` to ``k + 4`` of the same frame.

``comb_thr`` acts at the line choice and ``comb_gain`` and ``comb_mode`` at the
blend weight (cycles 6 and 7 of Read-to-pin latency), each from the cycle
after the clk edge at which a new configuration reaches the core. A pair whose
line choice is registered at that edge therefore takes the old ``comb_thr``
with the new ``comb_gain`` and ``comb_mode``.

Resets
------

rst_n asserts every reset asynchronously. In each of the adc_clk, clk and
ring_clk domains a two-stage synchronizer (``tbc_reset_sync``) releases the
chip reset of that domain on the second rising edge of the domain's clock
after rst_n rises. The ring's ``capture_reset`` and ``core_reset`` fields add
two domain resets, so the capture and core domains can each be reset alone.
Each field passes a two-stage synchronizer in every domain that it resets, so
a domain reset alone asserts and releases on the second or third rising edge
of the domain's clock after the ring update. In test mode the synchronizers
are bypassed, the ring fields are ignored, and rst_n drives every reset
directly.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - keeps
   * - chip
     - rst_n low
     - every register of every domain, the ring's configuration to defaults
     - nothing
   * - capture domain
     - ring field ``capture_reset``
     - the capture registers, both sides of the FIFO and the input chain (sync
       separator, line timing, burst loop, resampler); every channel unlocks
       without setting sync_lost
     - the line writer and memories, the read side, the comb, the outputs
   * - core domain
     - ring field ``core_reset``
     - the core pipelines, line timing, locks and windows, both sides of the
       FIFO, the sticky status, the memory BIST; yc_valid falls on a launch edge
     - the ring and its configuration, the yc_clk divider, the capture registers
   * - ring domain
     - rst_n only
     - the ring
     - nothing (it resets only with the chip)

The resets are made in test_control from these sources.

.. list-table::
   :header-rows: 1

   * - reset net
     - clock
     - asserted by
     - resets
   * - ``capture_rst_n``
     - adc_clk
     - rst_n, capture_reset
     - the capture registers
   * - ``fifo_write_rst_n``
     - adc_clk
     - rst_n, capture_reset, core_reset
     - the FIFO write side, its pointer synchronizers and event toggles
   * - ``input_rst_n``
     - clk
     - rst_n, capture_reset, core_reset
     - the FIFO read side and the input chain
   * - ``core_rst_n``
     - clk
     - rst_n, core_reset
     - every other core unit, the status registers, the memory BIST
   * - ``chip_rst_n``
     - clk
     - rst_n
     - the yc_clk divider and the ring's configuration copy in the clk domain
   * - ``ring_rst_n``
     - ring_clk
     - rst_n
     - the ring's shift, update and status synchronizer registers

``chip_rst_n``, ``ring_rst_n`` and the chip reset of the adc_clk domain come
straight from those synchronizers. The other four nets are made from the chip
reset of their domain and from request synchronizers that the chip reset
clears, so after rst_n rises they are released two edges later, on the fourth
rising edge of their clock.

The ring holds the request for ``fifo_write_rst_n`` and ``input_rst_n``
(capture_reset or core_reset) in a register of its own, so that an update that
sets one field and clears the other keeps the FIFO and the input chain in
reset throughout.

A reset of either the capture or the core domain resets both sides of the
FIFO, pointers and pointer synchronizers, and each side is released by its own
synchronizer. The read side raises a ready flag once it is out of reset, and
the write side drops every word until that flag has passed its synchronizer.
Words present at the pads while either side is in reset are therefore never
read, and the first entry after a release has adc_sel high.

While a reset is asserted, the port behind it accepts nothing: yc_valid stays
low, ring shifts and loads are ignored, ADC words are dropped. Because a
domain reset alone asserts on a clk edge, it reaches the output registers
through its synchronizer for assertion as well as release, and no path from
the ring to the Y/C pads bypasses a synchronizer.

BIST_EN of every macro is driven by the register ``bist_en`` in memory_bist.
It loads bist_mode, through a two-stage synchronizer, at every clk edge while
``core_rst_n`` is low, and holds its value otherwise, so it changes only in
reset. It has no reset of its own and is defined once the core domain reset
has been low for three clk edges. rst_n must therefore be held low for at
least three clk cycles with clk running, and bist_mode must not change from
then until the core domain leaves reset.

The scan clock generator is held clear while test_mode is low.

Memory BIST
-----------

With ``bist_en`` set (bist_mode high while the core domain was in reset), one
sequencer in memory_bist starts when the core domain reset is released. It
issues one command a cycle on a bus that is broadcast to a register stage in
each pin channel. Each stage drives the BIST pins of its two macros and
compares their read data, so that no BIST net crosses the die. All twelve
macros run the same commands in the same cycles.

.. list-table::
   :header-rows: 1

   * - element
     - port
     - addresses
     - operations
   * - 0
     - A
     - 0 to 511
     - write 0
   * - 1
     - A
     - 0 to 511
     - read 0, write 1
   * - 2
     - A
     - 0 to 511
     - read 1, write 0
   * - 3
     - A
     - 511 to 0
     - read 0, write 1
   * - 4
     - A
     - 511 to 0
     - read 1, write 0
   * - 5
     - A
     - 0 to 511
     - read 0
   * - 6
     - A
     - 0 to 511
     - write ``P(a)``
   * - 7
     - B
     - 0 to 511
     - read ``P(a)``

Elements 0 to 5 are March C- with solid backgrounds (0 is all zeros, 1 all
ones). Elements 6 and 7 check the port B data and address paths with the
address pattern ``P(a) = {a[4:0], a, ~a, a}`` on the 32 bits of a word. Both
operations at one address follow each other before the address moves on. The
test has 6,144 commands, the first issued at the first clk edge after the edge
that releases the core domain reset and the last at the 6,144th.

A command carries the port, a write flag, the address and 32 bits of data,
which is the value to write or the value that a read must return. The stage
registers it, drives the macro pins in the next cycle, and compares the
registered DOUT of the addressed port with the expected data one cycle after
the macro clock edge. A mismatch sets the sticky fail bit of that macro
(``bist_macro_fail`` bit ``3c + i`` for channel ``c``, macro ``i``). The fail
bits are final four cycles after the last command.

Nine cycles after the last command ``bist_done`` rises and ``bist_fail`` is set
if any fail bit is set. This is the 6,153rd clk edge after the edge that
releases the core domain reset (52 us), and after a chip reset the 6,157th
clk edge after rst_n rises (Resets). Both hold, with the fail bits, until the
next core domain reset, and all three are readable in the ring. While
``bist_en`` is set, the line writer is idle and the read side gives no
output. After a test, functional operation needs a core domain reset with
bist_mode low.

Scan
----

Scan uses mux-D flip-flops in 16 chains, four per shift group. Each
sg13g2_dfrbp and sg13g2_dfrbpq flip-flop of the core is replaced by its scan
twin (sg13g2_sdfrbp, sg13g2_sdfrbpq) of the same drive, whose scan enable is
scan_en, except for the falling-edge flip-flop given below. Group ``g`` holds
chains ``4g`` to ``4g+3``, which use scan inputs and outputs ``4g`` to
``4g+3``. Scan inputs 0 to 15 share adc_a_data[9:0] and adc_b_data[5:0]. Scan
outputs 0 to 15 share yc_y[9:0] and yc_c[5:0] through a test-mode multiplexer
ahead of each output pad.

.. list-table::
   :header-rows: 1

   * - group
     - units
   * - 0
     - adc_capture, resampler, line_writer except its write request registers (west band)
   * - 1
     - sync_separator, line_timing, burst_loop, test_control (south band)
   * - 2
     - line_memory: wrappers, read registers, BIST stages (pin channels), and
       line_writer's write request registers, which feed port A directly
   * - 3
     - register_ring, read_timing, comb, yc_output (north and east bands), and
       memory_bist, whose 63 flip-flops keep the chains of group 1 within 10% of
       those of group 3 since the fixes of the design review added flip-flops
       to line_timing and burst_loop

A flip-flop belongs to the group of the clock multiplexer that its clock pin
reaches through the clock tree and the clock gates. Each group has one
multiplexer on each domain tree that it holds (``clk_g0`` to ``clk_g3``,
``adc_clk_g0``, ``ring_clk_g3``). The flip-flops of the scan clock
generator run on test_clk and are not scanned. Clock gates are sg13g2_slgcp_1
with scan_en on the test enable.

The chains obey these rules:

* A chain length counts flip-flops only, since a lockup latch adds no shift
  cycle. The longest of the 16 chains is at most 10% longer than the
  shortest. Every group has four chains, so the groups hold scan flip-flops
  within 10% of each other too.
* Each group holds 20% to 30% of the scan flip-flops.
* A chain stays within its group. A lockup latch sits between two consecutive
  flip-flops of different domains (clk, adc_clk, ring_clk), and between a
  rising-edge flip-flop and a falling-edge one that follows it. The latch is an
  sg13g2_dllrq_1 with RESET_B tied high and GATE_N on the clock of the
  launching flip-flop, so it holds the launched bit while that clock is high.
  A falling-edge flip-flop that feeds a rising-edge one needs no latch.
* The falling-edge flip-flop of the yc_clk divider is scanned, but neither
  heads nor ends a chain, because its port would lose half a shift period.
* No chain ends on the first stage of a synchronizer.

The scan clock generator in test_control makes the four group clocks from
test_clk. Each group clock is the output of a register on test_clk, passed by
the group's scan clock mux (``u_scan_clk0_mux`` to ``u_scan_clk3_mux``), which
selects the shift phase of the group while ``capture_mode`` is 0 and the
capture phase while it is 1. In shift ``scan_clk0`` and ``scan_clk2`` come from
rising-edge registers and ``scan_clk1`` and ``scan_clk3`` from falling-edge
registers, so from a clear start they rise at 0, 5, 10 and 15 ns and repeat
every 20 ns. In capture all four follow the capture phase, which toggles on
the rising edges of test_clk. The generator's registers are not scanned, and
test_mode low clears them asynchronously and holds them clear.

At every rising edge of test_clk in test mode the generator is in one of four
cases, taken in this order:

* first edge, where ``started`` is 0, which holds only at the first rising
  edge after test_mode rises
* drain end, where ``draining`` is 1
* drain start, where scan_en differs from the mode, that is scan_en equals
  ``capture_mode`` (scan_en 1 with ``capture_mode`` 1, or scan_en 0 with
  ``capture_mode`` 0)
* running, at any other edge

.. list-table::
   :header-rows: 1

   * - register
     - first edge
     - drain start
     - drain end
     - running
   * - ``started``
     - 1
     - 1
     - 1
     - 1
   * - ``capture_mode``
     - inverse of scan_en
     - kept
     - inverse of scan_en
     - kept
   * - ``draining``
     - 0
     - 1
     - 0
     - 0
   * - ``shift_phase0``
     - scan_en
     - 0
     - 0
     - inverted when ``capture_mode`` is 0, else kept
   * - ``shift_phase2``
     - 0
     - 0
     - 0
     - ``shift_phase0`` when ``capture_mode`` is 0, else kept
   * - ``capture_phase``
     - inverse of scan_en
     - 0
     - 0
     - inverted when ``capture_mode`` is 1, else kept

At every falling edge of test_clk in test mode ``shift_phase1`` takes
``shift_phase0`` and ``shift_phase3`` takes ``shift_phase2``, in every case.

The first edge takes the mode from scan_en and is also the first edge of that
mode, with no drain: ``scan_clk0`` rises in shift, and all four group clocks
rise in capture. In capture the select of each scan clock mux rises at the
same edge as the capture phase, and since the shift input of the mux is low,
its output rises once.

A later change of scan_en is handled by a drain. Its first rising edge (drain
start) clears ``shift_phase0``, ``shift_phase2`` and ``capture_phase``, and
the falling edge after it copies the cleared phases into ``shift_phase1`` and
``shift_phase3``. At the second rising edge (drain end) all five phases are
low, so ``capture_mode`` changes while both inputs of every scan clock mux are
low. The third rising edge is the first edge of the new mode: ``scan_clk0`` in
shift, all four together in capture. From the drain start on, a group clock
that is high falls at the edge at which it would have fallen in the old mode,
and none rises.

The tester's sequences in the interface manual (*Hollow-TBC interface*, Scan
test) change scan_en only after a load or an unload that ends low after whole
shift cycles, or after a whole capture pulse. A load or an unload that ends so
leaves ``scan_clk2`` and ``scan_clk3`` high, and they fall at the drain start
and at the falling edge after it. A change made elsewhere is not protected by
the drain. If test_clk was stopped high in shift, the falling edge that comes
before the drain start still acts as in shift, so ``scan_clk1`` or
``scan_clk3`` can rise with scan_en already at its new value. If test_clk was
stopped low in the middle of a shift cycle, the drain clears a rising-edge
phase before it rises, and groups 2 and 3 shift once fewer than groups 0 and
1.

The falling-edge flip-flop of the yc_clk divider in group 3 shifts on the fall
of ``scan_clk3``, which comes after the last rising edge of a load. Its last
load shift therefore falls in the first drain period, after scan_en has
fallen. Its scan enable is not scan_en but ``test_mode & ~capture_mode``, a
gate that scan insertion adds for every falling-edge flip-flop. The mode
changes only at the drain end, so the flip-flop takes its last load shift in
the drain and holds the pattern's bit in capture. In capture its enable is
low, and it captures on the fall of the capture pulse, which is why a capture
must be a whole pulse. After an unload it shifts once more in the drain, when
its bit has already been unloaded. In func and bist test_mode is low, so its
enable is low as that of every other scan flip-flop.

The falling edge of test_clk through its input pad lags its rising edge, so
the spacing of consecutive group clocks, taken between their mean arrivals at
their registers with test_clk at 50% duty, is allowed to lie within 5.0 ns
+/- 1.3 ns at every corner.

Floorplan, grid and clock structure
-----------------------------------

The die measures 2,512 x 3,386 um. Around the core of 1,751.04 x 2,623.32
um lie a gap of about 60 um for the core ring, the pad ring of 180 um and a
band of 140 um for the bond pads and the seal ring. The pads follow the pad
map of the interface manual, each clock pad at the centre of its edge's pad
row. The derivation is given in *Hollow-TBC floorplan*.

The macros stand in two columns of six, unrotated, paired in each column
(lower MX, upper R0) so that both face their pins into a shared 150 um pin
channel, with 20 um between pairs and a 40 um gap between the columns.
Macro k (channel k / 3, macro k mod 3) stands in column k / 6 at row k mod 6
from the south. Every macro has a 10 um keep-out.

The west band (170 um) holds adc_capture, the resampler and line_writer. The
south band (408 um) holds sync_separator, line_timing and burst_loop at its
west end, and test_control and memory_bist at its east end. The north band
(406 um) holds the ring, read_timing and the reset synchronizers, and the
east band (169 um) the comb and yc_output. line_memory takes the pin
channels. No region, pin channel or the spine is placed above 65% cell
density, and (cell area + macro area) / core area is 53% +/- 3 points after
placement.

clk enters at the north edge centre and runs down a spine in the column gap,
with branches along the pin channels. Signals route on Metal2 to Metal5, and
only Metal5 crosses the macros. The grid has Metal1 rails, Metal5 straps
between the rails over the whole core and across the macros' Metal4 supply
pins, TopMetal1 and TopMetal2 straps, and a core ring on both top metals
joined to the pad ring, which carries VDD and VSS from the four VDD and four
VSS pads. The trees of every domain, the yc_clk divider and the scan clock
feeds are described in *Hollow-TBC clock structure*.

Planned size
------------

The plan estimated 35,000 cells and the requirements about 32,000. The first
synthesis gave 24,425 cells at TAPS = 8 and 25,292 at TAPS = 10, chiefly
because the shared comb, the register ring and the BIST sequencer are far
smaller than estimated. TAPS is therefore 10. The comb's 625 low-pass then
added about 800 cells, and the planned size is 26,100 cells at synthesis,
before scan, clock tree and repair. The core outline is
set at RTL freeze from the measured cell area.

The changes after the freeze (*Hollow-TBC design review*, second reading)
added the line header table and the burst loop's swing handling, about 2,600
cells, and synthesis now gives about 28,700 cells. The planned size of 26,100
is kept as the freeze figure. The core outline stays, and the placed
utilization rises from 52.6% to 53.6%, within the floorplan check's 3 points
of the 53% target. The line ends of review item C9 then added 94 registers
(the held steps of line timing, the line length of the sync separator and
its copy in the resampler), and synthesis gives 29,276 cells, 0.26% more
cell area.

The sign-off limits set 64,000 cells, twice the requirements' estimate, on
purpose: synthesis settings alone move a count by half, so that figure bounds
the netlist rather than plans it. The planned size above is the one that the
measured count is read against. The die area is limited to 8,506,000 um2,
the frozen outline.

RTL freeze
----------

The RTL is frozen at the layout of the first full pass, whose figures are
the README's. At freeze the placed utilization is 52.6% ((cell area + macro
area) / core area; 53.7% at the end of the flow, with the tree and repair
cells), the core is 1,751.04 um wide and 2,623.32 um tall (aspect 1.50), and
the die is 2,512 um by 3,386 um (8.51 mm2), seal ring and bond pads
included. After the freeze an RTL change needs a reason from a report, a
review or a failing test, named in its commit.


Release 1.1
-----------

Release 1.1 is release 1.0 with one change to the line writer's complete-line
count, made as a metal-only change of the released layout (*Hollow-TBC
integration notes*, Release 1.1). Every other section of this document holds
for both releases, and the RTL of release 1.0 is the frozen reference that
the change is made against.

A restart of a 625 channel's burst loop (Burst loop) sets the channel's
``restart`` bit, which holds until the update of the next start. The lines
stored from the restart to that start begin 45 degrees from the mean phase,
and the three missed lines before the restart carry whatever phase error
caused it. In release 1.0 ``mean_set`` stays high through a restart, so all
of these lines count towards the read start of C3, and all three comb lines
of a start can be among them. Release 1.1 adds this rule:

* In every cycle in which ``restart`` of a channel is set, the line writer
  clears the channel's complete-line count and drops both the line being
  written and a complete line not yet counted, exactly as in a cycle in which
  the channel is not locked. Writing, the headers, ``W``, its ring index and
  ``ww`` go on unchanged.

The burst loop gives ``restart`` to the line writer as ``loop_restart[c]``.
A restart is set at the engine's swing step of the fourth missed line (R),
which comes before R's first stored sample, and is cleared at the filter step
of the start line, which ends before the start line's first stored sample.
The count register is cleared at the clk edge after the one that sets
``restart``, so a line start ``P`` in that one cycle still takes the count
from before the restart, and every later ``P`` takes a count of 0 until
lines are counted again. The consequences are:

* A channel that is not yet read when the restart is set starts only once
  ``S + 3`` complete lines have been stored after the new start, the start
  line being the first of them. Its oldest comb line is therefore the start
  line or a later one, and neither the missed lines before the restart nor
  the lines of the restart are comb lines of that start. In 625 the read
  starts at the first ``P`` after the first stored sample of the fifth line
  after the start line, five to six input lines after the start line's first
  stored sample.
* A channel whose read started before the restart goes on reading without a
  break, repeat or skip, because the read side looks at the count only to
  start a channel. This also holds for a read that starts during the three
  missed lines before R, since those lines are known as a restart only at
  the fourth. The lines from the first missed line to the new start then pass
  through the comb in turn, and the outputs whose comb lines they are carry
  chroma in Y, about a fifth of it for one line 45 degrees off among lines
  at the mean, and more than half where the middle line itself is off or the
  V-switch was lost. They are the outputs of the lines from the first miss
  to the start plus ``2S`` more. A restart takes at least four lines and has
  no fixed upper bound, since missing or blanked bursts postpone the start
  (up to 11 lines across the burst blanking of the vertical interval).
  Stopping the read would blank those outputs instead. The lines just after
  a tape edit carry the edit's phase jump in both releases, and a dropout of
  a whole group of lines in the middle of a picture is the larger fault for
  a recorder downstream, which aligns to the reference line by line, so the
  read is not stopped. If the window later misses and the channel stops
  reading, it starts again by the first rule.
* 525 has no restart. Its burst has no swing, the loop has no V-switch to
  lose, and ``restart`` is never set, so a 525 channel works exactly as in
  release 1.0. A subcarrier jump at a 525 tape edit is followed by the loop
  filter, and ``mean_set`` stays high through it.

The C3 rule (a read starts only on lines stored after the mean is set) and
the C10 rule (four misses in a row restart the loop) hold unchanged in both
releases. The rule above only keeps the C3 guarantee across a restart.

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and is laid out again for power:
its functional power at the workload (the design bench's ``workload`` run in
func mode at the typical corner, with the loads and drivers above and
extracted wires) is at most 62.8 mW, with setup slack of at least +0.42 ns and
hold slack of at least +0.10 ns at sign-off. Die, pads and pad map, macros,
power grid, clock structure and scan architecture are those of release 1.0,
and every other target above holds. Clock gates stand on the enables of the
registers (*Hollow-TBC power*, Clock gates). Their test enable is scan_en, so
shift clocks every scan flip-flop, and in capture a gated flip-flop loads only
when its enable is high. The chains keep their count, groups and length rule
and take a new order.

Release 2.0
-----------

Release 2.0 is the single-port derivative of release 1.1. In func mode its
pins behave as release 1.1's cycle for cycle: the same Y/C words, yc_valid and
yc_chan on the same launch edges, the same ring status, a read-to-pin latency
of 10 cycles on all outputs, and the same bist_done, bist_fail and fail bits
at the end of a BIST run. Each line memory is an
``RM_IHPSG13_1P_512x32_c2_bm_bist`` (416.64 x 191.34 um) behind the wrapper
``tbc_sram_1p``, with the words, addresses and ring indexing of Line memories
and ring addressing. The change is confined to line_memory, the wrapper,
memory_bist and bist_stage, and to the clocks of memory_bist and of part of
line_writer, which move to scan group 2 (Scan groups). Every other section
holds for release 2.0 where this one does not replace it.

Port A is the macro's only port. A_DLY is tied to 1, A_BM and A_BIST_BM to
all ones, and A_CLK and A_BIST_CLK to clk. A read raises A_MEN and A_REN and a
write A_MEN and A_WEN, not both at one edge, so the macro does not write
through. A_DOUT changes only at a read and holds through writes and idle
edges, as B_DOUT of the two-port macro does.

Access pattern
~~~~~~~~~~~~~~

A request at edge ``E`` is one that the macro takes at the A_CLK edge ``E``.
The read side and the line writer register it at ``E - 1``, as in release 1.1.

.. list-table:: Requests of channel ``c`` (macros ``3c`` to ``3c + 2``)
   :header-rows: 1

   * - figure
     - value
   * - reads
     - read ``q`` takes one word of each of the three macros at the launch
       edge ``F + 2 * (118 * (q div 27) + 4 * (q mod 27) + c)``
   * - distance between reads
     - 8 cycles within a group of 27 reads and 28 between groups (27 reads
       in 236 cycles), at least 6 across a line start, since a frame's last
       read is at or before ``P`` and the next frame's first at ``F >= P + 6``
   * - longest run of edges with the three macros read
     - 1, because reads fall on launch edges only and launch edges alternate
       with the other clk edges
   * - writes
     - one word of one macro, at the edge after its third sample. The
       writer makes at most one write an edge for all channels.
   * - distance between writes
     - at least 3 cycles (three accepted samples a word, one a cycle), at
       least 12 with the capture block's spacing of a channel's samples, 26.2
       on average over the 242 words of a line

A write that meets a read of its macro at ``E`` finds the macro free at ``E +
1``, since no macro is read there, and the next write of its channel comes at
``E + 3`` at the earliest. A write thus waits one cycle and no longer, a new
write of a channel never arrives while the previous one waits, and one entry
per channel is enough. Only the channel read at ``E`` can hold a write back,
so at most one write waits in the whole chip at any edge. During a frame
about one write in nine meets a read of its channel (27 read edges in 236).
The design bench's workload run holds back 985 of its 17,088 writes, all
of them among the 10,789 writes made while every channel is read (9.1%), and
every macro waits between 59 and 107 times.

Write deferral
~~~~~~~~~~~~~~

Each channel has one pending-write entry in line_memory (``g_channel[c]``).

=================== ==== ==================================
register            bits content
=================== ==== ==================================
``pending_valid``   1    a write of the channel waits
``pending_macro``   2    macro ``i`` of the channel (0 to 2)
``pending_address`` 9    slot bit and word
``pending_data``    30   the three samples
=================== ==== ==================================

At each edge the wrapper of macro ``k = 3c + i`` serves one request on port A,
in this order: the read (``read_enable[k]``), the channel's waiting write when
it is for macro ``i`` (``pending_write``, which is ``pending_valid`` with
``pending_macro`` equal to ``i``), a new write (``write_enable[k]``).
A new write that is not served raises ``write_wait`` (``write_enable &
(read_enable | pending_write)``), and the channel's entry takes
``write_address``, ``write_data`` and ``i`` at that edge. An entry that is not
loaded at an edge is empty after it: ``pending_valid`` loads at every edge,
and the other 41 bits load only with ``write_wait``, so they stand behind
clock gates. A waiting write goes before a new
write of its macro, so the writes of a channel reach a macro in order, and a
new write to another macro of the channel goes ahead at the same edge on that
macro's port.

=============== ================= ================ =============== ======================
``read_enable`` ``pending_write`` ``write_enable`` port A          entry loads
=============== ================= ================ =============== ======================
0               0                 1                new write       nothing
0               1                 0                waiting write   nothing
1               0                 0                read            nothing
1               0                 1                read            the new write
0               1                 1                waiting write   the new write
1               1                 0 or 1           read            the waiting write is lost
=============== ================= ================ =============== ======================

The last two rows need a request of the channel at the edge after a write of
it was held back, which the access pattern excludes, and the wrapper asserts
both: ``pending_overrun`` fails on a new write of a macro whose write waits,
and ``pending_read`` on a read of it. The wrapper keeps release 1.1's
assertions of the BIST_EN rules (``one_request``, ``functional_in_bist``,
``bist_in_functional``, ``bist_en_quiet``, ``bist_en_settled``), asserts that
no BIST write raises A_BIST_REN (``bist_write_through``), and asserts that no
read addresses the word whose write it holds back (``no_collision``).

The wrapper drives A_MEN from ``read_enable | pending_write | write_enable``,
A_REN from ``read_enable`` and A_WEN from ``~read_enable & (pending_write |
write_enable)``. A_ADDR takes the read address, the entry's address or the
write address, and A_DIN the entry's data or the write data, in the order
above, with bits 31:30 at 0. These multiplexers sit beside the input pins and
are the only logic added ahead of the macro. Release 1.1's sign-off leaves at
least +3.05 ns of setup slack at the slow corner on the functional macro
inputs, the worst being the read address from read_timing.

Read after write
~~~~~~~~~~~~~~~~

The only read that meets a waiting write is the read that holds it back, at
the same edge, and it returns the words as they stand before the write, as
release 1.1 does for every address but the one being written. A read of that
address at that edge is the collision that the window excludes (Read timing
and window policy), for which release 1.1 defines no data and release 2.0
returns the old word. The next read of the channel comes at least six edges
later, after the write, and returns the new word. No bypass is needed, and
none is built. Should a later change let a read follow a waiting write, the
bypass belongs in the channel select stage after the read register.

A_DOUT goes straight into the wrapper's 32-bit read register ``read_data``,
placed beside the pins. A_CLK to A_DOUT is 6.3 to 6.5 ns at the slow corner
in the kit's Liberty, against 6.6 ns for the two-port macro, whose read
register had +0.88 ns of setup slack in release 1.1, too little for a
multiplexer. The read-to-pin table holds with the read at the A_CLK edge with
A_MEN and A_REN high, and the outputs keep their cycles.

Ordering and loss
~~~~~~~~~~~~~~~~~

No event but a reset acts on an entry, and the entries are reset with the
core domain, as the line writer's request registers are.

.. list-table::
   :header-rows: 1

   * - event
     - waiting write
     - pins against release 1.1
   * - end of a line
     - word 241 waits like any other word. The complete-line count comes from
       the writer's registers, not from the macro.
     - equal
   * - lock loss, loop restart, capture domain reset
     - made at the next edge. Writer and entries are in the core domain and
       only the count and the read side react.
     - equal
   * - BIST_EN change
     - none, since BIST_EN changes only while the core domain is in reset,
       which clears the entries
     - equal
   * - core domain reset, chip reset
     - dropped when the reset asserts in the cycle in which it waits, where
       release 1.1 has made it one edge earlier
     - equal within the accepted timing error

Both releases drop the request registered at the edge before a reset asserts.
A waiting write kept through the reset would fall on the first edge in reset,
at which ``bist_en`` can change, so the entry is cleared instead.

After a core domain or chip reset the channels are unlocked, their
complete-line counts are 0 and ``ww`` is 242, so the writer stores nothing
until a line start, and a channel is read again only from ``S + 3`` complete
lines counted after the reset. Its comb lines are stored after the reset
with all their words written, so a dropped word is written again before any read
of its slot. A line stored after the reset that ends early keeps its missing
words from the slot's previous line (Resampler), and there release 1.1 can
return the word that release 2.0 dropped. Such a line needs a timing error
beyond the accepted one (Input timing error). It is the only case found in
which the pins can differ from release 1.1's.

Memory BIST
~~~~~~~~~~~

The sequencer, its command order and its timing are release 1.1's (Memory
BIST), with all elements on port A through the BIST pins. Element 7 reads
``P(a)`` through port A, which checks the data and address paths of the one
port. A command carries a write flag, the address and 32 bits of data, and no
port bit, so memory_bist has 62 registers, release 1.1's less
``bist_cmd_port``. Each stage registers the command (``valid``,
``bist_write``, ``bist_address``, ``bist_data``), drives A_BIST_MEN from
``valid``, A_BIST_WEN from ``bist_write`` and A_BIST_REN from its inverse on
both of its macros, and carries the read flag and the expected data along
in ``check_1``, ``check_2``, ``expected_1`` and ``expected_2``. One cycle
after the macro edge it compares the wrapper's ``read_data`` with
``expected_2`` and ORs a mismatch into ``fail``. The test keeps its 6,144
commands and the edge at which ``bist_done`` rises (Memory BIST, Resets), and
the design bench's bist run reports it done after 52.1 us, within its 200 us.
``bist_fail`` and ``bist_macro_fail`` (bit ``3c + i`` for channel ``c``,
macro ``i``) appear in release 1.1's ring status bits. Every register of a
stage loads only while ``bist_en`` is high and is cleared by the core domain
reset.

The datasheet allows no read, write or write-through in the cycle before and
the cycle after a change of A_BIST_EN. ``bist_en`` changes only while the core
domain is in reset (Resets), which clears the stages, the entries and the
functional request registers, and while it is high the writer drops all
samples and the read side issues no read.

Registers and power
~~~~~~~~~~~~~~~~~~~

=================================== ============= =========== =====================================
registers of line_memory            release 1.1   release 2.0 enable in release 2.0
=================================== ============= =========== =====================================
request tags and line select        61            61          none
read registers                      384           384         none, A_DOUT goes straight in
port A BIST read registers          384           0
BIST stages                         684           666         ``bist_en``
pending-write entries               0             168         ``write_wait``, except ``pending_valid``
total                               1,513         1,279
=================================== ============= =========== =====================================

The stages lose their port bits (3 each). The 1,092 registers that never
changed in release 1.2's workload included the stages' 684 and the port A
BIST read registers' 384. In release 2.0 synthesis puts the 830 registers
with an enable (666 in the stages, 164 in the entries) behind 139 clock gates
of five or six bits each, and 449 are ungated. At release 1.2's figures of
4.41 uW for an ungated and 1.04 uW for a gated register, the line memories'
registers draw about 2.9 mW at the workload instead of 7.3 mW (an estimate).
memory_bist keeps 56 of its 62 registers behind 11 gates, as in release 1.2.

The line writer's held samples and word counters (112 registers) lose their
gates in group 2 (Scan groups). Synthesis gates no write_clk register whose
enable comes from a line_writer input, because the unit constraints time
those inputs to clk only, as the write request registers of release 1.2
show. line_writer keeps 292 of its 483 registers behind gates, against 404 in
release 1.2, which costs about 0.38 mW at the figures above (an estimate).

Scan
~~~~

Every load and the capture pulse clock the macros with the requests that the
chains carry (design review P1). The wrapper applies the deferral rule to
them, so port A makes one access at most: a read where a loaded
``read_enable`` bit is set, else the loaded entry's write, else a loaded
write request. The entries capture the write that the rule holds back, or go
empty, and the read registers capture A_DOUT as the last read before the
pulse left it. A_REN is raised only for a read, so A_DOUT holds a word of the
macro and no write data. The gated entry and stage registers load in
capture only when their enable is high (Release 1.2).

The mode-change bench flushes zeros through all chains and then sets all
words and the read output of each macro to 0, one read output a macro instead
of two. Every address, data bit and enable that reaches a macro in the
measured load and capture then comes from a known pattern bit, the words
read are known, and so are the captured read registers.

Scan groups
~~~~~~~~~~~

The line memories lose 234 scan flip-flops and memory_bist one, so group 2
would fall to 1,330 while the other groups keep up to 1,634. A chain stays
within its group and every group has four chains, so no chain order can bring
the lengths within 10% (design review S1). Two sets of registers therefore
move onto ``clk_g2`` by their clock ports: memory_bist, whose ``clk`` port
takes ``clk_g2`` in tbc_core, and the line writer's word assembly
(``writer_words``, ``lane`` and ``held``), which runs on ``write_clk`` beside
the write request registers. memory_bist's two result registers
(``bist_done`` and ``bist_fail``) stay in group 3 on a ``result_clk`` port that
takes ``clk_g3``, because the shift constraints time the bist_done and
bist_fail pins against group 3's clock, and a launch from group 2 missed them
by 14.6 ns in the first layout. In func mode every group clock is clk, so the
paths between the moved registers and their neighbours stay single-clock
paths. In shift they are cut as every other path between groups (Scan).

.. list-table::
   :header-rows: 1

   * - group
     - units and scan flip-flops
     - total
   * - 0
     - adc_capture 250, resampler 946, line_writer 312 (line counters, line
       headers, complete-line counts), test_control 6
     - 1,514
   * - 1
     - burst_loop 765, sync_separator 571, line_timing 262, test_control 6
     - 1,604
   * - 2
     - line_memory 1,279, line_writer 171 (word assembly and write request),
       memory_bist 60
     - 1,510
   * - 3
     - comb 857, read_timing 322, register_ring 301, yc_output 24,
       memory_bist 2, test_control 2
     - 1,508

The chains of the placed layout hold 377 to 401 flip-flops, 6.4% apart, and
the groups 24.6% to 26.1% of the 6,136 scan flip-flops, with three lockup
latches.

Layout
~~~~~~

The RTL keeps what the floorplan and the benches rely on:

* one wrapper per macro, with the macro at
  ``u_core.u_line_memory.g_pair[p].g_macro[s].u_sram.u_macro`` for macro
  ``k = 2p + s`` (channel ``k div 3``, macro ``k mod 3``), the path by which
  the floorplan and the fault bench find it
* ``read_data`` beside A_DOUT with no logic in between, and the port A
  multiplexers beside the input pins
* one BIST stage per macro pair (``g_pair[p].u_bist``) in the pair's pin
  channel
* one entry per channel (``g_channel[c]``), placed with line_memory in the
  pin channels

In release 1.0's arrangement macro ``k`` lies in pair ``k div 2``, so the
three macros of a channel face two pin channels, and channels 0 and 1 share
the pin channel of pair 1, and channels 2 and 3 that of pair 4. An entry
placed with two of its macros then sends 41 nets (address, data and the
drain select) across a macro pair to the third, 164 nets in all. The
derivative keeps one entry per channel and release 1.0's arrangement, and the
floorplan counts those nets in the crossing channels that it sizes (design
review S2).

Release 2.1
-----------

Release 2.1 is release 2.0 with its scan pins timed at the pins and three
repairs of the RTL: the confirming samples of a sync crossing and the field
threshold of N/4 (Sync separator), and the line start of a ``read_start``
lowered while ``P`` is pending (Read timing and window policy). Its pins
behave as release 2.0's in func mode cycle for cycle except where these
rules act, and its pads, bond pad centres and die are release 2.0's. In shift and capture every scan input's
0 ns and 8 ns and every scan output's 8 ns count from the test_clk edge at
the pin that makes the group's edge, so the scan clock generator's and the
group muxes' insertion counts against the budgets. The tester's timing is
given in *Hollow-TBC interface*, Scan test. The
line writer's word assembly (``words``, ``slot`` and ``samples`` of each
channel, 120 flip-flops on write_clk) stands behind one clock gate for each
channel, which opens for a sample of the channel that starts a line or falls
inside one, and which scan_en opens in shift.

Scan groups of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending crossings of the sync separator (Sync separator) add 139
flip-flops to group 1, which would then hold 1,743 scan flip-flops against
1,508 in group 3, and a chain stays within its group, so no chain order could
keep the lengths within 10%. The separator's stages 1 and 2 (``s1_*`` and
``s2_*``, 101 flip-flops), which compute the crossing's fraction and have no
enable, therefore run on its second clock port, ``result_clk`` (the name
that the unit constraints clock beside ``clk``), which takes ``clk_g2`` in
tbc_core, and shift in group 2, whose branch already reaches the south band
at memory_bist. The rest of the separator stays on ``clk``. No enable of its
registers comes from stages 1 and 2, and synthesis gates an enable only
where it comes from the register's own clock, so every clock gate of the
unit stands. In func mode every group
clock is clk, so the paths between the two stages and the rest of the
separator stay single-clock paths; in shift they are cut as every other path
between groups (Scan).

.. list-table::
   :header-rows: 1

   * - group
     - units and scan flip-flops
     - total
   * - 0
     - adc_capture 250, resampler 946, line_writer 312, test_control 6
     - 1,514
   * - 1
     - burst_loop 765, sync_separator 609, line_timing 262, test_control 6
     - 1,642
   * - 2
     - line_memory 1,279, line_writer 171, sync_separator 101 (stages 1
       and 2), memory_bist 60
     - 1,611
   * - 3
     - comb 857, read_timing 322, register_ring 301, yc_output 24,
       memory_bist 2, test_control 2
     - 1,508

That gives 6,275 scan flip-flops, chains of 377 to 411 (9.0%) and groups of
24.0% to 26.2%.


Release 1.3
-----------

Release 1.3 is release 1.2 with the three repairs of release 2.1: the
confirming samples of a sync crossing and the field threshold of N/4 (Sync
separator), and the line start of a ``read_start`` lowered while ``P`` is
pending (Read timing and window policy). It is the latest release of the
two-port design. Its pins behave as release 1.2's in func mode cycle for
cycle except where these rules act. Die, pads and pad map, macros, power
grid, clock structure, scan architecture, scan constraints and tester timing
are those of release 1.2, and so are its goals: at most 62.8 mW at the
workload, setup slack of at least +0.42 ns and hold slack of at least
+0.10 ns at sign-off.

Scan groups of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pending crossings add 139 flip-flops to the separator, which shifts in
group 1. Group 1 would then hold 1,743 scan flip-flops against 1,564 in
group 2, and the chains would differ by 11.4%. The separator's stages 1 and
2 (``s1_*`` and ``s2_*``, 101 flip-flops, no enable) therefore run on its
``result_clk`` port fed by ``clk_g2`` in tbc_core and shift in group 2, as
in release 2.1. In func mode every group clock is clk, so the paths between
the two stages and the rest of the separator stay single-clock paths; in
shift they are cut as every other path between groups (Scan).

.. list-table::
   :header-rows: 1

   * - group
     - units and scan flip-flops
     - total
   * - 0
     - resampler 946, line_writer 432, adc_capture 250, test_control 6
     - 1,634
   * - 1
     - burst_loop 765, sync_separator 609, line_timing 262, test_control 6
     - 1,642
   * - 2
     - line_memory 1,513, sync_separator 101 (stages 1 and 2),
       line_writer 51
     - 1,665
   * - 3
     - comb 857, read_timing 322, register_ring 301, memory_bist 63,
       yc_output 24, test_control 2
     - 1,569

That gives 6,510 scan flip-flops, chains of 392 to 417 (6.4%) and groups of
24.1% to 25.6%.
