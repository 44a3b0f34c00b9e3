Release 1.1 layout change
=========================

Release 1.1 clears a channel's read start count while its burst loop
restarts (*Hollow-TBC specification*, Release 1.1). The change was made on
release 1.0's finished database with its spare cells and no other cell, by
``scripts/eco_spares.py`` (the plan, found by query on the finished DEF) and
``flow/eco1.tcl`` (the edit and the route), and signed off with
``signoff/tbc_chip_eco1.toml``. The figures of the first sections come from
the working build of commit 23c5dd6, the first that made the change as it
stands, whose layout the clean checkout below repeated byte for byte.

The patch
---------

In the finished netlist the count registers of each channel (``finished``,
``at_mean`` and three bits of ``writer_complete``) read ``chan_locked`` through
a tree of buffers and inverters that also feeds the read side and the ring.
The plan takes the combinational fan-in of the count registers, stopped at
registers and at that tree, and moves every input of it that reads the tree
to ``locked & ~restart`` (keep) or its complement (clear), by the tree net's
polarity. A gate that reads the tree may feed only the count registers, or
the plan stops. The resynthesised patched RTL is the reference: the
sign-off's equivalence check proves the changed netlist against it, and its
rtl check against the patched RTL.

The count logic lies in the north of the west band and the burst loop's
``restart`` registers in the south band, 2.1 to 2.5 mm of wire apart. The
first plan fed ``restart`` straight into a spare NOR2 beside the count logic
(8 spare gates). It routed clean, but the ``restart`` registers, of drive 1,
then drove 0.34 to 0.35 pF against their 0.30 pF limit (4 capacitance
violations in the flow's report). A spare gate drives no more, so two spare
inverters repeat ``restart``, each segment held to 1.1 mm. The plan takes the
spare NOR2 nearest to the middle of the count logic's moved pins, the spare
inverter nearest to that NOR2, and for the repeaters the spare inverters
nearest to the thirds of the wire's way, which runs west along the south
band and then north up the west band beside the SRAMs.

.. list-table:: Spare gates of the change (``build/eco1/layout/plan.txt``)
   :header-rows: 1

   * - channel
     - repeaters
     - NOR2, inverter
     - segments (um, Manhattan)
     - pins moved (keep, clear)
   * - 0
     - ``spare_inv_west_band_12``, ``_44``
     - ``spare_nor2_west_band_67``, ``spare_inv_west_band_69``
     - 627, 770, 748, 62
     - 6 (1, 5)
   * - 1
     - ``spare_inv_west_band_13``, ``_45``
     - ``spare_nor2_west_band_66``, ``spare_inv_west_band_68``
     - 611, 771, 754, 101
     - 6 (0, 6)
   * - 2
     - ``spare_inv_west_band_21``, ``_53``
     - ``spare_nor2_west_band_75``, ``spare_inv_west_band_77``
     - 1,071, 511, 981, 335
     - 7 (2, 5)
   * - 3
     - ``spare_inv_west_band_20``, ``_52``
     - ``spare_nor2_west_band_74``, ``spare_inv_west_band_76``
     - 1,095, 511, 980, 259
     - 6 (1, 5)

The change touches 37 nets: 16 new ones, the ``restart`` and locked tree
nets that gain or lose pins, and the four tie nets of the spares used.

Route
-----

The router's incremental global route takes off the wires of every net
whose pins changed, and the detailed route routes them again from what is
left. Every run below changed all nine masks from Metal1 to Metal5.

.. list-table::
   :header-rows: 1

   * - plan, route
     - nets rerouted
     - of them neighbours
     - flow setup, slow (ns)
   * - 8 gates, wires of the 25 touched nets destroyed first
     - 54
     - 29
     - +0.789
   * - 8 gates, the router's own incremental session
     - 38
     - 13
     - +0.793
   * - 16 gates, the router's own incremental session
     - 53
     - 16
     - +0.783
   * - 16 gates, every other net dont_touch
     - 53
     - 16
     - +0.783
   * - 16 gates, the 37 touched nets held to Metal2 and Metal3
     - 135
     - 98
     - +0.808
   * - 16 gates, every other net routed first (``-first_nets``), taken
     - 42
     - 5
     - +0.783

dont_touch on nets does not hold the router. Held to Metal2 and Metal3, the
long ``restart`` runs push 98 neighbours off those layers in the crowded
west band, and Metal4 and Metal5 still change where the pruned branches of
the locked tree nets lay. The route taken moves five neighbours by a few
segments each (``_18159_``, ``net15922``, ``net3599``, ``net873`` and a tie
net of another cluster), with no marker and no antenna violation (the
router put two jumpers on two of the new nets). The sign-off's frozen check
reads ``nets_rerouted=42``, which the configuration bounds at 37 plus these
five.

.. list-table:: Masks against release 1.0 (``make eco1-masks``)
   :header-rows: 1

   * - mask
     - shapes removed
     - shapes added
   * - Metal1, Via1
     - 8, 8
     - 24, 24
   * - Metal2, Via2
     - 240, 44
     - 413, 166
   * - Metal3, Via3
     - 126, 5
     - 480, 102
   * - Metal4, Via4
     - 140, 0
     - 496, 114
   * - Metal5
     - 50
     - 246
   * - TopVia1, TopMetal1, TopVia2, TopMetal2, every base layer
     - 0
     - 0

Every cell placement of the two GDS files is equal, and a copy with one
TopMetal1 shape added fails the comparison.

Timing
------

The flow's slow-corner setup fell from +0.814 to +0.783 ns. The worst path,
into ``u_resampler.r3_product[3][18]``, is not a path of the change: the slew
of a NAND3 on it rose from 0.41 to 0.49 ns with the coupling of a new wire
beside its output net. The paths of the change have 1.6 ns of setup slack.
The sign-off timing of the changed layout (``signoff run
signoff/tbc_chip_eco1.toml --only slack,electrical``) gave the margins of
release 1.0 exactly, because its worst paths lie elsewhere:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup slack, worst mode and corner
     - +0.844 ns
     - +0.844 ns
   * - hold slack, worst mode and corner
     - +0.113 ns
     - +0.113 ns
   * - electrical
     - 37 of 37 items
     - 37 of 37 items

The frozen check passed with 11 of 11 items (placement, base layers, ports,
pins, pin order, outline, clock tree and the four top-metal layers) and
``cells_added=0``, ``cells_removed=0``, ``cells_resized=0``,
``cells_moved=0``, ``nets_rerouted=42``.

Sign-off from a clean checkout
------------------------------

``make signoff RECORD=--record`` on a clean checkout of commit 5ef9bb7 built
both layouts in 24 minutes and judged them in 81. Release 1.0's finished DEF
and netlist equal those of the release build of 2773cba byte for byte, and
release 1.1's DEF, netlist and resynthesised reference equal those of the
working build. The run renewed ``runs/signoff.csv`` for both levels::

    SIGNOFF PASS tbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    sign-off command exit: release 1.0 0, release 1.1 0; own checks exit: release 1.0 0, release 1.1 0

The summary of the two sign-off logs that ``make signoff`` prints at its end
was lost to a wrong ``tail`` option (since mended), so the first two lines
above are the last lines of ``build/signoff/tbc_chip.log`` and
``build/signoff/tbc_chip-eco1.log``.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0
     - release 1.1
   * - equiv (against the synthesised netlist)
     - 6379 of 6379 registers
     - 6379 of 6379 registers, against the resynthesised patched RTL
   * - rtl (against the RTL)
     - 283 of 23,004 points on random cycles
     - 289 of 23,004 points on random cycles, against the patched RTL
   * - frozen
     - not applicable
     - 11 of 11 items, ``nets_rerouted=42``
   * - coverage
     - 99.84% lines, 99.38% branches
     - 99.84% lines, 99.38% branches
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - setup, hold (worst)
     - +0.844 ns, +0.113 ns
     - +0.844 ns, +0.113 ns
   * - IR drop, functional
     - 0.223%
     - 0.223%
   * - power at the workload
     - 69.80 mW
     - 69.80 mW
   * - wire length
     - 3,126,548 um
     - 3,138,464 um

Release 1.1's extra bench catches mutant 107 (the burst loop's start rule
stuck at measured), which survives release 1.0's benches, in its ``edit525``
run. The design's own bench catches 17 of 20 control mutants in both
releases, and the fault bench the ``bist_fail`` one. The survivors of both
releases, 5, 6 and 102, are those shown equivalent at the pins
(*Hollow-TBC verification*, Mutants).

The directed tests, from ``make eco1-directed`` in the same run:

.. list-table::
   :header-rows: 1

   * - design
     - ``+test=restart``
     - ``+test=edit525``
   * - patched RTL
     - BENCH PASS
     - BENCH PASS
   * - release 1.0 RTL
     - BENCH FAIL, 2 errors, as required
     - BENCH PASS
   * - release 1.0 final netlist
     - BENCH FAIL, 2 errors, as required
     - BENCH PASS
   * - release 1.1 final netlist
     - BENCH PASS
     - BENCH PASS

The failing runs give::

    684.534 us ERROR channel 1 is first read with comb line 3, before line 8, the first that its read start may count
    684.534 us ERROR channel 1 is first read at reference line 9 with input line 5, line 14 with input line 10 expected

``make views`` in the same build wrote both sets of views. Release 1.1's
netlist, SPEF, GDS, abstract and timing models differ from release 1.0's,
the models in the fifth digit of a few table values, the abstract in a few
obstruction shapes; its SDC files, pad map and scan chain order are equal,
and its scan description differs only in the name of the netlist.

After ``make signoff``, ``signoff run signoff/tbc_chip_eco1.toml --release``
ran on the same build in 65 minutes, with the figures that the run had just
recorded::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbc_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults

The kit's extra DRC rules (``signoff/tbc_chip_eco1_extra.toml``, ``--only
drc``) and the strict antenna deck (``make antenna-strict
ANTENNA_STAGE=eco1/layout``, 43 minutes on four threads) ran on the GDS of the
working build, which differs from the clean checkout's only in 312 date
records. The strict deck gave ``strict antenna deck: 0 markers on 0 gates``.
The extra rules, started then with ``-j 1``, had not ended after 2 hours
and 40 minutes when that machine stopped, and left no result. They ran again
with ``-j 4`` on the GDS of a working build of commit 09b47e3 (the code of
9674ac3 and its records), whose release 1.1 DEF and netlist equal those of
the clean checkout of 9674ac3 below byte for byte and whose GDS differs from
that checkout's only in 312 date records (``BGNLIB`` and ``BGNSTR``)::

    signoff run -j 4 signoff/tbc_chip_eco1_extra.toml --only drc --out build/signoff/eco1_extra
    PASS  drc          3 of 3 items passed, 2458 s
            note: not counted: 798 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL tbc_chip-eco1-extra (not signed off): 1 passed; not run: lock, design, [...]

``SIGNOFF PARTIAL`` is what a run ``--only drc`` gives. The 798 markers are
those of release 1.0, inside the kit's pad cells, which neither release's
sign-off counts.

Release 1.1 is commit 9674ac3: the code of 5ef9bb7, the figures that this
run recorded, and a mended ``tail`` option at the end of ``make
signoff``.

Repeat on the release commit
----------------------------

A clean checkout of 9674ac3 itself ran ``make signoff`` (without
``RECORD``, so the record was compared at both levels) and then ``signoff
run signoff/tbc_chip_eco1.toml --release`` on the same build::

    make signoff                                      55 minutes
    SIGNOFF PASS tbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tbc_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults
    sign-off command exit: release 1.0 0, release 1.1 0; own checks exit: release 1.0 0, release 1.1 0
    signoff run signoff/tbc_chip_eco1.toml --release  33 minutes
    SIGNOFF PASS tbc_chip-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure of ``runs/signoff.csv`` came out equal at the precision of the
log, and so did every figure of the own checks in the tables above (hold
buffers, utilization, scan chains, group spacing, duty ends, shift drop,
spare cells, masks, directed tests). Only the rtl check differs: it left
120 (release 1.0) and 129 (release 1.1) of 23,004 compare points to random
cycles, and 129 again in the ``--release`` run, against 283 and 289 in the
run of 5ef9bb7. Those points are the burst loop's CORDIC table index in
both runs; how many of them the check proves before it turns to random
cycles differs from run to run, although both runs built their netlists
from the same RTL and scripts. Coverage by the
design's own bench alone, which the sign-off notes beside the figures
above, was 99.7% of lines and 99.2% of branches at both levels.

The finished DEF and netlist of both releases (sha256 ``f33f6bd2...`` and
``df26b0f9...`` for release 1.0, ``b4c1c860...`` and ``fb44a0e6...`` for
release 1.1) equal those of the working build that ran the extra rules.

Failed on the way
-----------------

* The 8-gate plan broke the capacitance limit of the four ``restart``
  registers, as above.
* The first version of ``make own-checks-eco1`` passed the patched RTL list
  as ``RTL``, which is also the list that release 1.0's synthesis hashes, so
  make began to synthesise the patched RTL into release 1.0's build. It was
  stopped at placement, the stages were restored from the build they came
  from, and the own checks got a variable of their own (``XCHECK_RTL``).
* Adding a script under ``scripts/`` changed the input hash of every release
  1.0 stage and started a rebuild, which gave the same databases byte for
  byte. The scripts of release 1.1 are kept out of those hashes.
* The ``window`` run of release 1.0 fails on release 1.1, because its case's
  tape timing error restarts burst loops before the reads start. Release 1.1
  has its own window case (*Hollow-TBC verification*, Release 1.1).
