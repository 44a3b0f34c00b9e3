Hollow-TBC layout and netlist checks
====================================

The sign-off command checks the bench, timing, power, the grid and the
functional IR drop. The project's own checks cover the rest of the
specification's targets: scan shift, the scan mode changes and memory BIST on
the final netlist, the state of the control outputs after reset in four-state
simulation, and the layout targets that the command does not measure. Each is
a make target that reads the final layout in ``build/finish``.
``CHECK_STAGE=place`` (or another stage) runs it on an earlier layout, and
``CHECK_BUILD`` on the stages of another build folder, which make then does not
rebuild. Every report names the stage it read. Each target also runs an input
that it must reject, and fails if that input passes. The outputs are kept in
``build/owncheck``.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input that must fail
   * - ``shift-sim``
     - the scan shift bench (*Hollow-TBC scan*, Shift simulation) on the
       netlist, all 16 chains
     - the netlist with chain 9 cut ahead of its middle flip-flop
   * - ``scan-modes``
     - the scan mode-change bench (*Hollow-TBC scan*, Mode-change simulation)
       on the netlist, with test_clk stopped low in one run and high in the
       other
     - the netlist with the scan clock muxes selecting on scan_en itself, and
       the netlist with its macros unwritten, whose read registers capture
       unknowns
   * - ``scan-exit``
     - a scan load, capture and unload, the exit from test mode through a
       chip reset, and the top-level testbench's workload run after it, on
       the netlist
     - the same run with test_mode left high at the exit
   * - ``xcheck``
     - the reset bench ``tests/xcheck`` on the RTL and on the netlist
     - the RTL with the reset of ``bist_done`` removed
   * - ``bist-sim``
     - the BIST bench ``tests/bist`` on the netlist with the kit's SRAM model,
       and with a copy of it that holds one fault
     - the fault-free expectation on a port B decoder fault in macro 2
   * - ``targets-check``
     - hold buffer area, utilization, chain report, group clock spacing at
       three corners and the clock trees at two
     - the layout with every synthesized cell renamed as a hold buffer
   * - ``shift-duty``
     - setup, hold and group clock spacing in shift with test_clk high for
       49% and for 55% of its period, at the slow and fast corners
     - a duty of 30%
   * - ``ir-shift``
     - the shift bench with activity, power and static drop of both rails at
       three corners
     - none built in; see below
   * - ``ir-report``
     - the sign-off's power and ir checks and ``ir-shift``, then the worst
       drop of each rail at 1.25 times power and a drop map of each mode
     - the functional VDD voltages with one pin 40 mV low
   * - ``scan-description``
     - the chains traced in the final netlist from each scan-in pad to its
       scan-out multiplexer, against the order of the chain report
     - the netlist with chain 9 cut ahead of its middle flip-flop
   * - ``padmap``
     - the pad map of the finished DEF against the interface manual's pad
       tables
     - the manual with VSS and adc_clk of the west edge swapped

   * - ``antenna-strict``
     - a strict copy of the kit's antenna deck on the final GDS, outside CI
       and ``own-checks``
     - two inverters whose 110 um Metal2 input wire reaches the driver only
       over Metal3

Every simulation runs in four states from unknown registers and without the
cells' timing. Netlists run on the kit's cell, pad and SRAM models, and the
bond pads, which have no function, on an empty model
(``tests/models/bondpad_70x70.v``). The RTL run takes the project's pad model.

Control outputs after reset
---------------------------

The reset bench runs clk, adc_clk, ring_clk and test_clk from time zero, with
test_mode and scan_en low. rst_n is held low for four clk cycles and released
one ns after a rising clk edge. The outputs are judged at every clk edge from
the second clk rising edge after rst_n rises to the end of the run, which is
where the clk domain leaves reset (*Hollow-TBC specification*, Resets).

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
   * - ``yc_valid``, ``yc_chan``, ``yc_clk``, ``ring_dout``, ``bist_done``,
       ``bist_fail``
     - never unknown
   * - ``yc_y``, ``yc_c``
     - never unknown, valid slot or not

The run writes the configuration of the 625-line noise case under a core
domain reset, drives twelve reference lines of that case, reads the status,
resets the core domain alone and then the capture domain alone, and then
gives a second chip reset with
bist_mode high and lets the BIST finish. It fails if no Y/C pair was output,
if ring_dout never changed, or if the BIST did not end with bist_done high and
bist_fail low.

Leaving test mode
-----------------

``scan-exit`` runs the top-level testbench (*Hollow-TBC verification*) on the
netlist with ``+test=workload +scan_first``. Before the run's own chip reset
the bench enters test mode as the interface manual gives it (*Hollow-TBC
interface*, Scan test), with clk, adc_clk and ring_clk held low. It loads 512
shift cycles of random bits, more than the longest chain, gives one capture
pulse after two drain periods, and unloads 512 more cycles after two drain
periods. Each shift cycle raises the four group clocks at 0, 5, 10 and 15 ns,
and each group's scan inputs change 8 ns after its edge. It then leaves test
mode: with test_clk stopped it lowers rst_n, then test_mode and scan_en,
starts the functional clocks and holds rst_n low for 203 ns (24 clk cycles).
From there the workload run goes on as from power-up, with all of its
checks: every line of the four channels against the model, the status reads,
no unknown bit on the Y/C bus after the reset, and the throughput.

The registers keep the unloaded chain data wherever the reset does not reach
them, and the SRAMs hold what the capture pulse left, so the run also shows
that no such state leaks into the lines after the exit. With
``+keep_test_mode`` the bench leaves test_mode high. The group clock muxes then
stay on the stopped scan clocks, no Y/C pair is output, and the run must end
in ``BENCH FAIL``.

Shift at the duty limits
------------------------

``shift-duty`` runs ``flow/shift_duty.tcl`` on the final layout, once for each
end of the duty tolerance of test_clk (*Hollow-TBC interface*, Scan test) at
the slow and at the fast corner. The script writes a copy of the shift
constraints into ``build/owncheck/duty`` in which test_clk is high for the
given share of its 10 ns period, and times the layout with it and the
stage's parasitics. The four group clocks follow test_clk's edges through
their generated clocks. It reports the worst setup and hold slack and the
mean arrival of each group clock at its registers, placed at the ideal edge
of its group (0, ``H``, 10 ns and 10 ns + ``H`` for a high time ``H``). It
fails on a negative slack or on a spacing of consecutive groups outside 5.0 ns
+/- 1.3 ns, and writes the worst setup and hold paths beside its summary. A
duty of 30% spaces groups 0 and 1 by about 2.5 ns and must fail.

BIST on the netlist
-------------------

bist_mode is high through a chip reset of four clk cycles. bist_done must rise
6,154 to 6,162 clk cycles after rst_n rises (the specification gives the
6,157th edge, *Hollow-TBC specification*, Memory BIST and Resets), stay high
and never be unknown. The bench then reads the status through two ring
accesses, and ``bist_macro_fail`` must name exactly the faulty macro or none.
The faulty model is written by ``tests/unit/infra/make_fault_macro.py`` from
the kit's SRAM core model: a bit that reads 1 after any write, or a port B
read that returns the neighbouring word.

Layout targets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - measure
     - limit
   * - hold buffers
     - area of the cells named ``holdN``, the names that the router's hold
       repair gives, over the area of all standard cells (fill, decap and
       antenna cells left out); delay cells of other names are listed apart
     - under 8%
   * - utilization
     - (cell area + macro area) / core area, after placement and on the final
       layout; spare cells (``spare_*``) are reported apart and left out
     - 53% +/- 3 points after placement
   * - scan chains
     - ``scripts/scan_report.py`` on the chain report
     - the specification's chain rules
   * - group clocks
     - ``flow/scan_clocks.tcl`` at the slow, typical and fast corners
     - spacing 5.0 ns +/- 1.3 ns
   * - clock trees
     - ``flow/clock_report.tcl`` at the slow and fast corners: insertion
       delay and skew of each domain and group
     - reported only

Shift-mode IR drop
------------------

The activity comes from the shift bench on the final netlist, from the first
shift edge to the end of the shift, written as SAIF. The simulator gives the
activity of nets, so every pin of a net takes its net's toggle rate and duty.
At least 95% of the layout's signal nets must be annotated. Power is computed
at each corner with that corner's libraries and supply. Wires come from the
stage's SPEF where it has one, from extraction on a routed layout without
one, and from the placement before routing. The pads' own
current flows in the pad ring and is left out.

Each rail is fed on the core ring opposite each of its four supply pads, over
the pad's width. The resistance of the pad ring between a pad and the core
ring is not modelled. The static drop of a resistive grid is linear in its
currents, so the drop at 1.25 times shift power is 1.25 times the drop
computed at shift power, and it must not exceed 2% of the corner's supply on
either rail.

The functional drop is the sign-off command's, from its ``ir`` check at the
workload's power, whose limit of 1.6% is the requirement's 2% at 1.25 times
peak functional power. ``ir-shift`` neither runs nor reads that check, and its
report says so in its last line. In ``make signoff`` both run side by side.

Strict antenna check
--------------------

The router's antenna check and the kit's antenna deck both count a gate as
protected once any diffusion is on its net, even where only a higher metal
joins that diffusion to the gate. While the lower metals are etched, such a
gate is not protected. ``make antenna-strict`` writes a copy of the kit's
deck in ``build/antenna`` at run time, in which a net's diffusion counts at a
metal level only when that level and those below it join it to the gate.
Every gate is then held to the limit of 200 of rule Ant.b, level by level.
The copy is run on ``build/finish/tbc_chip.gds`` (or the GDS of
``ANTENNA_BUILD=FOLDER``), which took 73 minutes on one core, and
``tests/antenna/report.py`` lists the markers by rule and each marked gate
with its ratio, instance and input nets. A ratio up to 220 may stand, and any
other marker fails the check.

The bad input is built by ``tests/antenna/make_case.py`` from the kit's
``sg13g2_inv_1``: a 110 um Metal2 wire on the input of one inverter, joined
to the output of a second one only through a Metal3 bridge (ratio 455). The
kit's deck passes it. The strict copy must mark both gates of the first
inverter at every level from Metal2 up (12 markers), and must pass the same
pair joined on Metal2.

scan_en settling
----------------

scan_en is constant in every mode's constraints, so sign-off timing does not
time its wire. ``make scan-en-timing`` times it on the final layout with the
layout's parasitics, at the slow corner (maximum RC) and the fast corner
(minimum RC), with ``flow/scan_en_timing.tcl``. It reports the arrival of
scan_en from its pad at three classes of pins:

.. list-table::
   :header-rows: 1

   * - class
     - pins
     - window
   * - flip-flops
     - the scan enable of every scan flip-flop
     - 30 ns
   * - gates
     - the test enable of every clock gate
     - 30 ns
   * - generator
     - the D pins of the scan clock generator's registers that scan_en feeds
     - 10 ns

The windows follow from the interface manual's settle rule (*Hollow-TBC
interface*, Scan test). The first test_clk edge comes at least 10 ns after a
change of scan_en, and the first group clock edge of the new mode comes two
drain periods of 10 ns later. The generator's registers take the new mode at
the first rising edge of test_clk, so they get 10 ns. A pin passes when its
arrival plus its setup time lies within its window. No credit is taken for
the insertion delay of the clock that samples it. The three lockup latches
have no scan enable and are listed, and the yc_clk divider's flip-flop,
whose scan enable is the generator's mode, is listed as exempt. The report
gives the count, latest arrival, setup time and margin of each class with
its worst pin, and the worst paths are written beside it.

The input that must fail is the slow corner run again with the window of
the flip-flops and gates 0.5 ns shorter than their latest arrival. It must
report a failing flip-flop.

The check runs in ``own-checks-lp`` and ``own-checks-sp``, on releases 1.2
and 2.0. Releases 1.0 and 1.1 miss the generator's window by 2.6 ns at the
slow corner, and their frozen layouts stay as they are, so neither
``own-checks`` nor ``own-checks-eco1`` runs it. With at least 12.6 ns from a
change of scan_en to the first test_clk edge their generators would take
the new mode in time. The script reads the libraries that the sign-off
reads, one pad library a corner. The figures below come from the working
build of commit 9b6c56a (runs record *Pads timed with one library a
corner*): releases 1.0 and 1.1 from ``make scan-en-timing`` with its outputs
in ``build/owncheck-se``, releases 1.2 and 2.0 from ``make
signoff-released``.

.. list-table:: Latest arrival and margin (ns)
   :header-rows: 1

   * - release
     - corner
     - flip-flops
     - gates
     - generator
   * - 1.0
     - slow
     - 6,370 pins, 13.36, margin 16.23
     - 8 pins, 12.46, margin 17.26
     - 12.15, margin -2.56 (fails)
   * - 1.0
     - fast
     - 5.38, margin 24.47
     - 5.00, margin 24.90
     - 4.90, margin 4.96
   * - 1.1
     - slow
     - 13.36, margin 16.23
     - 12.46, margin 17.26
     - 12.15, margin -2.57 (fails)
   * - 1.2
     - slow
     - 6,370 pins, 13.56, margin 15.84
     - 470 pins, 13.56, margin 15.99
     - 8.15, margin 1.41
   * - 1.2
     - fast
     - 4.68, margin 25.12
     - 4.68, margin 25.18
     - 2.99, margin 6.88
   * - 2.0
     - slow
     - 6,135 pins, 9.90, margin 19.53
     - 585 pins, 9.90, margin 19.69
     - 5.53, margin 4.06
   * - 2.0
     - fast
     - 3.61, margin 26.22
     - 3.62, margin 26.26
     - 2.09, margin 7.79

In releases 1.0 and 1.1 all five generator registers miss, the worst being
``capture_mode``. The short window fails as required in release 1.2 (13.06 ns,
16 flip-flops and gates outside it) and in release 2.0 (9.40 ns, 51).

Timed gate-level simulation
---------------------------

``make timed-sim`` runs the final netlist with the delays of the layout.
``flow/timed_sdf.tcl`` writes SDF at the slow corner with the maximum RC and
at the fast corner with the minimum RC, and the simulator takes the maximum
or minimum delays of each. Every timing check of the cells is applied, with
negative limits, and a violation turns the register unknown.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - passes when
   * - ``timed-scan-slow``, ``timed-scan-fast``
     - ``tests/timed/timed_scan_tb.sv``: a flush, a load, one capture pulse
       and an unload of all 16 chains, each group's inputs driven 8 ns and
       its outputs strobed 15 ns after its test_clk edge at the pin
     - every unloaded bit is known and equal to that of the same patterns
       run without delays, which ``timed-prepare`` writes first
   * - ``timed-bist-slow``, ``timed-bist-fast``
     - the BIST bench ``tests/bist`` (BIST on the netlist above)
     - bist_done rises in time with bist_fail low and no fail bit in the ring
   * - ``timed-cut``
     - the scan run at the fast corner on the netlist with chain 9 cut ahead
       of its middle flip-flop
     - the run ends in ``SCAN FAIL`` with bits of chain 9 unloaded wrong;
       this is the input that must fail

The kit's scan flip-flop models check D whatever the scan enable selects,
and the shift constraints declare the paths into D between groups false, so
a shifting register would turn unknown on a D path that no constraint times. A copy
of the cell models made at run time checks D, and a clock gate's GATE, only
with the scan enable low, and the scan input only with it high (22 checks).
``tests/timed/check_violations.py`` then reads the simulator's list of
violations. Those before the bench releases the chip reset at power-up (41 ns
in the scan bench, 40 ns in the BIST bench) and those on the first stage of
a synchronizer are listed, and any other fails.

Like ``scan-en-timing`` it runs in ``own-checks-lp`` and ``own-checks-sp``,
and its SDF comes from the libraries that the sign-off reads, one pad
library a corner. The figures below come from ``make signoff-released`` on
the working build of commit 9b6c56a (runs record *Pads timed with one library
a corner*).

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2
     - release 2.0
   * - scan, slow
     - latest scan output change 12.66 ns after its group's edge (chain 0),
       no violation, every bit as untimed
     - 12.43 ns (chain 1), no violation, every bit as untimed
   * - scan, fast
     - 4.95 ns (chain 0), no violation
     - 4.96 ns (chain 1), no violation
   * - BIST, slow
     - bist_done 6,158 clk cycles after rst_n, no fail; 155 violations
       before the reset ends, 1 on a synchronizer
     - 6,159 cycles, no fail; 114 before the reset ends, 1 on a synchronizer
   * - BIST, fast
     - 6,158 cycles, no fail; 1 on a synchronizer
     - 6,158 cycles, no fail; 1 on a synchronizer
   * - chain 9 cut, fast
     - ``SCAN FAIL``, 147 bits differ
     - ``SCAN FAIL``, 171 bits differ

The synchronizer violations fall on the first stage of the input FIFO's
Gray pointer synchronizers, whose clock is asynchronous to adc_clk. In both
releases 60 SDF entries are not applied, the wires from the pad pins to the
bond pads, whose model is empty, and 12 instances are annotated only in
part.

Release 1.1
-----------

``make own-checks-eco1`` runs every check above on release 1.1's layout
(``CHECK_STAGE=eco1/layout``, outputs in ``build/eco1/owncheck``), with the
patched copy's RTL in ``xcheck`` and its bench and cases in ``scan-exit``,
and then three checks of its own.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input that must fail
   * - ``eco1-masks``
     - ``scripts/gds_masks.py`` on the GDS of both releases: every cell
       placement of the top cell must be equal, and only Metal1 to Metal5 and
       Via1 to Via4 may differ, counting the top cell's shapes and its via and
       fill placements by layer
     - release 1.1's GDS with one TopMetal1 shape added
   * - ``eco1-spares``
     - the spare cells of release 1.1's finished DEF by kind, used and free;
       the used ones must be the 16 of the change
     - release 1.0's finished DEF, with none used
   * - ``eco1-directed``
     - the directed tests on the patched RTL and release 1.1's final netlist,
       which must pass
     - the release 1.0 RTL and final netlist, on which the restart run must
       fail with the first read of channel 1

CI adds release 1.1's sign-off checks ``lock``, ``design`` and ``bench`` on
the patched copy, the directed tests on both RTL versions, and a copy of the
patch with one hunk damaged, which must stop ``make eco1-source``.

Release 1.2
-----------

``make own-checks-lp`` runs every check above on release 1.2's layout
(``CHECK_BUILD=build/lp``, outputs in ``build/lp/owncheck``), with the patched
copy's RTL in ``xcheck``, its bench and cases in ``scan-exit``, and
``scan-en-timing`` and ``timed-sim``, and then two checks of its own. Two more compare its pad map and its power with the
releases before it.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input that must fail
   * - ``lp-gates``
     - ``scripts/lp_gates.py`` on the final netlist: every clock gate's test
       enable comes from the scan_en pad through buffers and an even number
       of inverters, and every gate clocks only rising-edge flip-flops and
       lockup latches, through buffers alone
     - a copy with one gate's test enable on rst_n
   * - ``lp-spares``
     - ``scripts/lp_spares.py``: the spare cells of the finished DEF by kind
       and band must equal release 1.0's, and none may stand in a chain
     - a copy of the DEF without one spare inverter
   * - ``lp-padmap``
     - the pad map of the finished DEF, which must equal ``doc/padmap.csv``
       of releases 1.0 and 1.1
     - (the pad map's own check, under ``padmap``)
   * - ``power-report``
     - ``scripts/power_breakdown.py`` on the sign-off's power check of
       releases 1.1 and 1.2: the classes must add up to the sign-off's
       figures within 1%, and every register of the workload run must be read
     - a copy of release 1.2's instance table cut in the middle of a line

CI adds release 1.2's flow through the scan stitch, its early sign-off on
that layout, and the proof of its stitched netlist against the patched RTL
(``make lp-equiv``, *Tools*).

Release 2.0
-----------

``make own-checks-sp`` runs every check of release 1.2 on release 2.0's
layout (``CHECK_BUILD=build/sp``, outputs in ``build/sp/owncheck``), with the
derivative's RTL in ``xcheck``, its bench and cases in ``scan-exit``, and
``scan-en-timing`` and ``timed-sim``. The layout scripts read the
single-port macro's timing at level sp. No rule of the target depends on a
stage of ``build/sp``, so make takes the layout as it stands. It first
requires every input file, a plan that places the single-port macro and a
final netlist that holds twelve of them, and fails otherwise. Three checks
of its own follow.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input that must fail
   * - ``sp-spares``
     - ``scripts/lp_spares.py``: the spare cells of release 2.0's finished DEF
       by kind and band must equal release 1.0's, and none may stand in a
       chain
     - a copy of the DEF without one spare inverter
   * - ``sp-gates``
     - ``scripts/lp_gates.py`` on the final netlist, as ``lp-gates``
     - a copy with one gate's test enable on rst_n
   * - ``sp-padmap``
     - the pad map of the finished DEF against the interface manual's pad
       tables, and against release 1.1's pad map from its finished DEF: bond
       number, pad, cell, edge, position, kind and port must be equal, and
       the moved bond pad centres are counted
     - a copy of the DEF with the bond pads of adc_clk and adc_sel exchanged,
       which must fail against the manual and against release 1.1

The derivative's function has checks of its own beside these, and CI runs
two of them.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - input that must fail
   * - ``pin-compare``
     - every run of the design's bench and release 1.1's two directed tests
       (14 runs) on release 1.1's patched RTL and on the derivative's RTL, in
       the four-state simulator with ``tests/compare/pin_record.sv``; the two
       pin records of each run must be equal (``tests/compare/compare_pins.py``)
       and the derivative's run must pass (*Hollow-TBC verification*, Release
       2.0)
     - ``pin-compare-fault``: the ``bist`` run on a copy of the derivative's
       ``line_memory.sv`` whose pending entry keeps its old data, which must
       differ at a pin; a missing or cut record is no such failure
   * - ``pin-compare-short``
     - the ``bist`` run of ``pin-compare`` alone, in CI
     - as ``pin-compare``
   * - ``sp-macro-fault``
     - ``tests/compare/macro_fault_sp_tb.sv`` with ``+test=bist
       +fault_macro=7`` on the derivative's RTL: a stuck bit in macro 7's
       single-port model, which the BIST must report as macro 7
     - the same run without ``+fault_macro``, which must fail with
       ``bist_fail is high with fault-free memories``
   * - ``sp-mutants``
     - ``tests/mutants/test_mode_reset_tb.sv`` (``+test=locked`` and
       ``+test=bist``) on the derivative's RTL and on release 1.1's, which
       must pass (*Hollow-TBC verification*, Mutants)
     - copies of the derivative's RTL with ``register_ring.locked`` and
       ``bist_stage.valid`` without their resets, made by
       ``tests/mutants/make_mutant.py``, which must fail with their own
       errors
   * - floorplan check at level sp
     - ``scripts/check_floorplan.py`` on the derivative's placed layout, with
       its plan and chain report, in CI on release 2.1's
     - none at level sp (see below)

``make correlation`` measures how the flow's routed timing tracks the
sign-off's. ``flow/correlation.tcl`` times a finished layout with the flow's
settings of each level (``CORRELATION_LEVELS``, lp and sp), and
``scripts/correlation.py`` joins every func and shift endpoint with the
sign-off's slack reports of that layout and gives the mean, spread,
percentiles and worst differences of each set. It sets no bar. It fails on
an endpoint without a partner, a missing or cut report or an unreadable
line, and its own rule makes a copy of the flow's report with one endpoint
renamed and points it at a folder without sign-off reports, both of which
must fail.

The floorplan check at level sp has no bad input in a rule. Release 1.0's
``floorplan-check`` turns one two-port macro, which the level sp layout
does not hold. The same edit of a single-port macro in a copy of release
2.0's placed layout fails the check with ``FLOORPLAN FAIL: macros``.

Results of release 2.0 in the working build of commit 3dc29dc:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - input that must fail
   * - ``shift-sim``
     - 16 chains of 377 to 401, 128 to 152 bits checked each, no mismatch
     - chain 9 cut: 70 mismatches, ``SHIFT FAIL``
   * - ``scan-modes``
     - test_clk stopped low and high: no mismatch, capture changed 1,217 and
       1,501 flip-flops, none to an unknown
     - macros unwritten: 384 read registers capture an unknown; muxes
       selecting on scan_en: 2 checks fail
   * - ``scan-exit``
     - 31,680 pairs in 20 frames, 11 lines matched on each channel,
       read-to-pin latency 10 cycles, 54.118 M pairs/s, ``BENCH PASS``
     - test_mode left high: no pair, 30 errors, ``BENCH FAIL``
   * - ``xcheck``
     - no unknown output at any of 217,134 samples, on the RTL and the netlist
     - bist_done unknown at every sample, ``BENCH FAIL``
   * - ``bist-sim``
     - bist_done 6,158 clk cycles after rst_n, no fail; the stuck bit of
       macro 7 gives ``bist_macro_fail`` 000010000000
     - read decoder fault in macro 2: bit 2 set, ``BENCH FAIL`` on the
       fault-free expectation
   * - ``targets-check``
     - hold buffers 5.35% of the cell area, utilization 52.4% placed and
       55.2% finished, chains 377 to 401 (6.4%), group spacings 4.43 to
       5.94 ns at the slow corner
     - every cell renamed as a hold buffer: fails on hold buffers
   * - ``shift-duty``
     - setup and hold slack at 49% and 55%: +0.932 and +1.080 ns, hold
       +0.362 ns (slow), +3.102 and +3.702 ns, hold +0.132 ns (fast)
     - 30%: setup -0.968 ns, spacings 2.43 and 7.94 ns, 5 faults
   * - ``ir-shift``
     - worst drop 0.197% of VDD at the fast corner, 0.246% at 1.25 times
       shift power (59.7 mW)
     - none built in
   * - ``scan-en-timing``, ``timed-sim``
     - see the sections above
     - see the sections above
   * - ``sp-spares``
     - 296 spare cells, equal to release 1.0's by kind and band, none in a
       chain
     - 295, ``FAIL inv in channel0``
   * - ``sp-gates``
     - 585 gates clocking 4,045 flip-flops and 3 lockup latches
     - ``test enable comes from rst_n``
   * - ``sp-padmap``
     - 72 pads equal to release 1.1's, 72 bond pad centres moved
     - ``FAIL  west  position 11``, and the rows differ from release 1.1's
   * - ``pin-compare``
     - all 14 runs give the same pins
     - first difference at Y/C word 42,546 of the ``bist`` run
   * - ``sp-macro-fault``
     - BIST done after 52.1 us with bist_fail high, then 29,676 pairs,
       ``BENCH PASS``
     - ``bist_fail is high with fault-free memories``, ``BENCH FAIL``
   * - ``sp-mutants``
     - both tests pass on both RTL copies
     - ``locked 1111`` and ``macros 0c0``, ``BENCH FAIL``
   * - ``correlation``
     - on release 1.2's finished layout, a spread of flow minus sign-off
       slack of 0.028 ns over 19,866 func setup endpoints at level sp,
       against 0.069 ns at level lp
     - both copies fail
   * - floorplan check
     - 52.4% utilization, every region at most 65% (the south-west band the
       fullest at 52.8%), chains and pads as planned
     - none in a rule

CI adds ``pin-compare-short``. The flow of level sp, its floorplan check,
early sign-off and proof run in CI on release 2.1's layout (below), whose
stages are release 2.0's.

Release 2.1
-----------

``make own-checks-sp1`` runs every check of release 2.0 on release 2.1's
layout (``build/sp1``, outputs in ``build/sp1/owncheck``) with release 2.1's
shift and capture constraints, and then the checks that release 2.1 adds.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - input that must fail
   * - ``timed-pins``
     - load, capture and unload of every chain on the final netlist with the
       SDF at the slow and fast corners, scan inputs 8 ns or 0.01 ns after
       their group's test_clk edge at the pin and outputs strobed at 12 ns
       (*Hollow-TBC verification*, Release 2.1)
     - a strobe 0.5 ns ahead of the latest output change; a copy without
       the hold delay cells on chain 0's scan input, at the fast corner
   * - ``detour-report``
     - no signal net of the route stage's DEF over the ECO stage's detour
       bound (longer than 500 um and than 2.5 times its span plus 100 um)
     - a copy of the DEF with a 2 mm loop on one net
   * - ``unit-sp-wrapper``
     - the single-port wrapper's order of a read, a waiting write and a new
       write, the two excluded rows on their assertions
     - five edited copies of the wrapper
   * - ``pin-compare``, ``pin-compare-fault``, ``sp-macro-fault``,
       ``sp-mutants``, ``sp-assembly-fault``
     - release 2.0's RTL checks on release 2.1's copy, and the line writer's
       clock gates at the pins
     - a lost pending write, a stuck macro bit, two mutants, shut assembly
       gates
   * - ``pin-compare-netlist``
     - the 14 runs of the pin compare on the final netlist against release
       1.1's RTL
     - a netlist with one macro write-data bit inverted
   * - ``sp-table-proof``
     - the burst loop's synthesized part equal to its RTL from reset
     - a copy of the part with one product bit miswired
   * - ``sp1-repairs-before``
     - the four tests of the repairs on release 2.1's RTL without them, with
       the repaired copy's bench and cases, each of which must end in
       ``BENCH FAIL`` (*Hollow-TBC verification*, Release 2.1, Repairs)
     - the runs themselves, which the repairs must turn to ``BENCH PASS`` in
       the sign-off's extra bench
   * - ``sp1-tip-mutant``
     - the tilted sync tips on a separator whose ``tip`` takes every sample
     - the mutant itself, which must end in ``BENCH FAIL``

The timed runs of release 2.1 measure what its constraints time: the scan
pins from the test_clk pin. The sign-off command counts the budgets of a
generated clock from the pin that creates it, the group's mux, so the scan
pins' windows in the constraints are wider than the specification's
(runs record *Release 2.1 scan pins at the pins*, Constraints), and these
runs check the specification's own window at the pins.

CI runs the sign-off checks ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` of release 2.1's configuration, its flow through placement
with the floorplan check, the early sign-off of the stitched layout, the
proof of the placed netlist against release 2.1's RTL (``make sp1-equiv
SP_EQUIV_STAGE=place``) and ``unit-sp-wrapper``.

Release 1.3
-----------

``make own-checks-lp1`` runs every check of release 1.2 on release 1.3's
layout (``CHECK_BUILD=build/lp1``, ``CHECK_STAGE=divider``, outputs in
``build/lp1/owncheck``), with release 1.3's RTL in ``xcheck`` and its bench
and cases in ``scan-exit``, and then the checks that release 1.3 adds.
``make lp1-check-TARGET`` runs one of them alone.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - input that must fail
   * - ``lp1-repairs-before``, ``lp1-repairs-after``
     - the four tests of the repairs with release 1.3's bench and cases:
       ``BENCH FAIL`` on release 1.2's RTL, ``BENCH PASS`` on release 1.3's
     - the runs on release 1.2's RTL themselves
   * - ``pin-compare``, ``pin-compare-fault``
     - the 14 runs of the pin compare between release 1.2's RTL and release
       1.3's
     - release 1.3's RTL with ``channel_1`` of the two-port line memory's
       read pipeline held
   * - ``pin-compare-netlist``
     - the 14 runs on release 1.3's final netlist against release 1.2's RTL
     - a netlist with one macro write-data bit inverted
   * - ``detour-report``
     - the detour bound on the route stage's DEF, at level lp
     - a copy of the DEF with a 2 mm loop on one net
   * - ``lp1-tip-mutant``
     - the tilted sync tips on a separator whose ``tip`` takes every sample
     - the mutant itself, which must end in ``BENCH FAIL``

CI runs the sign-off checks ``lock``, ``design``, ``bench``, ``coverage``
and ``mutants`` of release 1.3's configuration, its flow through placement
with the floorplan check, the early sign-off of the stitched layout and the
proof of the placed netlist against release 1.3's RTL (``make lp1-equiv
LP_EQUIV_NETLIST=build/lp1/place/tbc_chip.v``).

Not checked
-----------

The simulations of releases 1.0 and 1.1 have no delays, so lockup latches
between domains, the group clock spacing and the scan port timing are left to
the chain report, the spacing measurement and sign-off timing. On releases
1.2 and 2.0 the timed runs add one load, capture and unload of random bits
and the BIST with the layout's delays, at the slow and fast corners only. Capture is simulated as one pulse of
random patterns in ``scan-modes`` and ``scan-exit``, with no test patterns.
The duty limits are timed at two corners only, and the tester's own edge
placement accuracy is not part of them. The
four-state run covers one reset of each kind and one BIST, on one case. The
IR check is static only, and judges no current density. ``ir-shift`` has no built-in bad input. Run on the
placed layout, where the group clock multiplexers drive their registers
without a tree, it fails.

The pin compare runs on the RTL of both releases, so it judges the
derivative's function and not its netlist, and it compares only what the
bench's runs drive to the pins (*Hollow-TBC verification*, Release 2.0).
``correlation`` measures and sets no bar, and the floorplan check at level sp
has no bad input in a rule.
