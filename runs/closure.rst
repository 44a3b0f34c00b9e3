Closure of the open items
=========================

The layout of a705263 passed the whole sign-off, but the README still listed
open items: a limit that misstated the requirements, four design review
items (C3, C8, C9, C10), four test weaknesses, three layout items and a CI
time of 38 minutes. Each was fixed at its cause on its own branch, the
branches were merged, and the merged design was laid out, checked and
signed off from a clean checkout of 2773cba (run record *Release 1.0*). The
tables give, for each class, the test or run that failed before the fix and
its result after it. "Before" is a705263 or the main line of 0d9e938, whose
RTL and layout scripts are those of a705263.

Limits
------

The locked limits gained a goal on the die area of the frozen outline, and
the cell limit is read as a bound on the netlist, not as its plan.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - limits in the project
     - no die-area goal; ``lock`` fails against the locked limits
     - the locked file copied in; ``lock`` passes, ``die_area_um2``
       8,505,630 within 8,506,000
   * - ``signoff/pending``
     - one row, ``limits_cells_planned``
     - empty; the specification (Planned size) gives the planned 26,100
       cells beside the count and says why the limit is twice the
       requirements' estimate

Function
--------

Each item has a rule in the specification and the model, an RTL fix and a
directed test that fails on the code before the fix.

.. list-table::
   :header-rows: 1

   * - item
     - test
     - before
     - after
   * - C9, deck timing error faster than the line timing filter
     - ``make unit-input``: deck ramps of 104 samples a line, every stored
       line must hold 726 samples
     - 39 short lines in 525 and 44 in 625 ("a stored line of 668 samples,
       expected 726"), BENCH FAIL
     - 97 and 101 lines checked, all complete; a ramp of 112 samples a line,
       outside the stated range, loses lock as it must
   * - C9
     - top bench, window run with its 7 us error on the decks' edges
     - 156 errors
     - 0 errors, one repeat and two skips as expected
   * - C10, loop 180 degrees off after a phase jump
     - ``check_phase_step.py``: first line moved 100 degrees, tape edits of
       150 to 180 degrees, a noise tape, at burst_gain 0 and 3
     - V-switch wrong on 144 of 378 lines after a 150 degree edit; 6 of 732
       on the noise tape at gain 0
     - no wrong V-switch after the fifth measured line, no restart on the
       noise tape; the old re-align rule fails
   * - C10
     - input chain unit bench, channel 1's subcarrier jumping 165 degrees
     - 14,700 errors against the model
     - BENCH PASS in 525, 625 and 625 at gain 3
   * - C8, header phase turning with deck speed
     - ``make unit-receiver`` with decks 1% fast and 1% slow
     - worst hue error 29.3 and 31.2 degrees (525), 48.5 and 50.8 (625)
     - 1.9 and 1.7 degrees (525), 1.6 and 2.6 (625); the nominal carry must
       fail and does
   * - C3, first output line from a comb line stored before the mean
     - output chain unit bench, case ``mean625``
     - 24,648 errors, every channel but the first a line early
     - BENCH PASS

Merging the fixes showed one fault between them (design review, G1): the
speed term of C8 took the line step that, since C9, changes only at the
line's start, so the header carried the speed of the line before. The top
bench's window and input error runs failed on the headers (4 errors in the
input error run), and pass since the burst loop takes the step of the line
that the last edge began.

Test
----

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - unknown bits in scan capture
     - ``make scan-modes`` on the layout of a705263: ``FAIL chain 12
       position 158``, and 544 unknown captures with the macros unwritten,
       which the old bench masked
     - the falling-edge divider takes its scan enable from the generator's
       mode, a memory BIST run precedes scan test; 0 unknown bits loaded,
       captured or unloaded on all 16 chains
   * - mutant of ``bist_fail``
     - survives (18 of 20 control mutants caught)
     - caught by the fault bench, which holds one bit of macro 7's model
       during BIST (19 of 20)
   * - the other four surviving mutants
     - listed without reason
     - each shown equivalent at the pins, line by line (*Hollow-TBC
       verification*, Mutants)
   * - leaving test mode
     - not simulated
     - ``make scan-exit``: scan load, capture and unload, exit through the
       chip reset, then the workload run on the final netlist, 0 errors;
       test_mode left high fails
   * - test_clk duty
     - not specified, timed at 50% only
     - 49% to 55% in the interface manual; ``make shift-duty`` times shift
       at both ends at the slow and fast corners; 30% fails

Layout
------

.. list-table::
   :header-rows: 1

   * - item
     - before (a705263)
     - after (ba9ebca)
   * - strict antenna deck on the final GDS
     - 0 markers
     - 0 markers (``make antenna-strict``, 50 minutes at four threads);
       the inverter pair joined only over Metal3 fails with 12 markers as
       it must
   * - antenna diodes, placed by the flow and by the router's repair
     - 0 and 20
     - 27 (one at each pad input that logic drives) and 17
   * - spare cells
     - none
     - 296 in 37 clusters (NAND2, NOR2, inverter, MUX2, scan flop) with 111
       tie cells, named ``spare_*``, counted apart
   * - global route over the adjusted capacity
     - 8,947 tracks
     - 502 tracks on 442 gcell edges, 440 after the antenna repair, all
       with free tracks
   * - detailed route markers
     - 0
     - 0

Margins
-------

The fixes were to keep at least the sign-off margins of a705263. The first
layout of the merged design did not: weak gates on the long read
multiplexer wires of the line memories gave +0.393 ns of setup at sign-off.
The ECO stage now holds data nets to 1.0 ns of slew, repairs setup to
0.8 ns and hold to 0.1 ns (run record *Layout items*, After the merge). On
the layout of f411bc3 its repair still stopped at +0.635 ns in the flow, on
the half-period path from the falling-edge yc_clk divider into the enables
of the Y/C output registers. That net is a generated clock at the yc_clk
pad, so the repair left its buffer tree with the 1x cells of the earlier
stages. With that tree at drive 4 (856d167) the flow gave +0.813 ns, but
sign-off found the divider's other half-period path, the chip reset into
its reset pin over some 15 buffers, at +0.597 ns, where the flow read
+0.97 ns. Sign-off times the falling capture edge 0.37 ns earlier against
the launch edge than the flow does, through the clock pad's fall delay.
Those buffers now get drive 8 as well (ba9ebca).

.. list-table::
   :header-rows: 1

   * - layout
     - setup, flow
     - setup, sign-off
     - hold, sign-off
   * - a705263
     - +0.684 ns
     - +0.698 ns
     - +0.090 ns
   * - merged design, ECO without the slew hold
     - (not recorded)
     - +0.393 ns
     - +0.074 ns
   * - f411bc3, ECO setup aim 0.8 ns
     - +0.635 ns
     - (not run)
     - (not run)
   * - 856d167, divider output tree at drive 4
     - +0.813 ns
     - +0.597 ns (divider reset recovery)
     - +0.113 ns
   * - ba9ebca, divider reset buffers at drive 8 as well
     - +0.814 ns
     - +0.844 ns
     - +0.113 ns

The sign-off figures of 856d167 and of ba9ebca in a working build come from
``signoff run signoff/tbc_chip.toml --only slack,electrical`` (both checks
passed); those of ba9ebca above are from the clean run below. The flow
still reads the divider's reset recovery 0.37 ns better than sign-off, so
its setup aim of 0.8 ns does not cover that path, and the stronger buffers
do. No other path was compared between the two.

CI
--

.. list-table::
   :header-rows: 1

   * - part
     - before (0d9e938)
     - after
   * - equivalence proof of the placed netlist
     - 23.4 min (the proof ran without its synthesis hints, which named the
       pad cells without their models)
     - 28 s to 1.5 min
   * - whole ``.ci/run``
     - 57.0 min on the loaded machine (38 min at the landing of 6553336)
     - 19.1 min for 331db03 with CI's settings held to 4 cores; 23.7 min for
       5d98a73 and 26 min for ba9ebca with ``CI_CORES=8`` while clean
       sign-off runs shared the machine

The details are in the run record *CI time*.

Sign-off
--------

The closure was judged in the release runs (run record *Release 1.0*). On a
clean checkout of ba9ebca, ``make signoff RECORD=--record`` passed 28 checks
and every own check, renewed ``runs/signoff.csv`` and failed ``gatesim`` on a
bench expectation that the divider's scan enable (F4) had made wrong for a
netlist with scan chains. With the bench corrected (df37b6c), a clean
checkout of 2773cba gave::

    make signoff
    SIGNOFF PASS tbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0

    signoff run signoff/tbc_chip.toml --release
    SIGNOFF PASS tbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff/pending`` is empty.
