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
6,154 to 6,162 clk cycles after rst_n rises (the specification's 6,154 cycles
from the release of the core domain, plus the release synchronizer), stay high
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
copy's RTL in ``xcheck`` and its bench and cases in ``scan-exit``, and then
two checks of its own. Two more compare its pad map and its power with the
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

Not checked
-----------

The simulations have no delays, so lockup latches between domains, the group
clock spacing and the scan port timing are left to the chain report, the
spacing measurement and sign-off timing. Capture is simulated as one pulse of
random patterns in ``scan-modes`` and ``scan-exit``, with no test patterns.
The duty limits are timed at two corners only, and the tester's own edge
placement accuracy is not part of them. The
four-state run covers one reset of each kind and one BIST, on one case. The
IR check is static only, and judges no current density. ``ir-shift`` has no built-in bad input. Run on the
placed layout, where the group clock multiplexers drive their registers
without a tree, it fails.
