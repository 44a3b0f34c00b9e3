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
