Release 1.3 repairs of the two-port design
==========================================

Release 1.3 is release 1.2 with the three repairs of release 2.1
(*Hollow-TBC specification*, Release 1.3). Its goals are release 1.2's: at
most 62.8 mW at the workload, setup slack of at least +0.42 ns and hold slack
of at least +0.10 ns at sign-off, under the specification's limits. Timing in
the tables is the flow's own at the slow (setup) and fast (hold) corners,
with the sign-off's maximum and minimum RC, unless a row says otherwise.

Faults in release 1.2
---------------------

Release 1.2's RTL (release 1.1's patched copy) carries the three faults that
release 2.1 repairs, in the same files: ``rtl/sync_separator.sv`` takes every
crossing of the raw samples as an edge candidate or a split mark and sets
``field`` to 0 below ``N/2``, and ``rtl/read_timing.sv`` matches the line
clock with ``read_start`` for equality. The repairs' tests, run on release
1.2's RTL with release 1.3's bench and cases (``make lp1-repairs-before``),
each end in ``BENCH FAIL``:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2's RTL
   * - ``fullbars625``, ``fullbars525``
     - no channel locks, no pair leaves the chip, and channel 0 gives 0 lines
       that match the model
   * - ``field625``
     - channels 1 and 3 (decks 1.002 and 1.0067) read ``field`` 0 after
       field 2
   * - ``read_start_lower``
     - the frame starts 3,248 cycles after the load of the lowered value
       (9 to 13 expected) and the next line start cuts it to 393 pairs; the
       read-to-pin latency spreads from -3,450 to 10 cycles

On release 1.3's RTL the four pass (``make lp1-repairs-after``).

The patch
---------

``eco/release-1.3.patch`` applies after release 1.1's patch. Its hunks are
release 2.1's repairs, since the sync separator, the read timing, the
resampler, the model, the case generator and the bench are the same files in
both designs; only a comment in tbc_core differs, because memory_bist shifts
in group 3 in the two-port design. The patch applied to release 1.1's
patched copy without offset or fuzz.

The repairs add registers and logic, so they are laid out anew on release
1.2's floorplan and not made as an ECO of release 1.2's finished database.
Synthesis of the repaired units against release 1.2's (``build/lp1/synth``
and ``build/lp/synth``, both built at 9a130e7):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.2
     - release 1.3
   * - sync_separator: cells, flip-flops, clock gates
     - 1,763, 571, 72
     - 2,282, 708, 96
   * - read_timing: cells
     - 1,339
     - 1,362
   * - resampler: cells
     - 5,830
     - 5,880
   * - joined netlist: cells, clock gates
     - 24,455, 470
     - 25,047, 494

Release 1.2's layout holds 296 spare cells: 37 clusters of two NAND2, two
NOR2, two inverters, a MUX2 and one scan flip-flop (*Hollow-TBC floorplan*,
Spare cells). The repair needs 137 new flip-flops in the separator alone and
about 590 new cells, against 37 spare flip-flops and 259 spare gates spread
over the die, and 24 new clock gates, of which the spares hold none. A
change of the metal and via layers alone cannot make it.

Chain lengths
-------------

The separator shifts in group 1. With its 139 new flip-flops (the pending
crossings and the crossing bit of stages 1 to 3) group 1 would hold 1,743
scan flip-flops against 1,564 in group 2, and chains of 391 to 436 flip-flops
differ by 11.4%, over the 10% limit. As in release 2.1 the separator's stages
1 and 2 (101 flip-flops, no enable) run on its ``result_clk`` port. Two
layouts decided which group clock feeds it.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1: ``clk_g3``
     - layout 2: ``clk_g2`` (taken)
     - release 1.2, rebuilt at 9a130e7
   * - chains, spread
     - 391 to 418, 6.9%
     - 392 to 417, 6.4%
     - 391 to 409, 4.6%
   * - setup, flow (func, shift, capture)
     - +0.216, +0.701, +0.700 ns
     - +0.707, +0.742, +0.741 ns
     - +0.710, +0.884, +0.686 ns
   * - hold, flow (fast)
     - +0.126 ns
     - +0.151 ns
     - +0.165 ns
   * - standard cells, hold cells
     - 39,908, 6.5%
     - 38,771, 6.2%
     - 38,456, 6.1%
   * - utilization placed, finished
     - 53.7%, 56.1%
     - 53.7%, 55.9%
     - 53.4%, 55.6%
   * - global route overflow at the route stage
     - 2,241 tracks on 1,608 edges
     - 1,564 tracks on 1,097 edges
     - 2,843 tracks on 2,125 edges

Layout 1 fed ``result_clk`` from group 3, whose branch reaches memory_bist in
the south band. Its worst setup endpoint was a reset recovery into the comb
(``u_comb.sum_a[2]``, +0.22 ns): the reset from the chip reset synchronizer
crosses the die through some 30 buffers, and the ECO stage's slew repair on
the routed wires had left a ``buf_1`` driving 175 fF with 1.1 ns of slew and a
0.6 ns delay cell on it. Its worst clk path ran from stage 2 on group 3's
branch to ``s3_f6[0]`` on group 1's: group 3's branch reached the separator
0.39 ns later than group 1's at the slow corner, and the route stage's hold
repair had put 0.70 ns of delay cells on that pin, whose hold slack was then
+0.54 ns at the fast corner (+0.52 ns of setup with maximum RC). Layout 2
feeds it from group 2, as release 2.1 does, and met every mode with the
margin of release 1.2's layout. The function is the same in func mode, where
every group clock is clk.

The yc_clk divider
------------------

The whole sign-off of layout 2's finished DEF (working build of 9d14054)
failed one item of ``clocks``: in capture at the slow corner the yc_clk
divider (``u_yc_output.yc_clk$_DFF_NN0_``) was clocked 0.655 ns ahead of
the mean of group 3's 59 port registers, over the sign-off's 0.6 ns; in
shift it was 0.586 ns ahead. The cts stage feeds the divider's clock
inverter from the top of group 3's tree on purpose (*Hollow-TBC clocking*),
and release 1.2's rebuilt layout has it 0.404 ns ahead in capture (the
sign-off's clocks check of ``build/lp``); in release 1.3 the mean of the
port registers came 0.43 ns later, and the divider 0.18 ns.

The fix is a scripted change of the finished database in its metal and via
layers, ``flow/lp1_divider.tcl`` (``make lp1-divider``, stage ``divider``):
the two spare inverters nearest the divider, ``spare_inv_east_band_12``
and ``_13`` (9.5 and 11.0 um away), go in series between its clock inverter
and its clock pin, and the three nets whose pins changed are routed again
with every other net routed first. A delay cell would have needed a place
among the fill, and a change of the tree in the cts stage a new layout of
everything after it. The yc outputs keep 0.92 ns of hold at the fast corner
before the change, against some 0.1 ns that the later yc_clk takes.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - finished layout
     - stage divider
   * - divider ahead of group 3's port registers, capture, slow
     - 0.655 ns (over 0.6)
     - 0.558 ns
   * - divider ahead of group 3's port registers, shift, slow
     - 0.586 ns
     - 0.489 ns
   * - setup, hold (every mode)
     - +0.596 ns, +0.141 ns
     - +0.581 ns, +0.138 ns
   * - router markers, antenna violations
     - 0, 0
     - 0, 0

Sign-off and own checks
-----------------------

``make signoff-lp1 RECORD=--record`` on a clean checkout of 3ebb51a built
release 1.0 and release 1.3 to its stage divider (finished DEF ``79cf4a64``,
netlist ``20bb7fc3``, both equal to the working build's) and ran release
1.3's own checks. Its sign-off stopped at once: a sign-off of an earlier
clean run, stopped by hand when the yc_clk fix came, had gone on and written
into the new checkout's output folder and ``runs/signoff.csv``. Both were
removed and ``signoff run signoff/tbc_chip_lp1.toml --record`` ran again on
the same build (73 minutes): ``SIGNOFF PASS tbc_chip-lp1: 28 passed``, with
``lock`` not applicable outside the project's usual folder and ``record``
writing 17 figures. Every goal is met: 60.629 mW at the workload (flip-flops
20.10, tree 10.50, pads 23.01; goal 62.8), setup +0.582 ns (func, bist),
+0.581 ns (shift) and +0.581 ns (capture) at the slow corner, hold +0.138 ns
(fast) and +0.371 ns (slow), 25,035 synthesized cells (24,438 without
buffers and ties), static drop 0.169% of VDD in func mode, the yc_clk divider
0.558 ns from its group's mean, 99.85% of lines and 99.40% of branches
covered, and 28 of 30 and 19 of 20 mutants caught (27 and 16 by the design's
bench alone). The survivors are ``previous_good`` without its reset and the
inverted ``accept`` of the line writer's header store, both open since
release 2.0 (*Hollow-TBC verification*, Release 2.1, Survivors and proofs),
and a new one in the repaired start rule (below). ``signoff run
signoff/tbc_chip_lp1.toml --release`` on the working build of 0c25e03, whose
DEF and netlist equal the clean run's, then gave ``SIGNOFF PASS
tbc_chip-lp1: 30 passed``, with ``lock`` and the record compared (64
minutes, ``-j 4``). Its verdicts, with the times left out:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  crossings    16 of 16 items passed
   PASS  bench        18 of 18 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   37 of 37 items passed
   PASS  corners      18 of 18 items passed
   PASS  slack        75 of 75 items passed
   PASS  lvs          25 of 25 items passed
   PASS  constrained  33 of 33 items passed
   PASS  clocks       50 of 50 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          41 of 41 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tbc_chip-lp1: 30 passed; not applicable: frozen, rebuilt, levels, faults

The strict antenna deck found 0 markers (29 minutes) and ``signoff run
signoff/tbc_chip_lp1_extra.toml --only drc`` passed 3 of 3 items
(40 minutes), both on the working build of 3ebb51a, whose GDS is the clean
run's layout.

The survivor in the start rule holds ``start`` high on every crossing, so a
pending crossing starts again at a crossing while it waits. That happens
only when the slice falls under a waiting crossing, which is when the
channel unlocks at the crossing's first sample and the slice goes back to
136: the next sample, between the two slices, then crosses again. The
edge is then taken one sample late, while the channel is unlocked. No run of
the bench meets this, and the equivalence checker finds the unit's
``sep_period`` different after 25 cycles of free inputs. ``make lp1-unlock-edge`` drives the separator alone
with that input: a locked 625 channel whose next edge comes 2,161 samples
late, at 138 and then 100. The repaired separator unlocks at the edge's first
sample and accepts the edge seven samples later with a length of 2,161; the
mutant accepts it eight samples later with 2,162 and fails. The bench is an
own check and in CI, not in the sign-off's benches, so the sign-off still
counts the mutant as a survivor.

Own checks of release 1.3 (``make own-checks-lp1``) on layout 2's stage
divider, in the clean checkout and in the working build: every own
check of release 1.2 passed (the scan, mode-change and test-mode exit
simulations, the unknown check, BIST on the netlist, the targets, the duty
ends, the shift drop, scan_en timing, the timed scan and BIST runs at both
corners, spare cells, clock gates and pad map), and so did the repairs' tests
on both RTL versions, the pin compare against release 1.2's RTL (14 runs on
the RTL and 14 on the final netlist, each netlist run 34 to 95 s in the clean checkout, and both planted
faults shown at the pins), the tip mutant and, in the working build of
9cb8828, the separator's unlock bench. The targets check gives chains
of 392 to 417 flip-flops (6.4%), groups of 24.1% to 25.6%, hold cells 6.18%
of the standard-cell area and 53.7% placed and 55.8% finished utilization.
The detour count fails (What failed).

What failed
-----------

``make detour-report`` at level lp finds 137 of 34,609 routed signal nets of
release 1.3's route stage over the detour bound (routed length over 500 um
and over 2.5 times the span plus 100 um), most of them repair buffers' nets
and line memory read data routed 1.7 to 3.4 mm round the macro columns. The
count came from release 2.1's check of the single-port layout and was never
made on the two-port layouts: release 1.2's layout, rebuilt at 9a130e7 with
its finished DEF equal to the release's (``edee2b96...``), has 180 such nets
at its route stage, and release 1.3's finished DEF still has 109, since the
ECO stage of level lp routes again only the nets whose slew it repairs. It is
listed in ``signoff/pending`` as ``detour_lp1``. Mending it needs a length
bound on every net in the route stage that level lp shares with release 1.2,
kept to release 1.3, and then a new layout and a whole sign-off of it.
