Design review
=============

The plan was reviewed before design work by reading only, against the
requirements: ordinary operation, limits, errors and mode changes, and the
budgets. Each finding below gives its failing case, the fix taken into the
specification, and the test or run that covers it. The column "covered by"
names what exists in the repository; a run that is still to come says so.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The west band (170 x 1,959 um, 0.333 mm2) would hold about 20,000
       cells (0.39 mm2), 105% to 116% full, while the other bands are near
       10%.
     - serious
     - sync_separator, line_timing and burst_loop move to the west end of
       the south band; pin channels shrink to 150 um so the north and south
       bands grow to about 400 um; no region above 65% density.
     - The floorplan check in CI (``scripts/check_floorplan.py``) reports the
       cell density of each region after placement and fails above 65%.
       Global route overflow in the west band: first full pass.
   * - R2
     - Addressing the ring by video line number: in 625, lines 624 and 0 map
       to the same slot, and at a frame wrap two reads fall on one B port in
       one cycle.
     - serious
     - A per-channel ring index counts stored lines modulo 6; the video line
       number is never used for addressing (*Hollow-TBC specification*, Line
       memories and ring addressing).
     - Bench runs ``bars525`` and ``bars625`` cross a vertical interval of
       the input; the SRAM wrapper asserts one request a port a cycle and no
       read and write of one address in a cycle.
   * - R3
     - Output data and yc_clk leaving on the same edge through 16 mA pads
       leave no hold margin at the receiver (the next word arrives 1.35 ns
       before the capturing edge).
     - serious
     - The yc_clk divider runs on the falling edge of clk, so each launch
       comes half a clk period after a yc_clk rise (5.2 ns setup room, 4.24 ns
       hold room); output budgets have a 0 ns minimum.
     - The output constraints carry ``set_output_delay -min`` on every yc
       port; sign-off timing at both corners: first full pass. The bench
       receiver captures at yc_clk rises and checks launch edges.
   * - R4
     - One fixed start phase for every stored line leaves chroma equal on
       the comb lines, so C is 0 and a colour field stays in Y.
     - serious
     - The burst loop starts each line at the standard's nominal phase for
       that line (180 degrees a line in 525, 270.576 degrees in 625, see V1)
       and removes only the deck's error.
     - Bench runs ``bars525`` and ``bars625`` with a limit on subcarrier
       left in Y; the input chain unit bench's antiphase check.
   * - R5
     - Scan ports timed from the test_clk pin cannot meet 8 ns: a group 1
       scan input is 3 ns late before its pad delay.
     - serious
     - Each scan port is timed against its own group's clock; the tester
       drives and strobes group g's pins 5g ns after group 0's.
     - The shift and capture constraints time each scan port against its
       group clock; the shift simulation (``tests/scan``) uses that tester
       timing. Shift-mode sign-off timing: first full pass.
   * - R6
     - In shift, functional D-pin paths between groups are timed across a
       quarter-period offset (-2.75 ns for a 7.5 ns stage).
     - serious
     - In shift only, D-pin paths between different group clocks are false
       by group clock pair, because scan_en holds every scan mux on SI; a
       macro, its wrapper and its read registers stay in one group.
     - The shift constraints name the exceptions by group clock pair with
       that reason; the shift simulation asserts scan_en high throughout.
       The exceptions report of shift-mode sign-off timing: first full pass.
   * - R7
     - Resetting one side of the input FIFO alone leaves its pointers
       inconsistent: the core reads entries never written in this lap.
     - serious
     - A reset of either domain resets both FIFO sides, each released by its
       own synchronizer; the writer drops words until it sees the reader
       released.
     - The FIFO unit bench (``tests/unit/infra/adc_capture_tb.sv``) resets
       each domain alone mid-traffic and checks that the first word after
       release was written after release and that counts stay consecutive;
       the bench's ``capture_reset`` and ``core_reset`` runs.
   * - R8
     - The comb reads unwritten words at both ends of every line.
     - minor
     - Each stored line carries three guard samples at each end (726
       samples, 242 words).
     - Bench cases with one-sample bars at active samples 0 and 719; the
       four-state run with no X on yc_y or yc_c (first full pass).
   * - R9
     - An 8.5 ns stage does not fit the 8.474 ns period.
     - minor
     - Stages are budgeted at about 7.3 ns of logic.
     - Placed timing at the slow corner, recorded in runs/.
   * - R10
     - BIST_EN could change while the functional ports are active.
     - minor
     - BIST_EN is a register that loads bist_mode only while the core
       domain is in reset.
     - The SRAM wrapper asserts no access in the cycle before and after a
       BIST_EN change; the bench's ``bist`` run has live traffic around it.
   * - R11
     - The ring domain cannot be reset alone.
     - minor
     - The specification says the ring resets only with the chip.
     - The bench's reset runs follow the specification's reset table.
   * - R12
     - An asynchronous core reset could cut a word at the Y/C port.
     - minor
     - The core reset reaches the output registers on clock edges for
       assertion and release, and the yc_clk divider runs through a core
       reset.
     - The bench's ``core_reset`` run checks that yc_valid falls only at a
       launch edge; timing shows no asynchronous path to the yc pads.
   * - R13
     - The falling-edge test_clk path through the input pad is slower, so
       the quarter-period spacing can be 6.05 and 3.95 ns.
     - minor
     - The specification states a tolerance of 5.0 ns +/- 1.3 ns.
     - The scan script's measurement of the four group clock arrivals at
       every corner: first full pass.
   * - R14
     - TAPS cannot bring the estimate to 32,000 cells.
     - minor
     - The first synthesis counts the cells and sets TAPS; the planned size
       in the specification is corrected.
     - The synthesis record in runs/.
   * - (not adopted)
     - Keep TAPS at 8 rather than choose it by cell count, since choosing it
       could be logic added to reach a size.
     - none
     - Not adopted: the requirements accept 6 to 10 taps as equally valid
       filters, so choosing within that range is sizing; nothing outside the
       function is added.
     - The synthesis record in runs/.

Second reading of the plan
--------------------------

After the first full pass the plan was read again against the requirements,
by reading only, and four cases were worked through it. Each was then tested
on the design as it stood. Where the test failed, the design was fixed at the
cause.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The 625 subcarrier has 283.75 + 1/625 cycles a line, so its phase
       advances 270.576 degrees a line, not the plan's 270. The case as read
       (a skew of three samples a frame and a jump back) does not occur
       here, because the loop filter follows the ramp. A perfect 625 tape
       still left each line start behind by 0.576 x 2^(G+1) degrees, 9 LSB of
       ``tau`` (5.4 ns) at burst_gain 3, with a further step after the
       burstless lines of every vertical interval. The 32-sample burst window
       also let the measured phase alternate by 1.8 degrees from line to
       line.
     - moderate
     - The nominal step is 49,256 plus 536/625 units of 2^-16 cycle a line,
       kept exact by a remainder modulo 625. The burst window is 34 samples
       weighted 1, 2, 3 ... 3, 2, 1, and the table index is rounded.
     - ``tests/model/check_phase_step.py`` in ``make unit``: over 709
       settled lines of a perfect tape at burst_gain 0 and 3, ``tau`` stays
       within 1 LSB of its mean; the 270-degree step must fail it. The bench
       cases use the true subcarrier.
   * - V2
     - C leaves the chip still modulated and the bus carried no phase, so
       after a repeated or skipped line, or at the first lock, a receiver on
       the nominal sequence decodes inverted hue (525) or a 90-degree error
       with V of the wrong sign (625). The model repeated the same lines, so
       the bench passed. The loop also took the PAL swinging burst for a
       phase error and moved 625 line starts by about 49 LSB of ``tau`` from
       line to line.
     - serious
     - Each ring slot keeps its line's subcarrier phase and V-switch, and a
       header slot (launch of read 3, yc_valid low, yc_y bit 9 set)
       carries them ahead of each channel's line with the pairs' latency.
       The burst loop removes the swing before its filter and finds each
       line's V-switch.
     - The bench compares every header; the output chain unit bench checks
       header words and latency; ``make unit-receiver`` decodes colour bars
       around a repeat and a skip in both standards within 10 degrees, and a
       receiver on the nominal sequence must fail.
   * - V3
     - The case takes a 625 window of 0 to 74.7 us with 10.7 us of
       hysteresis, so a tape error of +/-7 us would repeat and skip by turns.
       Here the window already lets the writer run into the oldest comb
       line's slot behind the reader: 64 to 468 words, and after a repeat or
       a skip the lead lies 162 words (36.0 to 46.2 us) from the other limit.
     - none here
     - None needed.
     - Bench run ``window``: a 7 us sinusoidal error of 16 lines on the
       reference, two channels near each limit; each repeats or skips once
       and then reads on for 34 lines or more. A copy with a 340-word top
       repeats and skips by turns and fails.
   * - V4
     - The scan clock muxes selected on scan_en itself. With capture ended
       and test_clk stopped, raising scan_en raised scan_clk2 and scan_clk3
       at once, so those groups shifted or captured once more. Timing treats
       each mode as static and the shift simulation never changed mode.
     - serious
     - Group clocks come from registers on test_clk, selected by a mode
       register that follows scan_en only after a drain of two test_clk
       periods, with all four clocks low. The tester's rules are in the
       interface manual.
     - ``make scan-modes`` on the final netlist: edge counts per group in
       load, drains, capture and unload, at two stop points, with the states
       before and after capture checked; a copy with the mux selects on
       scan_en fails. The bench's ring run predicts ring_dout and yc_clk edge
       by edge through the drains.

Review of the changes
---------------------

The changes above were reviewed in the same way, from the requirements, the
specification and the interface manual alone, by reading without the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The first two measured 625 lines after lock were taken to be adjacent.
       A lock on the last line with burst before the nine-line burst blanking
       gives two lines of the same swing, so the V-switch is a coin toss and
       ``off`` starts 45 or 90 degrees off: at burst_gain 3 the V-switch was
       wrong on 27 lines and line starts were off until line 73.
     - moderate
     - A first measured line sets the V-switch to 0, and the loop starts on
       the next measured line an odd number of lines later (predicted
       V-switch 1). A measured line with a predicted V-switch of 0 becomes a
       new first line.
     - ``check_phase_step.py``: a lock on the last burst line before the
       blanking at burst_gain 0 and 3, no wrong V-switch and ``d`` within 3
       degrees from the third measured line; the old rule must fail. The
       input chain unit bench locks channel 0 there.
   * - C2
     - The V-switch was found afresh on each line from the phase error,
       which carries the sync edge's noise. With an edge noise of 0.39
       samples (23 degrees in 625) about 2.6% of lines would get the wrong
       V-switch, inverting V for the whole output line.
     - moderate
     - A flywheel: after the start the V-switch alternates by prediction, the
       swing is removed with the predicted value, and the measured sign
       re-aligns it only after misses on three of four measured lines.
     - ``check_phase_step.py``: eight lines moved 52 degrees against their
       swing, no wrong V-switch and line phase within 5 LSB; on a tape with
       sync edge noise a loop that acts on every miss must fail (C10). The
       input chain unit bench gives channel 3 chroma jitter and a break in
       its V-switch sequence.
   * - C3
     - The read start counts lines from lock, so the first output line's
       bottom comb line can be the first line after lock, stored before the
       loop's mean was set and so 45 degrees (28 ns) off: about 19% of its
       chroma then leaks into Y on that output line.
     - minor
     - A complete line counts towards the read start only when it was stored
       after the burst loop's mean was set (``mean_set``, taken with the
       line's first sample like its header), so the bottom comb line of the
       start and every later one lie at the mean.
     - Output chain unit bench case ``mean625``, whose channels set their
       mean one to four lines after their first stored line: the schedule
       stops on any output that uses an earlier line, and the old rule fails
       with every channel but the first a line early. The bench cases come
       from a model that needs all three comb lines stored after the mean.
   * - C4
     - A 625 source without a swinging burst settles with ``off`` 45
       degrees from its burst and a constant V-switch.
     - minor
     - The specification and the interface manual state that a 625 source
       must carry the PAL swinging burst.
     - None (outside the design's scope).
   * - C5
     - The V-switch was defined one way in the burst loop and the other way
       in the interface manual, so a receiver following the manual would
       invert V on every PAL line.
     - serious
     - One definition (1 on a line that carries V with its own sign, burst at
       135 degrees), and the interface gives the demodulation of -U and V
       against the header phase in both standards.
     - ``make unit-receiver`` demodulates by the interface's formula.
   * - C6
     - The generator's register table left "in shift" and the moment of
       clearing open, so a reader could derive an extra scan_clk0 edge in a
       drain. The claim that any stop point of test_clk was safe was false.
     - moderate
     - Each register's next value is given for every case, and the tester's
       rules (loads and unloads end low after whole shift cycles, a capture is
       one whole pulse) are stated once, in the interface manual.
     - ``make scan-modes`` and the bench's ring run.
   * - C7
     - scan_en had no stated value outside test mode, while the scan flops'
       and the clock gates' enables follow the pin directly.
     - moderate
     - test_mode and scan_en must be held low in func and bist, as the pin
       table states; the func and bist constraints hold both at 0.
     - Sign-off timing in func and bist with both at 0.
   * - C8
     - The header's phase is carried from the burst to the first active
       sample with the nominal ``DTHETA``, so a deck that runs off speed by a
       fraction e turns it by e x 81 (625) or 61 (525) input samples of
       subcarrier: at 1% the receiver test decodes hue 48 to 51 degrees off
       in 625 and 29 to 31 degrees off in 525.
     - moderate
     - ``line_phase`` adds ``turn = ((2^17 - step) * M) >>> 6`` from the
       line's own step, which line timing already gives the resampler; first
       order in e, with a residual below 1 degree at 1%.
     - ``make unit-receiver``: decks 1% fast and 1% slow in both standards
       decode within 2.6 degrees; the model without ``turn`` must fail at
       both speeds. The input chain unit bench compares ``line_phase`` with
       the model on decks with a line-length wobble.
   * - C9
     - Deck timing error faster than the line-timing filter follows (7 us
       over 16 to 40 lines, 2 us over 20) ends stored lines before sample
       726, since a line has about 15 samples of room beyond the filtered
       period.
     - moderate
     - A stored line runs on past the next accepted edge, with its position
       moved to the new ``cnt``, until its 726th sample, and line timing
       holds each edge's step until that line's start. The specification
       states the accepted input timing error: a line period within ``N/16``
       of nominal (107 or 108 samples, about 4 us a line), at most one
       repeat or skip for a swing below the window's hysteresis, and any
       total error through repeats and skips.
     - ``make unit-input``: deck timing ramps of 104 samples a line in 525
       and 625, where every stored line must hold 726 samples and no channel
       may unlock, and a ramp of 112 that must lose lock. Bench run
       ``window``: the 7 us sinusoid of 16 lines on the decks' own edges.
       Before the fix the ramps gave 39 (525) and 44 (625) short lines and
       the window run 156 errors.
   * - C10
     - Found while testing C2: the loop can settle 180 degrees from the mean
       phase with the V-switch inverted, for example after a first line
       moved by 100 degrees or a subcarrier jump of 150 to 180 degrees at a
       tape edit at burst_gain 3. The measured sign then agrees with the
       prediction, so the flywheel never re-aligns, and the V-switch and
       line phase stay wrong until the channel locks again. The rule before
       C2 had the same fault.
     - moderate
     - A measured line misses when its swing-corrected error is 67.5
       degrees or more, and the fourth miss in a row restarts the loop from
       a new first line. The start needs a line 22.5 to 157.5 degrees from
       the first one. The loop is right from the fifth measured line after
       a break or jump.
     - ``check_phase_step.py`` at burst_gain 0 and 3: a first line moved by
       100 degrees, edits with jumps of 150, 165 and 180 degrees, with and
       without a V-switch break, and a break alone, all right from the
       fifth measured line; a tape with 0.39 samples rms of sync edge noise
       and 15 degrees of chroma jitter never restarts. The old rule must
       fail (it also set six wrong V-switches on the noise tape at
       burst_gain 0). The input chain unit bench: channel 1's subcarrier
       jumps by 165 degrees at burst_gain 1 and 3.

Review of the burst loop changes
--------------------------------

The rules that closed C8 and C10 were read against the requirements in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A deck whose line-to-line phase noise exceeds 22.5 degrees does not
       miss on every line of a misaligned loop, so recovery takes longer than
       stated. In the input chain unit bench's aligned run (burst_gain 3),
       channel 3, with 60 degrees of chroma jitter, has ``d`` of 47 to 116
       degrees on the ten lines after its V-switch break before four misses
       in a row restart the loop.
     - minor
     - None: the stated recovery assumes noise below 22.5 degrees, and a
       lower miss limit would let the sync edge noise restart the loop.
     - The unit bench compares the RTL with the model only.
   * - D2
     - A plain break in the V-switch sequence is now taken up on the fifth
       measured line, two lines later than the C2 rule did.
     - minor
     - None: the longer run keeps sync edge noise from restarting the
       loop. The C2 rule, which decided on three misses in four lines, set
       six wrong V-switches on the noise tape at burst_gain 0.
     - ``check_phase_step.py``, the break alone.
   * - D3
     - A restart leaves the loop's started flag set, so the lines between a
       restart and the next start, whose phase is 45 degrees from the mean,
       count as lines with the mean set. A comb line taken from them leaks
       chroma into Y as in C3.
     - minor
     - Release 1.1 (*Hollow-TBC specification*, Release 1.1): the line
       writer clears the count while ``restart`` is set. Release 1.0 keeps
       the fault.
     - The ``restart`` run of release 1.1, which fails on release 1.0.
   * - D4
     - ``turn`` reads the line's step in the engine's difference step. A
       line timing that gives the step later than the line's sample at
       ``cnt`` 193 would carry the previous line's speed.
     - minor
     - The specification requires the step before that sample; line timing
       now gives it within 72 cycles of the edge.
     - The input chain unit bench compares ``line_phase`` of every line with
       the model, also with the four channels aligned.
   * - D5
     - A 625 source without the swinging burst never starts the loop, so its
       deck phase errors now stay in the stored lines.
     - none
     - None: such a source is outside the design's scope (C4).
     - None.

Review of the input timing range
--------------------------------

The specification's section on the input timing error and the new resampler
rule were read in the same way, against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A stored line spans ``725 * step`` from the filtered period, not from
       its own. With a 7 us sinusoid of 16 lines on a deck the period
       differs from ``T_filt`` by up to 75 samples, and the last active
       sample of such a line lies about 63 input samples (2.3 us) from its
       place on the tape. The chip removes the deck's error at the start of
       every line but not along it.
     - moderate
     - None in this change: the specification states the stretch as a limit
       of the line timing. Removing it needs the line's own period, which is
       known only at its end.
     - None; no test judges the stored picture against the tape.
   * - E2
     - The range limits the line period's distance from nominal, so a
       deck's speed error and its line-to-line change share it. A deck 5%
       fast (1,642 samples a line in 625) with the window run's 7 us
       sinusoid gives lines of 1,568 samples, below the 1,620 accepted: the
       edge is ignored, the channel unlocks and sets ``sync_lost``, and its
       output stops until it locks and starts again. A head-switching jump
       of more than 4 us on one line does the same.
     - minor
     - The specification states that the range holds the line period, speed
       error included, and that an edge outside it loses lock.
     - ``make unit-input``: the 625 ramp of 112 samples a line must lose
       lock.

Review of the read start and divider changes
--------------------------------------------

The changes for C3 and for the scan enable of the yc_clk divider were read
in the same way against the changed specification, the interface manual and
the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A 625 channel that locks on the last line with burst before the burst
       blanking sets its mean only on the first measured line after the
       blanking, ten lines on being a new first line, so its read starts
       about 16 lines after the lock instead of 5.
     - minor
     - None: every line before that start is 45 degrees off and would leak
       chroma into Y. The specification states the wait.
     - Unit bench case ``mean625`` (mean up to four lines late).
   * - F2
     - A 525 channel that locks in the vertical interval stores lines at the
       nominal phase alone until its first measured line. The old rule could
       take them as comb lines, at any phase error.
     - minor
     - Covered by the same rule, since ``mean_set`` is ``off`` set in 525.
     - None for a lock in the vertical interval. Bench run ``bars525`` locks
       on a measured line, and its case is unchanged.
   * - F3
     - The flag could belong to the wrong line if the burst loop's update
       ended after the line's first stored sample.
     - none here
     - None needed: the update ends at least 66 cycles before the first
       stored sample, as for the header (Burst loop).
     - The unit bench drives the flag with the header, 50 cycles ahead.
   * - F4
     - A pattern generator that models every scan enable as scan_en predicts
       the divider's last load shift wrongly.
     - minor
     - The interface manual gives the divider's enable as the generator's
       mode.
     - None beyond ``make scan-modes``; no patterns are generated.
   * - F5
     - After an unload the divider shifts once more in the drain. If the
       tester changed to capture without a load, the divider would hold its
       predecessor's bit, not its captured one.
     - none here
     - None needed: every capture follows a load (interface manual), which
       sets the divider's bit again.
     - ``make scan-modes``.
   * - F6
     - The SRAM read registers (768 flip-flops) capture the macros' outputs,
       which are unknown until the macros are written and read, so with
       unknown data in the mode-change check they would fail it.
     - moderate
     - The interface manual requires a memory BIST run before the scan test,
       or masking of those registers. The simulation starts with the macros
       written as a stand-in for that run.
     - ``make scan-modes``: a run with the macros unwritten must fail. The
       BIST run itself is not simulated before the scan test.

Review of the fixes together
----------------------------

The fixes for C3, C8, C9 and C10 were made side by side and then read
together, against the specification, the model and the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The speed term of the header phase (C8) took ``line_step``, which
       since C9 changes only at the line's start, after the burst loop's
       update, so each header carried the speed of the line before. On a
       deck whose speed changes, the header differed from the model's.
     - moderate
     - The burst loop takes the step of the line that the last edge began
       (line timing's ``edge_step``), ready about 20 samples after the
       edge, as the specification states.
     - The bench's window and input error runs, whose headers differed from
       the model before the fix.
   * - G2
     - A restart of the burst loop (C10) keeps ``mean_set`` high (D3), so a
       channel that restarts before its read starts counts the lines stored
       during the restart, which lie 45 degrees off in 625, towards the read
       start of C3.
     - minor
     - Release 1.1 (*Hollow-TBC specification*, Release 1.1): no line of a
       restart counts towards a read start. Release 1.0 keeps the fault.
     - The ``restart`` run of release 1.1, which fails on release 1.0's RTL
       and final netlist and passes on release 1.1's.

Review of the release 1.1 rule
------------------------------

The rule of release 1.1 (*Hollow-TBC specification*, Release 1.1) was read
against the requirements and the specification by a reviewer who had no part
in it, before the layout change. The cases below use one 625 channel, with R
the fourth missed line, which restarts the loop, and s the start line after
it. Every fix is in the specification or the interface manual, and none
changes the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The count reaches 5 at the first sample of R-1. A line start P after
       R's swing step, which clears the count, but before R's first stored
       sample would take the count "as it stands after the samples accepted
       before P", read literally 5, and start the read with comb lines R-1
       and R-3, both missed lines. The order of a clear and a P in one cycle
       was not given.
     - moderate
     - The specification gives the timing: the count register is cleared at
       the clk edge after the one that sets ``restart``, so only a P in that
       one cycle takes the count from before the restart.
     - The ``restart`` run checks the oldest comb line of the first read.
       No run places P in that cycle.
   * - H2
     - A source without colour burst never sets the mean, so its channel is
       locked but never read, in release 1.0 as in 1.1, and nothing said so.
     - moderate
     - The specification states it (Read timing and window policy). Output
       of a monochrome tape is outside both releases and is listed in the
       README.
     - None.
   * - H3
     - A read that starts during the three missed lines before R takes
       missed lines as comb lines and then reads on through the restart, so
       the rule holds only for starts made after the restart.
     - minor
     - None: the misses are known as a restart only at the fourth, and
       clearing the count on every miss would hold off starts on noisy
       lines. The specification states the case with the running read.
     - The ``restart`` run's channel 2, whose read started before its
       restart, must read on.
   * - H4
     - R's last word can be written after ``restart`` falls at s's filter
       step, and R would then be counted as a complete line at the mean.
     - minor
     - None in the logic: the clear also clears the line's ``at_mean`` flag,
       so a line whose first sample came before the clear ends is never
       counted. The specification now says that the line being written is
       dropped.
     - The ``restart`` run: the first read's oldest comb line is s.
   * - H5
     - "At least six input lines after the start line" is one too many.
     - minor
     - Reworded: the read starts at the first P after the first sample of
       s+5, five to six lines after s's first stored sample.
     - The ``restart`` run (channel 1 first read at reference line 14 with
       input line 10, start line 8).
   * - H6
     - The figures for a running read were not bounds: a restart across the
       burst blanking lasts 11 lines, and the chroma left in Y is up to
       about 60% where the middle comb line is off, not a fifth.
     - minor
     - Reworded with the extent (the lines from the first miss to the start
       plus 2S outputs) and a size from a fifth to over half, without a
       fixed bound.
     - None: the leak is not measured.
   * - H7
     - The interface manual's "headers of up to four lines can be wrong"
       fails where a burst is missing after a V-switch break (six lines) or
       across the burst blanking (up to 14).
     - minor
     - Reworded: the headers from the first missed line to the new start.
     - The bench compares every header with the model in the ``restart``
       run.
   * - H8
     - The specification cited an integration notes section for release 1.1
       that did not exist, and G2 stood open.
     - minor
     - Integration notes, Release 1.1, written with the masks, the spare
       cells and what a user must redo. G2 and D3 point to release 1.1.
     - The directed tests on the final netlist of release 1.1, and the
       sign-off's equivalence and rtl checks of that netlist against the
       patched RTL.
   * - H9
     - "525 never restarts" rested on the misses paragraph, which did not
       say "in 625".
     - minor
     - That paragraph now begins "In 625".
     - The ``edit525`` run, whose generator stops if a 525 loop restarts.

Review of the release 1.2 clock gates
-------------------------------------

The plan of release 1.2's clock gates (*Hollow-TBC power*, Clock gates) was
read against the requirements, the specification and the joined netlist by a
reviewer who had no part in it, after the first layout. The reviewer traced
every gate of that layout to one group mux (117 on clk_g0, 236 on clk_g1, 67
on clk_g3, 34 on adc_clk_g0, 16 on ring_clk_g3, none on clk_g2), every test
enable to the scan_en pad with an even number of inversions, and found the
gating checks timed and met in func, shift and capture, gated and ungated
registers of a group within 0.04 ns of each other, and no gated register seeing
a rising edge in the drains around a change of scan_en.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The mode-change simulation fails on release 1.2's final netlist: 10
       read registers of one macro capture an unknown. Every load writes the
       group 2 macros at addresses that the line writer's registers carry,
       and these hold unknowns shifted in from registers without a reset
       further up their chains. Releases 1.0 and 1.1 pass only by their chain
       order.
     - serious (the check)
     - The bench flushes zeros through every chain before the macros are set
       and the measured load runs (*Hollow-TBC scan*, Mode-change
       simulation). The interface manual says that loads write the macros.
     - ``make scan-modes`` on all three final netlists, both stops; the
       bypassed mode register and the unwritten macros still fail.
   * - P2
     - No check with scan_en or test_mode high was wired for release 1.2,
       and the equivalence checks hold both low, so a gate whose test enable
       went to another net would pass them.
     - moderate
     - ``make own-checks-lp`` runs every own check on release 1.2's layout,
       and ``scripts/lp_gates.py`` traces every gate's test enable to the
       scan_en pad and every gated clock to rising-edge flip-flops and
       lockup latches.
     - ``make lp-gates``, whose copy with one test enable on rst_n fails;
       ``make signoff`` runs both.
   * - P3
     - scan_en is constant in every mode's constraints, so its wire to the
       scan enables is not timed. On the first release 1.2 layout it reaches
       a gate 12.9 ns after the pad and a flip-flop 13.5 ns after it at the
       slow corner (12.6 and 13.5 ns in release 1.0), against 20 ns from a
       change of scan_en to the first edge of the next mode. The gates add
       470 pins that depend on it.
     - moderate (not new)
     - The interface manual asks for 10 ns from a change of scan_en to the
       next test_clk edge, so that with the two drain periods every scan
       enable has 30 ns to settle before the first group clock edge of the
       new mode, as the benches apply it.
     - Open: no check times the scan_en wire (README, open items).
   * - P4
     - The plan said that every gated register is reset by the chip reset.
       648 gated registers have no reset (480 comb history registers and 168
       capture FIFO entries), and 91 gates take ``bist_en``, which is known
       only after three clk edges of reset.
     - minor
     - The plan states both. rst_n is held for at least three clk cycles in
       every sequence of the interface manual.
     - ``make xcheck`` and ``make scan-exit`` on release 1.2's netlist.
   * - P5
     - The plan said that sets of fewer than four bits stay ungated; eight
       gates of the first layout drive three.
     - minor
     - The plan states the rule that the build keeps: gates start at four
       bits (*Hollow-TBC power*, Clock gates). Gates from two bits were laid
       out once and saved about 0.04 mW for a setup miss of 0.12 ns, so the
       minimum stayed at four.
     - The synthesis report of each unit; runs record *Release 1.2 power
       recovery*, Clock gates.
   * - P6
     - Neither the interface manual nor the specification said that 52% of
       the scan flip-flops stand behind gates, which a pattern generator must
       model in capture: each loads only if its gate's enable, latched while
       the group clock is low, is high.
     - moderate
     - Both documents say so for release 1.2, with the scan description of
       its final netlist.
     - None: no pattern generator runs here.
   * - P7
     - The shift constraints cut the data paths between groups but not those
       into the gates' enables, so about 170 paths into gates of another
       group stay timed at 5 ns in shift, where the test enable opens the
       gate anyway. The worst has 0.99 ns of slack.
     - minor
     - None: the paths are met, and the constraints are shared with
       releases 1.0 and 1.1, which must rebuild unchanged.
     - Sign-off ``slack`` in shift.

Review of the release 2.0 plan
------------------------------

The plan of the single-port derivative (*Hollow-TBC specification*, Release
2.0, and *Hollow-TBC floorplan*, Release 2.0) was read before any of its RTL
was written, against the requirements, release 1.1's patched RTL, the kit's
single-port macro model and its slow Liberty, release 1.2's final layout and
a placed stand-in of the derivative. Writes were worked against reads cycle
by cycle at a line end, a line start, a frame wrap in 525 and 625, a repeat,
a skip, a BIST_EN change, a lock loss, a loop restart, each reset alone and
scan capture. The one-cycle wait, the order of each channel's writes, the
read-after-write argument, the register counts, the BIST's cycle count, the
setup figures against the Liberty and the outline's figures were recomputed
and hold. The faults below remain.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Group 2 loses 234 scan flip-flops and falls from 1,564 to 1,330
       (chains of 332 or 333) while groups 0, 1 and 3 keep 1,634, 1,604 and
       1,569 (chains of up to 409), so the longest chain is 23% longer than
       the shortest. The plan leaves this to the chain order, but a chain
       stays within its group and every group has four chains, so no order
       can meet the 10% rule. The stand-in layout fails the floorplan check
       already (lengths 290 to 409).
     - serious
     - memory_bist (62 flip-flops) and the line writer's word assembly
       (``writer_words``, ``lane`` and ``held``, 120) move onto clk_g2 by
       their clock ports. The groups hold 1,514, 1,604, 1,512 and 1,506
       (*Hollow-TBC specification*, Release 2.0, Scan groups). The word
       assembly loses its clock gates in synthesis there (112 bits, about
       0.38 mW, an estimate).
     - The floorplan check on the derivative's placed layout: 16 chains of
       376 to 401 flip-flops (6.6%), groups 24.5% to 26.1%. It runs in CI
       from the first layout.
   * - S2
     - The specification places channel ``c``'s entry "in the pin channel
       that its macros face", but every channel's three macros face two pin
       channels. The floorplan keeps release 1.0's assignment and sizes its
       channels from release 1.2's counts, which hold none of the 164 entry
       nets. Channel 0's entry beside macros 0 and 1 sends its nets to macro
       2 across macro rows 1 and 2, in column 0, where release 1.2 already
       has its largest count (row 2).
     - moderate
     - Each channel keeps one entry (168 flip-flops, with line_memory in the
       pin channels) rather than one in each pin channel that its macros
       face, which would take 324. The floorplan counts the 41 nets of each
       entry in the macro rows that they cross, and the specification no
       longer places the entry by the pin channel.
     - ``scripts/channel_nets.py`` on the derivative's placed layout (on
       the first placed layout at most 352 nets cross a macro row between
       the columns), and the count of nets routed far round a channel
       before any length bound in its detailed route, which must be 0 and
       is not yet run.
   * - S3
     - The interface manual keeps release 1.x's outcomes where the plan
       changes them. A write and a read of one macro address in one cycle
       is "not defined", while release 2.0 returns the old word and makes
       the write one cycle later. BIST commands still name ports A and B.
       The scan test masks 768 read registers where release 2.0 has 384. A
       read and a write of one macro at different addresses now meet on
       one port and have no row.
     - minor
     - The interface manual's Release 2.0 section gives these rows: the read
       goes first and returns the old word, the write waits one cycle in its
       channel's entry, BIST commands all use the one port, and the mask
       count is 384. The rows of releases 1.0 to 1.2 are marked as theirs.
     - The design bench's runs on the derivative's RTL (``make sp-bench``),
       in which writes at other addresses wait behind reads (985 in the
       workload run) and every output matches the model, with the
       wrapper's assertions on, and the pin compare with release 1.1 over
       the same 14 runs (``make pin-compare``). The wrapper's unit bench
       (``make unit-sp-wrapper``, ``tests/unit/sp_wrapper``) applies a read
       and a write of one address in one cycle, in 4 directed and 48 random
       collisions: each read returns the old word, the macro takes the
       write at the next edge, and ``no_collision`` fails once for each.
       The two excluded rows fail on ``pending_overrun`` and
       ``pending_read``, and five edited wrappers are rejected.
   * - S4
     - The floorplan manual gives release 1.2's column gap 166 vertical
       tracks in the 20 um between the keep-outs. At 0.48 um on Metal2 and
       Metal4 that space holds 83, and 166 is the whole 40 um gap. The
       derivative's 1,030 tracks also count the keep-outs (946 between
       them). The conclusion stands, since 508 nets take 54% of 946.
     - minor
     - The manual counts both gaps on one basis, the whole gap, since the
       keep-outs bar cells and not wires, and gives release 1.2's figure
       between the keep-outs beside it (*Hollow-TBC floorplan*, Release 2.0).
     - None: a figure of the manual.
