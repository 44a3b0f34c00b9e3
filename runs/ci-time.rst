CI time
=======

The test command (``make test``, run by ``.ci/run``) took 38 minutes in CI
against an aim of 20. A clean checkout of 0d9e938 was run through
``.ci/run`` on this machine, with other layouts and sign-off runs beside it,
and each part was timed from the log. It passed in 57 minutes, of which the
sign-off run of the bench, coverage and mutants took 21 and the equivalence
proof of the placed netlist 23 (1,405 s, 3,476 s of CPU time and 3.9 GB):

::

    PASS  bench        18 of 18 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  sdc          41 of 41 items passed, 212 s

Cause
-----

Two things made the run long. The proof that the placed netlist equals the
RTL ran without its hints. The equivalence checker takes the synthesis
stages as a ladder of intermediate netlists, but each stage instantiates the
pad cells, whose models are given to the checker only beside the reference
and the netlist. It therefore dropped every stage and searched unguided for
23 minutes. Its log says so in its first lines (the excerpt is in *Tools*,
Equivalence). Second, the parts ran one after another, although the bench,
coverage and mutants need only the sources, the unit benches only their own
models, and the layout branch only the synthesized netlist.

Fix
---

The copies of the synthesis stages that the check reads now have the pad
models appended (*Tools*, Equivalence). The same proof then takes 38 s and
0.8 GB. The hints only guide the search and the proof does not rest on them,
and a netlist with one gate changed still fails (below).

``make test`` is split into three branches that share no files:
``test-function`` (``lock``, ``design``, ``bench``, ``coverage``,
``mutants``), ``unit``, and ``test-layout`` (synthesis, the flow through
placement, the floorplan and scan check, the early sign-off of the placed
DEF and the proof of the placed netlist). Run without ``-j`` they follow one
another as before. On a machine of 12 cores or more ``.ci/run`` runs them
with ``make -j 4 --output-sync=target`` and gives the sign-off run of the
bench, coverage and mutants the cores that the layout branch (4 threads) and
two unit benches leave, which is 9 of 15. Every check of the serial command
is still run, on the same placed netlist (the placed DEF and netlist of both
runs below are identical).

Times
-----

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - part
     - before: 0d9e938, serial
     - after: 331db03, branches side by side
     - after: e2f9db9, serial (``CI_CORES=4``)
   * - unit benches
     - 7.5 min
     - 15.3 min, beside the other branches
     - 5.2 min
   * - synthesis
     - 14 s
     - 53 s
     - 13 s
   * - flow, floorplan to placement
     - 57 s
     - 86 s
     - 35 s
   * - floorplan and scan check
     - 18 s
     - 26 s
     - 13 s
   * - lock, design, bench, coverage, mutants
     - 20.9 min (4 cores)
     - 19.1 min (FUNCTION_CORES=9); bench 160 s, coverage 169 s, mutants 1141 s
     - 14.5 min (4 cores); bench 175 s, coverage 179 s, mutants 868 s
   * - early sign-off of the placed DEF
     - 3.6 min
     - 9.6 min, beside the other branches
     - 2.8 min
   * - proof of the placed netlist
     - 23.4 min
     - 89 s
     - 28 s
   * - whole ``.ci/run``
     - 57.0 min
     - 19.1 min (1146 s), PASS
     - 24.0 min (1440 s), PASS

All three runs ended with ``1 passed, 0 failed``. The run before was made
with ``.ci/run`` as it stood, one part after another, with up to 4 threads.
The side-by-side run used CI's own settings (``CI_CORES=15``, so ``make -j 4`` and
``FUNCTION_CORES=9``) but was held to 4 of this machine's cores by
``taskset``, with other runs beside it, so all three branches competed for
those 4 cores. The parts that ran beside others took longer than alone (the
early sign-off 9.6 minutes against 3.6). The total is set by the bench,
coverage and mutants. On the CI machine that branch has 9 cores to itself
and should end sooner.

Proof on a changed netlist
--------------------------

Copies of the placed netlist with one gate changed were given to
``make equiv`` with the hints in place. With the AND gate ``_44531_`` of
the register ring made an OR gate, ``make equiv`` failed in 55 s with a
difference at ``ring_dout``. With the XOR gate ``_27834_`` of bit 9 of the
resampler's input counter made an AND gate, the search was still at work
after 11 minutes and was stopped. Such a run would fail at the job's time limit of 3,600 s, since
only exit 0 passes, but a fault that shows only after many cycles can take
CI that long to report.

Serial run
----------

``CI_CORES=4 .ci/run`` on a clean checkout of e2f9db9, whose Makefile is
that of 331db03, ran the branches one after another with up to 4 threads
and passed in 24 minutes (last column). The machine was less loaded than in
the run before, which shows in the bench, coverage and mutants (14.5
minutes against 20.9), so only the proof's share of the gain (23 minutes to
28 s) compares directly.

Not checked
-----------

No run was made on 15 free cores, so CI's own time is not measured here.
With ``--output-sync=target`` the CI log shows each branch only when it
ends.

Release 2.1 in CI
-----------------

Release 2.1 was built in CI through the scan stitch only, with its early
sign-off and the single-port wrapper's unit bench. Its bench, coverage and
mutants, the floorplan and scan check of its placement and the proof of its
netlist ran only in ``make signoff-sp1``. A wrong enable on one of the line
writer's four clock gates, or a netlist that differs from the RTL, would have
landed green. Release 1.0's branch ran the bench, coverage and mutants, and
release 2.0's the flow through placement with its checks and proof.

``make test`` now gives release 2.1 two branches. ``test-sp1-function`` runs
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` of
``signoff/tbc_chip_sp1.toml`` with ``FUNCTION_CORES``. ``test-sp1-layout``
runs the flow through placement, ``scripts/check_floorplan.py`` on the placed
DEF, the early sign-off of the stitched DEF, the proof of the placed netlist
(``make sp1-equiv SP_EQUIV_STAGE=place``) and ``unit-sp-wrapper``. Both read
the copy that ``SP1_SETTINGS`` describes, so a patch added to its list is
taken up without a change here. To make room, release 1.0's bench branch
keeps ``lock``, ``design`` and ``bench``, and release 2.0's branch keeps the
short pin compare. The place stage repairs and buffers the netlist and adds
the spare cells, and its netlist was proved in 85 s on one core, the join of
the parts in 18 s.

The run below is a copy of the working tree of b5def85 with this change and
without a build folder, through ``CI_CORES=5 .ci/run`` held to five cores by
``taskset``, with other layouts on the machine. With fewer than 14 cores the
branches run one after another, so each time is that branch alone.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - branch
     - before: b5def85 on the CI machine (``CI_CORES=15``)
     - after: working tree of b5def85, one after another on 5 cores
   * - ``test-function`` (release 1.0)
     - bench, coverage and mutants, not timed apart
     - 71 s (``lock``, ``design``, ``bench``)
   * - ``test-layout`` (release 1.0)
     - not timed apart
     - 249 s
   * - ``unit``
     - not timed apart
     - 366 s
   * - ``test-eco1`` (release 1.1)
     - not timed apart
     - 150 s
   * - ``test-lp`` (release 1.2)
     - not timed apart
     - 333 s
   * - ``test-sp`` (release 2.0)
     - layout, checks and proof, then release 2.1 through the scan stitch
     - 27 s (short pin compare)
   * - ``test-sp1-function`` (release 2.1)
     - not run
     - 1,050 s (bench 356 s, coverage 399 s, mutants 1,044 s, side by side)
   * - ``test-sp1-layout`` (release 2.1)
     - not run
     - 321 s (flow 56 s, early sign-off 204 s, proof 51 s)
   * - whole ``.ci/run``
     - 614 s, PASS
     - 2,571 s (42.9 min), PASS

On the CI machine the branches run side by side and the time is set by
``test-sp1-function`` with 5 cores. Its sign-off run alone on 4 cores of
this machine took 1,058 s, and release 2.1's copy about 40 s before it, so CI
should take about 18 minutes. That figure is an estimate.

Faults
~~~~~~

A copy of the tree whose ``eco/release-2.1.patch`` gives channel 1's
assembly gate the inverted enable
(``.enable ((c == 1) ? ~step : step)``) still applied, and
``make test-sp1-function`` on it failed in 449 s::

    FAIL  bench        0 of 12 items passed, 384 s
            fail run/test=workload,cases=cases: %Error: tbc_sram_1p.sv:105: Assertion failed in tbc_tb.dut.u_core.u_line_memory.g_pair[2].g_macro[0].u_sram.no_collision: read and write of one address in one cycle
            fail run/test=bars525,cases=cases: BENCH FAIL, after: 579.677 us ERROR frame 7 channel 1: line of 720 pairs matches no model line; nearest is line 15 with 708 pairs wrong, first at k=0 (got y=500 c=568, model y=256 c=512)
    ERROR coverage     1 of 2 items passed, 385 s
    ERROR mutants      0 of 1 items passed, 403 s
    SIGNOFF FAIL tbc_chip-sp1 (not signed off): 2 passed; failed: bench, coverage, mutants; ...

Two copies of the tree and its release 2.1 build were given a placed
netlist that differs from the RTL. With the line writer's NAND gate
``_1273_`` made a NOR gate, ``make test-sp1-layout`` passed the floorplan
check and the early sign-off and failed in the proof after 820 s. The
join of the placed netlist with the parts found neither a difference nor a
proof, and stopped undecided at its budget after 511 s (exit 2). Only exit
0 passes, so CI fails, but a fault that shows only deep in the sequence
costs the branch the job's budget. With the inverter ``rebuffer2908`` that
the place stage put before the ``ring_dout`` pad made a buffer, the proof
(``make sp1-equiv SP_EQUIV_STAGE=place``) failed in 5 s with a difference at
``ring_dout`` (exit 1). The checker's lines are in *Tools*, Equivalence.

Not checked
~~~~~~~~~~~

No run was made on 15 free cores. CI was run with the two patches that
``SP1_SETTINGS`` then listed, release 2.0's and release 2.1's.
The deep netlist fault was caught at the proof's budget, not by a
counterexample.
