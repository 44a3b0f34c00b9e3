Release 2.1 scan pins at the pins
=================================

Release 2.1 is release 2.0 with its scan pins timed from the test_clk pin
(*Hollow-TBC interface*, Scan test). Its goals are those of release 2.0 with
a die of at most 6.3 mm2 and at most 53.5 mW at the workload: setup at least
+0.42 ns and hold at least +0.10 ns at sign-off. It is a new layout on
release 2.0's floorplan, not an ECO of release 2.0's finished database,
because the failing paths needed new hold delay on every scan input, new
drive in the scan clock generator and new sizing on every scan output path,
and because its RTL change (line writer clock gates) changes the netlist.
Timing in the tables is the flow's own at the slow (setup) and fast (hold)
corners unless a row says otherwise.

Scan paths of release 2.0 at the pins
-------------------------------------

Release 2.0's shift and capture constraints put the group clocks on the
outputs of the scan clock generator's muxes and count the scan pins' budgets
from there. Timed from the test_clk pin (a virtual clock for each group with
the group clock's waveform), release 2.0's finished layout gives at the slow
corner:

::

    clock scan_clk0: test_clk (in) 0.297, pad 0.461, shift_phase0 CK 0.962,
      Q 1.277, delay cells 2.184, u_scan_clk0_mux X 2.642, feeds 3.859,
      u_clk_g0_mux X 4.059, in_length[9] CK 5.533
    data: Q 6.447, inverters 8.267, g_scan_out_y[1] mux 9.036, pad 13.112
    required 20.000 - 0.250 - 8.000 = 11.750, slack -1.362 (yc_y[1])

.. list-table::
   :header-rows: 1

   * - path
     - release 2.0 at the pins
     - release 2.1 (flow, layout 5, its own constraints)
   * - worst scan output, shift, slow
     - -1.362 ns (yc_y[1])
     - +0.594 ns (yc_y[2])
   * - worst scan output, capture, slow
     - -1.151 ns (yc_y[1])
     - +0.591 ns (yc_c[4])
   * - worst scan input hold, shift, slow
     - -1.268 ns (adc_b_data[0])
     - +1.507 ns (adc_a_data[9])
   * - worst scan input hold, shift, fast
     - -0.548 ns (adc_a_data[9])
     - +0.661 ns (adc_a_data[9])

The output paths miss for three reasons, each visible in the path above. The
group clocks reach their registers 4.4 to 5.9 ns after the test_clk pin at
the slow corner, of which 2.4 to 3.0 ns come before the group mux: the
generator's phase registers drive five or six loads at slews of 0.67 to
0.80 ns, and groups 0 and 2 add 1.1 ns of delay cells. The 16 mA output pads
take 4.1 ns into 7 pF. And the chain tails drove their pads through long,
weakly sized wires (0.12 pF on the flip-flop, two inverters at 0.9 ns each),
which release 2.0's repair left alone because they had 1.3 ns of slack
against the generator's edge. The input hold misses because release 2.0
repaired hold against the generator's edge, 2.4 ns (slow) and 0.9 ns (fast)
after the pin's.

Constraints
-----------

``constraints/release-2.1`` holds the shift and capture constraints of
release 2.1. Each group's scan pins are timed against a virtual clock
``scan_clkN_pin`` with the group clock's waveform and no latency, while the
group clocks stay propagated from the test_clk pin through the generator, so
the generator's and the muxes' insertion counts against the budgets. The
sign-off command counts a generated clock's budgets from the pin that creates
it, the group's mux. On layout 2 it read the scan inputs' 8 ns as 5.1 to
6.4 ns and the outputs' 0 ns minimum as +1.7 to +2.9 ns against that edge,
and failed its ``sdc`` check. The scan pins' windows are therefore widened
past the specification's, so that they hold from both edges: the inputs are
taken up to 11.5 ns after the pin's edge (at least 9.1 ns after the mux's
edge), and the outputs hold for 2.6 ns after it (at least 0.2 ns after the
mux's edge). The ring inputs keep 8 ns from the pin, which the sign-off's
entry of the project for the ring pins in the test modes reads as 5.5 ns
from the mux. ring_dout, bist_done and bist_fail, whose 4 mA pads take 6.5 ns
into 7 pF at the slow corner, get 6 ns from the pin (strobe at 14 ns). The
layout scripts read these constraints at level sp1 (``SCAN_SDC_DIR``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (func, shift, capture)
     - hold
     - hold cells
   * - 1
     - release 2.0's netlist, scan pins from the pin, status outputs at 8 ns
     - +0.567, -0.290, -0.762 ns (ring_dout in both test modes)
     - +0.141 ns
     - 6.0%
   * - 2
     - status outputs at 6 ns
     - +0.749, +0.662, +0.949 ns; the sign-off's ``sdc`` check fails
       (budgets counted from the muxes)
     - +0.142 ns
     - (not recorded)
   * - 3
     - release 2.1's RTL, windows of 11.5 ns and 3.0 ns
     - +0.786, +0.213, +0.208 ns
     - +0.140 ns
     - 6.7%
   * - 4
     - phase registers and group muxes at double strength
     - +0.756, +0.309, +0.305 ns
     - +0.140 ns
     - 6.4%
   * - 5
     - output hold window 2.6 ns
     - +0.675, +0.594, +0.591 ns
     - +0.141 ns
     - 6.6%

Layout 1 showed the status outputs: from the pin, ring_dout needs 6.5 ns of
pad after 5.3 ns of clock insertion. In layout 3 the 3.0 ns hold window of
the outputs had the hold repair put up to 2 ns of delay cells (slow corner)
into the scan output paths, which then met the 12 ns strobe by 0.2 ns only.
Layout 4 gave the generator's phase registers (``sg13g2_dfrbpq_2``) and group
muxes (``sg13g2_mux2_2``) double drive: the muxes' outputs come 0.5 to
0.6 ns earlier at the slow corner (group 0 in shift at 2.38 ns after the
pin, from 2.43; group 2 at 2.30, from 2.86), and every scan clock register
with them. That let layout 5 take the output hold window to 2.6 ns, which
keeps 0.2 ns over the latest mux edge, and the hold repair's delay left the
output paths.

Every layout takes about seven minutes from the joined netlist to the
finished database at eight threads. Global route ended with 5 tracks over
capacity on 4 gcell edges in layout 5, and ``make detour-report`` finds no
net over the detour bound in its route stage (``_0715_``, release 2.0's one,
runs 1,141.6 um on a 443.8 um span in layout 1).

Repairs
-------

Simulating release 2.1's RTL at the pins, beside release 1.1's, found three
faults that every release carries, and release 2.1 repairs them in
``eco/release-2.1-repairs.patch``, applied after its first patch
(*Hollow-TBC specification*, Sync separator and Read timing and window
policy):

* Colour bars of ITU-R BT.471 at their standard saturation: the red and blue
  bars fall to code 123 at every subcarrier trough, below the slice of 140.
  The separator took each trough before ``c = 3N/4`` as a split mark and
  every line was split, so no channel ever locked (0 pairs in 30 lines).
  A crossing now counts only once it and the seven samples after it are
  below the slice, and is judged on that eighth sample with the count and
  ``f6`` of its first. This takes 34 flip-flops a channel for the pending
  crossing and three for the crossing bit in the pipeline (571 to 710 in
  the separator's synthesized part).
* The field bit: field 2's first broad pulse starts at ``N/2``, the old
  threshold, so a deck 0.2% fast read 0 after both fields. The threshold is
  now ``N/4``, halfway between the two starts.
* A read_start lowered below the line clock while ``P`` was pending was never
  matched by the equality compare, so ``P`` came 4,096 cycles plus the new
  value after ``H`` (``H`` + 4,268 in the bench for 166) and the next line
  start cut that frame to 393 pairs. ``P`` now comes once the line clock has
  reached read_start. No other running count is compared for equality with
  a configuration value; the limits that follow ``std`` are compared with
  ``>=`` and ``<``.

The resampler takes the edge at its confirming sample, whose count is that
of the new line, so its due test at the edge adds that count to the old
line's length. The model and the RTL follow the same rules, every recorded
case keeps its expected lines, and the 14 runs of the pin compare give
release 1.1's pins.

The repairs add registers and logic to the sync separator, so they are laid
out again on release 2.1's floorplan (layout 6) rather than as an ECO of
layout 5's database: 139 new flip-flops and 26 new clock gates would need
placement, a clock tree change and new routing over the separator's area,
which is what a layout does in seven minutes. The scripts and constraints
are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 5
     - layout 6 (repairs)
   * - synthesized cells
     - 25,214
     - 25,702
   * - clock gates in the separator, in all
     - 72, 577
     - 98, 603
   * - clock buffers on clk
     - 1,315 (5,764 sinks)
     - 1,587 (5,902 sinks)
   * - setup, flow (func, shift, capture)
     - +0.675, +0.594, +0.591 ns
     - +0.912, +0.898, +0.902 ns
   * - hold, flow
     - +0.141 ns
     - +0.133 ns
   * - power at the workload, sign-off
     - 52.581 mW
     - 53.448 mW
   * - shift at the duty limits, slow, 49% (own check)
     - -0.077 ns
     - +0.255 ns

Layout 5 was rebuilt at this commit from the two earlier patches and gave its
DEF (1d038028) and netlist byte for byte, so the comparison is between
layouts of one flow. Global route of layout 6 ended with 4 tracks over
capacity on 3 gcell edges. Power rose by 0.867 mW, of which the clock tree
takes 0.786 mW (9.520 mW against 8.734): the separator's new registers sit
behind 26 small clock gates, and the tree builder gave clk 272 more buffers
for 138 more sinks. The flip-flops draw 0.051 mW more. This leaves 0.052 mW
under the goal of 53.5 mW. The scan output paths of layout 6 met the duty
check with the kit's pad Liberty, which layout 5 missed, and the sign-off's
extraction joined every spare tie net, so both items left the open list.

The first sign-off of layout 6 (working build, repairs without their tests)
passed every check but the record, whose setup slack and endpoint counts
belong to layout 5. Its control mutants left 17 of 20 caught: the separator
whose ``tip`` takes every sample survived, because the synthetic syncs reach
their tip level within the seven samples that now precede an edge. The run
``sync_tilt`` (tips that tilt, as behind a coupling capacitor) catches it, and
the bench, coverage and mutants of the tests' configuration then caught 29 of
30 and 19 of 20.

``make signoff-sp1 RECORD=--record`` on a clean checkout of ef494a2 built
layout 6 again (DEF 30ea35db, netlist aca370be). Its targets check failed on
the chain lengths: the separator's 139 new flip-flops all sit in shift group
1, whose chains hold 436 flip-flops against 377 in the shortest (15.6%,
limit 10%), and CI's floorplan check failed on the same count. Layout 7 put
the 136 pending-crossing flip-flops on a clock port of their own, fed by
``clk_g3``, and its chains came to 377 to 411. Its sign-off (working build)
failed three checks: the lock, because the unit constraints that clock the
new port are a locked file; power, 54.456 mW against 53.5, because synthesis
takes no clock gate on enables between the unit's two clocks (120 bits left
ungated, 48 gates in the separator against 98); and one shift output window
(``yc_y[0]`` to ``yc_y[3]``). Layout 7 was withdrawn and layout 6 stands,
with the chain lengths listed in ``signoff/pending``. The clean run was
stopped after 20 sign-off checks had passed, to free the machine for layout
7, so the record of level tbc_chip-sp1 was not written again. Layout 6
rebuilt afterwards gave DEF 30ea35db once more.

Chain balance
-------------

Layout 6's chains missed the 10% rule only because group 1 took the
separator's 139 new flip-flops. Moving whole units between groups could not
mend it (line_timing alone, 262 flip-flops, would overfill the group that
takes it), so some of the separator's registers move to another group's
clock by a second clock port, as release 2.0 did for memory_bist. The port
is ``result_clk``, which the locked unit constraints already clock, so no
constraint changes; it takes ``clk_g2``, whose branch reaches the south band
at memory_bist. Layout 7 had shown the trap: synthesis gates an enable only
where the enable comes from the register's own clock. The registers that
move must therefore have no enable and feed no enable.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 6
     - layout 8: stage 3 and outputs on result_clk
     - layout 9: stages 1 and 2 on result_clk
   * - flip-flops moved to group 2
     - none
     - 112
     - 101
   * - chains (flops), spread
     - 377 to 436, 15.6%
     - 377 to 408, 8.2%
     - 377 to 411, 9.0%
   * - clock gates in the separator, in all
     - 98, 603
     - 8, 513
     - 96, 601
   * - clock buffers on clk
     - 1,587
     - 1,330
     - 1,351
   * - setup, flow (func, shift, capture)
     - +0.912, +0.898, +0.902 ns
     - +0.606, +0.598, +0.595 ns
     - +0.710, +0.611, +0.613 ns
   * - hold, flow (fast)
     - +0.133 ns
     - +0.141 ns
     - +0.142 ns
   * - power at the workload, sign-off ``power``
     - 53.448 mW
     - 54.920 mW
     - 52.658 mW

Layout 8 moved stage 3 (``s3_*``) and the output registers (``sep_*``,
``ev_sync_lost``). They have no enable themselves, but every enable of the
channel state is decoded from ``s3_valid``, ``s3_chan`` and ``s3_raw``, so
synthesis left the state ungated: 8 clock gates for 40 bits in the
separator in place of 96 for 456, and the flip-flops drew 1.668 mW more.
Layout 8 was withdrawn at the power check. Layout 9 moves stages 1 and 2
instead, the two divider stages between the input register and stage 3:
they have no enable, and nothing but stage 2 and stage 3 reads them, so the
separator keeps 96 gates for 456 bits. The ``previous`` samples, whose
enable is ``in_valid``, stay on ``clk`` in a block of their own. The tree
builder gave clk 1,351 buffers against layout 6's 1,587, and the chip draws
0.790 mW less than layout 6 at the workload, with setup 0.2 ns lower in the
flow. Layout 9 (working build of 7193b17) gave finished DEF 08c07ba0 and
netlist a3d68d6d, and its floorplan check passed.

Line writer clock gates
-----------------------

In release 2.0 the line writer's word assembly (``writer_words``, ``lane``
and ``held``, 120 flip-flops) moved to group 2's clock ``write_clk``, and
release 2.0's power breakdown shows the line writer at 2.164 mW against
1.884 mW in release 1.2. The registers kept their enables, but the units are
synthesized with their inputs timed to clk, and synthesis makes a clock gate
of an enable only for registers on the clock that times its inputs, so none
of these bits was gated where release 1.2 gated 112. Release 2.1 places one
clock gate for each channel on write_clk in the RTL (``tbc_clock_gate``, test
enable scan_en), which opens for a sample of its channel that starts a line
or falls inside one (``eco/release-2.1.patch``). The flip-flops are now
``g_assembly[c].words``, ``slot`` and ``samples``.

.. list-table::
   :header-rows: 1

   * - line writer, unit synthesis
     - release 2.0
     - release 2.1
   * - clock gates
     - 56
     - 60
   * - flip-flops behind gates
     - 292 of 483
     - 412 of 483
   * - cells
     - 1,519
     - 1,539

Every run of the pin compare gives release 1.1's Y/C words, ring stream and
BIST outputs on release 2.1's RTL, and a copy whose gates stay shut at the
first sample of a line differs at Y/C word 37,196 of the BIST run (``make
sp1-assembly-fault``).

Power
-----

Power breakdown at the workload (``scripts/power_breakdown.py`` on the
sign-off's power reports of release 2.1 from the clean checkout of 1026509
and of release 2.0 from the clean checkout of 795bdb0, whose figures equal
adaba24's), mW:

.. list-table::
   :header-rows: 1

   * - class or unit
     - release 2.1
     - release 2.0
   * - flip-flops
     - 14.515
     - 14.953
   * - clock tree
     - 8.734
     - 8.970
   * - combinational
     - 5.450
     - 5.171
   * - macros
     - 0.876
     - 0.876
   * - pads
     - 23.005
     - 23.006
   * - u_line_writer (all classes)
     - 1.591
     - 2.164
   * - u_resampler (all classes)
     - 6.643
     - 6.588
   * - u_adc_capture (all classes)
     - 1.153
     - 1.061
   * - u_line_memory (all classes)
     - 5.093
     - 5.060
   * - total
     - 52.581
     - 52.976

The line writer's clock gates take it from 2.164 to 1.591 mW, below release
1.2's 1.884 mW: its flip-flops draw 0.376 mW less and its clock tree 0.205 mW
less. Combinational power rises by 0.279 mW (the resampler +0.114, the
capture unit +0.048, the top level +0.024), with hold cells at 6.48% of the
standard-cell area against 5.35%: the scan inputs are the ADC buses, which
toggle in func mode and now carry hold delay counted from the pin. How much
of the rise those cells make was not measured. The chip draws 0.395 mW less
than release 2.0, against a goal of 53.5 mW.

The table is of layout 5, before the repairs. For layout 9, the repaired
release, the sign-off's power check itself gives by class (clean checkout of
7193b17): flip-flops 14.653, clock tree 8.811, combinational 5.302, macros
0.876 and pads 23.017 mW, 52.658 mW in all. The breakdown script was not run
on it, since the run keeps no workload activity for it to read.


Clean-checkout run
------------------

``make signoff-sp1 RECORD=--record`` on a clean checkout of 1026509 built
releases 1.0, 1.1 and 2.1 and judged release 2.1 in 142 minutes. Its
finished DEF and netlist equal those of the working build of layout 5 byte
for byte (DEF sha256 1d038028, netlist 9eecb484). The sign-off gave
``SIGNOFF FAIL tbc_chip-sp1: 28 passed; failed: parasitics``, the one failure on a spare tie net (What failed, below). Every other check passed, and every goal: 52.581 mW at the workload,
setup +0.782 ns (func, bist), +0.621 ns (shift) and +0.618 ns (capture) at
the slow corner, hold +0.141 ns (fast) and +0.380 ns (slow), a die of
6.295 mm2, 25,190 synthesized cells, static drop 0.126% of VDD in func mode,
99.84% of lines and 99.59% of branches covered, and 29 of 30 and 19 of 20
mutants caught. The record wrote 17 figures of level tbc_chip-sp1 to
``runs/signoff.csv``.

Every own check of release 2.1 passed but one. ``make shift-duty`` fails at
the slow corner (setup -0.077 ns into yc_c[7] against the 12 ns strobe), since
it reads the kit's pad Liberty for a 1.08 V core where the sign-off reads the
platform's for 1.35 V (*Hollow-TBC verification*, Release 2.1). The timed
runs with the tester's timing give the latest scan output change 10.63 ns
after its group's edge at the slow corner (chain 2) and 4.63 ns at the fast
corner, and an input hold margin of +2.22 ns (slow) and +0.99 ns (fast) with
inputs 0.01 ns after the edge; all 14 runs of the pin compare on the final
netlist give release 1.1's pins; the wrapper bench, the detour count (0
nets), the pin compare, fault and mutant benches on release 2.1's RTL, the
line writer's gate fault, and the burst loop's proof pass. Scan_en reaches its
last scan enable 11.80 ns and the scan clock generator 4.52 ns after its pad
at the slow corner, within the 30 ns and 10 ns windows. Static drop in
shift is 0.270% of VDD at 1.25 times shift power (fast corner, VSS). 589
clock gates clock 4,167 flip-flops and 2 lockup latches. Chains hold 377 to
401 flip-flops (6.4%), hold cells take 6.48% of the standard-cell area, and
the cells fill 52.6% of the core placed and 55.7% finished.

The strict antenna deck and ``signoff run signoff/tbc_chip_sp1_extra.toml
--only drc`` ran on the working build of a7f2009, whose finished DEF is the
clean run's: the strict deck found 0 markers (about 45 minutes), and the extra
rules passed 3 of 3 items (49 minutes).

Clean-checkout run of the repaired layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-sp1 RECORD=--record`` on a clean checkout of 7193b17 built
releases 1.0, 1.1 and 2.1 and judged release 2.1 in 133 minutes. Its
finished DEF and netlist equal those of the working build of layout 9 (DEF
08c07ba0, netlist a3d68d6d). The sign-off gave ``SIGNOFF FAIL tbc_chip-sp1:
28 passed; failed: record``, and the record failed only because its pending
row (the record of the layout before the repairs) no longer covered a
failure; it wrote 17 figures to ``runs/signoff.csv``, and the row was
removed. The clone stood outside the project's usual folder, so ``lock``
had nothing to compare there (N/A); it passes in the working tree. Every
goal is met: 52.658 mW at the workload, setup +0.811 ns (func, bist),
+0.636 ns (shift) and +0.639 ns (capture) at the slow corner, hold
+0.141 ns (fast) and +0.393 ns (slow), a die of 6.295 mm2, 25,782
synthesized cells (25,196 without buffers and ties), static drop 0.130% of
VDD in func mode, 99.85% of lines and 99.60% of branches covered, and 29 of
30 and 19 of 20 mutants caught, with the same two survivors as before.

Every own check of release 2.1 passed but ``detour-report`` (What failed,
below). The targets check gives chains of 377 to 411 flip-flops (9.0%),
groups of 24.0% to 26.2%, hold cells 6.22% of the standard-cell area, 52.9%
of the core placed and 55.9% finished, and group clock spacings of 4.40 to
5.74 ns over three corners. The duty check passes with +0.025 ns of setup at
the slow corner and 49% duty, and spacings of 4.30 to 5.84 ns at the duty
ends. The timed runs with the tester's timing give the latest scan output
change 10.61 ns after its group's edge at the slow corner (chain 0) and
4.56 ns at the fast corner (chain 2), and an input hold margin of +2.15 ns
(slow) and +0.96 ns (fast) with inputs 0.01 ns after the edge. Scan_en
reaches its last scan enable 10.30 ns and the scan clock generator 5.29 ns
after its pad at the slow corner, within the 30 ns and 10 ns windows. Static
drop in shift is 0.261% of VDD at 1.25 times shift power (fast corner, VDD).
613 clock gates clock 4,287 flip-flops and 2 lockup latches. All 14 runs of
the pin compare on the final netlist give release 1.1's pins; the repairs'
tests fail on the RTL without the repairs, the tilted tips catch the tip
mutant, and the wrapper bench, the fault and mutant benches on release
2.1's RTL, the line writer's gate fault and the burst loop's proof pass.

The strict antenna deck and ``signoff run signoff/tbc_chip_sp1_extra.toml
--only drc`` ran on the working build of 7193b17, whose finished DEF is the
clean run's: the strict deck found 0 markers (39 minutes), and the extra
rules passed 3 of 3 items (51 minutes). A clean checkout of 260666d passed
``.ci/run`` in 45 minutes with ``CI_CORES=8``.

With the stale record row removed from ``signoff/pending``, ``signoff run
signoff/tbc_chip_sp1.toml --release`` on the working build of 4fd9af6, whose
finished DEF and netlist are the clean run's, took 49 minutes (``-j 8``) and
gave (excerpt, times left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed
    PASS  power        5 of 5 items passed
    PASS  slack        75 of 75 items passed
    PASS  clocks       50 of 50 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed
    SIGNOFF PASS tbc_chip-sp1: 30 passed; not applicable: frozen, rebuilt, levels, faults

It passed with the own detour check's row (``detour_sp1``) still in
``signoff/pending``; that row names no check of the sign-off.

What failed
-----------

* The sign-off's ``parasitics`` check fails at every corner on one net,
  ``spare_tielo_north_band_0_0_level``, which ties the inputs of four unused
  spare gates in the north band low. In the sign-off's extraction pin B of
  ``spare_nand2_north_band_1`` hangs on a node that joins nothing else; the
  DEF routes the net as one tree, the flow's extraction of the same DEF joins
  all nine pins, and the sign-off's lvs passes. It is listed in
  ``signoff/pending`` as a fault of the sign-off's extraction, and
  ``--release``, which admits nothing open, was not run.
* ``make shift-duty`` fails at the slow corner, as above; it stays in the own
  checks as a listed miss.
* ``make detour-report`` on layout 9 finds 3 of 32,927 routed signal nets of
  the route stage over the detour bound: ``u_core.u_line_memory._1143_`` and
  ``_1147_`` (1,336 and 1,334 um on spans of 462 and 463 um) and
  ``net6197`` (1,320 um on 470 um), all from the south band towards the
  bottom macro row. Global route ended with 7 tracks over capacity on 7 gcell
  edges, against 4 on 3 in layout 6. The ECO stage routes such nets again
  under a length bound, and the same script on the finished DEF finds none,
  but the check judges the route stage, so it stays failed and is listed in
  ``signoff/pending`` (``detour_sp1``). A cure would be a new layout and a
  whole sign-off again.
* Layout 1's status outputs and layout 2's ``sdc`` check, and layout 3's
  output paths, as described under Layouts.
* The released levels' run of this session (``make signoff-released`` on a
  clean checkout of 795bdb0) judged releases 1.0 and 2.0 again (``SIGNOFF
  PASS`` at both, every own check passing, records unchanged, every finished
  DEF equal to its release build) and was stopped during the sign-off of
  releases 1.1 and 1.2, to give release 2.1's sign-off the machine.
