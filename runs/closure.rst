Closure of the open items
=========================

The layout of a705263 passed the whole sign-off, but the README still listed
open items: a limit that misstated the requirements, four design review
items (C3, C8, C9, C10), four test weaknesses, three layout items and a CI
time of 38 minutes. Each was fixed at its cause on its own branch, the
branches were merged, and the merged design was laid out, checked and
signed off from a clean checkout of 5d98a73 (run record *Release 1.0*). The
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
     - 45% to 55% in the interface manual; ``make shift-duty`` times shift
       at both ends at the slow and fast corners; 30% fails

Layout
------

.. list-table::
   :header-rows: 1

   * - item
     - before (a705263)
     - after ({{FINAL}})
   * - strict antenna deck on the final GDS
     - 0 markers
     - {{ANTENNA}}
   * - antenna diodes, placed by the flow and by the router's repair
     - 0 and 20
     - {{DIODES}}
   * - spare cells
     - none
     - 296 in 37 clusters (NAND2, NOR2, inverter, MUX2, scan flop) with 111
       tie cells, named ``spare_*``, counted apart
   * - global route over the adjusted capacity
     - 8,947 tracks
     - {{OVERFLOW}}
   * - detailed route markers
     - 0
     - 0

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
       5d98a73 with ``CI_CORES=8`` while the clean sign-off run shared the
       machine

The details are in the run record *CI time*.

Sign-off
--------

{{SIGNOFF}}
