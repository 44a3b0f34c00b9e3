Release 1.0
===========

Release 1.0 was signed off in two runs from clean checkouts, each a fresh
clone with an empty build folder. The first, on commit ba9ebca, built the
final layout, renewed the recorded figures and ran the kit's extra DRC rules
and the hand-off targets. Its sign-off failed one check, the gate-level
simulation, on an expectation of the top bench. The second, on commit
2773cba, holds the corrected bench and the renewed figures, and ran
``make signoff`` and ``signoff run --release`` side by side on one build. The
layout does not depend on the bench: the two builds gave the same finished
DEF and netlist byte for byte, and GDS files of equal size whose 10,502,591
records differ only in 312 date records, the times at which the library and
its structures were written.

Record run of ba9ebca
---------------------

``make signoff RECORD=--record`` built the GDS in 20 minutes and ran the
sign-off and the own checks side by side in 83 minutes, with the extra rules
and the strict antenna deck beside them on the same build::

    SIGNOFF FAIL tbc_chip (not signed off): 28 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_read_to_pin_cycles=10 bench_yc_mpairs_per_s=54.118 synth_cells=29626 die_area_um2=8.5056e+06
      core_area_um2=4.5935e+06 cell_area_um2=7.416e+05 wire_length_um=3.1265e+06 power_mw=69.795 period_ns=8.474
      setup_slack_ns=0.84426 hold_slack_ns=0.1132 timed_endpoints=72170 exceptions=38 excepted_endpoints=13921
      max_delays_ns=36.992 multicycles=3 read_to_pin_spread_cycles=0
    sign-off command exit 1, own checks exit 0

The gate-level runs of the final netlist failed the ring run with every seed:

::

    FAIL  gatesim      23 of 24 items passed, 4349 s
            fail final/test=ring: fails from seed1, seed2, seed3, ones: BENCH FAIL
    1755.610 us ERROR capture drain and pulse, edge 1: yc_clk did not toggle at the fall of scan clock 3

At the end of the ring run the bench leaves shift mode and expected the
yc_clk divider to toggle at the first fall of scan clock 3 in the drain.
Since the divider's scan enable became the generator's mode (design review
F4 and F5), the divider shifts at that fall when scan chains are present, as
the interface manual states (Scan test), so its value there is the chain's
bit. The RTL has no chains and toggles, which is why the bench check on the
RTL passed. Commit df37b6c keeps the check for a run without chains and
requires the toggle with chains only at the capture pulse. The sign-off's
compiled gate-level bench, rebuilt with the changed bench, then passed the
ring run on the same netlist with seeds 1 and 2 and with all ones, and the
bench check on the RTL passed (18 of 18).

The other 28 checks passed, and every own check passed. The sign-off
command wrote the figures above to ``runs/signoff.csv`` (commit 2773cba).

Extra DRC rules
---------------

The second configuration, ``signoff/tbc_chip_extra.toml``, differs from
``signoff/tbc_chip.toml`` in its name, in running the kit's extra rules, and
in allowing each tool eight times its time-out (the extra rules had not
ended in 180 minutes on the GDS of a705263 at one core). On the GDS of
ba9ebca they ended in 78 minutes, with the decks run side by side::

    signoff run signoff/tbc_chip_extra.toml --only drc --out build/signoff/extra
    PASS  drc          3 of 3 items passed, 4663 s
            note: not counted: 798 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The 798 markers lie inside the kit's pad cells, where the bond pad meets
its I/O cell, and the sign-off does not count them, as in the base run.

Release run of 2773cba
----------------------

``make gds`` took 20 minutes. ``signoff run -j 4 signoff/tbc_chip.toml
--release --out build/signoff/release`` then started, and ``make signoff`` a
minute later on the same build, so the two sign-offs and the own checks ran
side by side (84 and 86 minutes). Both sign-offs passed every check,
``record`` among them, so the figures that the record run wrote hold for this
build::

    make signoff
    PASS  gatesim      24 of 24 items passed, 4637 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0

    signoff run --release
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 5072 s
            all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
            note: survivor 99 (control): rtl/memory_bist.sv:112: '|bist_macro_fail' stuck at 0, in the logic of u_core.u_memory_bist.bist_fail
            note: survivor 107 (control): rtl/burst_loop.sv:360: 'cfg_std & measured' stuck at 1 in 'cfg_std & measured & off_valid[channel]', in the logic of u_core.u_burst_loop.start_line
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tbc_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run counts the mutants of the design's own bench only, so the
``bist_fail`` mutant that the fault bench catches survives there, with the
three equivalent ones and the one that only the input chain unit bench
catches (*Hollow-TBC verification*, Mutants); both draws stay above their
bars. The own checks gave the same reports as on the build of ba9ebca.

.. list-table::
   :header-rows: 1

   * - figure
     - a705263
     - 2773cba
   * - setup slack, slow corner (func and bist)
     - +0.698 ns
     - +0.844 ns
   * - hold slack, fast corner
     - +0.090 ns
     - +0.113 ns
   * - cells synthesized (``synth_cells``)
     - 28,708
     - 29,626
   * - cell area
     - 0.708 mm2
     - 0.742 mm2
   * - power at the workload, typical corner
     - 69.4 mW
     - 69.8 mW
   * - wire length
     - 3.107 m
     - 3.127 m
   * - timed endpoints
     - 70,562
     - 72,170

Hand-off targets and strict antennas
------------------------------------

On the build of ba9ebca, ``make antenna-strict`` found no marker in 50
minutes at four threads (``strict antenna deck: 0 markers on 0 gates, 0
markers at a ratio up to 220``), and its inverter pair joined only over
Metal3 failed with 12 markers as it must. ``make views``, ``make padmap``,
``make scan-description`` and ``make ir-report`` passed; their figures are in
the run record *Hand-off views and analyses for release 1.0*. The pad map
came out equal to the committed ``doc/padmap.csv``.

Not run
-------

The extra rules and the strict antenna deck ran on the GDS of ba9ebca, not
on that of the release build, which differs from it only in those dates. No scan or BIST
simulation has cell timing, and no dynamic drop, current density or pad
current was analysed (*Hollow-TBC floorplan*, Static IR drop).
