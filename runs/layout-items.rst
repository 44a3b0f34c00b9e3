Antenna diodes, spare cells and global-route capacity
=====================================================

Three layout items were closed on the signed-off layout of a705263 (the
before column, rebuilt unchanged from main): antenna protection of the SRAM
and pad inputs, a spare-cell set for metal-only ECOs, and the global-route
overflow along the column gap.

Antennas
--------

The sign-off ``antenna`` check and the router pass every net, but both count
a gate as protected by any diffusion on its net. The strict copy of the kit's
deck (``make antenna-strict``) counts the diffusion only from the metal level
that joins it. It first ran on the GDS of a705263 (the same content as the
sign-off's GDS; only the cells' time stamps differ), in 73 minutes on one
core:

::

    strict antenna deck: 0 markers on 0 gates, 0 markers at a ratio up to 220
    ANTENNA PASS

The strict copy does mark a gate that only a higher metal joins to its
driver: on the check's own case (two inverters whose 110 um Metal2 wire
reaches the driver over Metal3, ratio 455) it gives 12 markers where the
kit's deck gives none. On the chip every such net was short enough, and the
router's own repair (20 diodes) had covered the rest, since the SRAMs' views
do carry antenna figures. The route stage still places a diode beside each
SRAM input and pad input that logic drives (1,731), as protection that no
check can confirm for the pads. They cost 84 nets over the fanout limit of 8,
which the ECO stage buffered (109 buffers).

On the finished layout with the diodes, ``make antenna-strict`` passed its
inverter case (12 markers on the pair joined over Metal3, none on the pair
joined on Metal2) and then the chip, in 55 minutes:

::

    strict antenna deck: 0 markers on 0 gates, 0 markers at a ratio up to 220
    ANTENNA PASS

The first layout with the diodes stopped in the route stage's extraction:

::

    [WARNING RCX-0570] Net yc_y[9] is open: its metal does not reach all its pins.
    [ERROR RCX-0577] 56 faults of the layout; no parasitics are kept.

The pads' ``pad`` pins are INOUT and counted as inputs, so the 56 port nets
got a diode in the core, which the router cannot reach from the bond-side
pin above Metal5. Diodes now go only on INPUT pins and never on a port net.

Global route
------------

The first global route of a705263 ended its iterations at 8,947 tracks over
the adjusted capacity, and its congestion report held 5,918 tracks on 2,964
gcell edges, 80% of them vertical in the column gap and along the macros'
inner edges. Global routing gave Metal2 a capacity cut of 0.65 everywhere,
though the gap holds few cells and is the only vertical path through the
array for read_timing's buses, the BIST command bus, the resets and the clock
trunks. Runs of global route alone on the clock-tree database, with the cuts
of the flow and nothing else changed:

.. list-table::
   :header-rows: 1

   * - cuts (Metal2, Metal3, Metal4, Metal5)
     - over the adjusted capacity
   * - 0.65, 0.5, 0.15, 0.15 everywhere (a705263)
     - 7,080 tracks
   * - the same, with Metal2 0.2 and Metal4 0.05 more in the gap
     - 8,396 tracks
   * - 0.5, 0.5, 0.15, 0.15
     - 4,198 tracks
   * - 0.55, 0.5, 0.05, 0.15
     - 3,757 tracks
   * - 0.65 everywhere, gap widened from 40 to 60 um (layout rebuilt)
     - 9,723 tracks
   * - 0.3 outside the cell areas, compounded with 0.5 inside them, on Metal2
     - 1,895 tracks
   * - 0.2 and 0.55 on Metal2
     - 1,220 tracks
   * - 0.1 and 0.6 on Metal2, 0 and 0.15 on Metal4 (kept)
     - 506 tracks

A region adjustment only cuts further, so the cut is now set low for the
layer and raised again over the placement regions and pin channels, which
the route stage finds from the layout. The wider gap filled with wiring as
fast as it grew, and setup after the tree fell from +0.83 to +0.67 ns, so the floorplan
stays as it was. In the rebuilt layout global routing ends at 498 tracks, on
the macros' inner corners beside the gap:

::

    [INFO GRT-9010] 455 gcell edges exceed the adjusted capacity by 498 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1209.6, 1800.0) (1238.4, 1828.8) um: 136% of what detailed routing can fill; 0.2% of the die is above 100%.

Detailed routing converged to no marker, with 20 minutes of CPU in its
route stage against 22 for a705263.

Spare cells
-----------

The place stage adds 37 clusters after the second global placement, where
the chains are already stitched: 296 spare cells (74 NAND2, 74 NOR2, 74
inverters, 37 MUX2 and 37 scan flops) with 111 tie cells, named ``spare_*``.
The clusters follow each band's share of the logic:

::

    spare cells: west_band 80 in 10 clusters for 8900 cells
    spare cells: south_west 96 in 12 clusters for 10375 cells
    spare cells: east_band 32 in 4 clusters for 3677 cells
    spare cells: north_band 24 in 3 clusters for 2960 cells
    spare cells: south_east 8 in 1 clusters for 358 cells
    spare cells: channel0 ... channel5, spine 8 in 1 cluster each

The spare flops joined the clock tree on the leaf nets of their nearest
flops (37 leaves with one more sink). Setup slack after placement stayed at
+0.49 ns. The sign-off structural checks on the finished layout passed ``placement``
(3 of 3) and ``antenna``, but ``equiv`` and ``structure`` could not read
the final netlist:

::

    ERROR structure    0 of 1 items passed, 21 s
            error run: yosys exited with 1: .../final.v:136471: ERROR: Cannot add cell `\spare_tiehi_channel0_0'
            because a signal with the same name was already created at .../final.v:33515.7-33515.29!

Each tie net had taken the name of its tie cell. The nets are now named
``<tie cell>_level``. The layout rebuilt with the new names came out with the
same stage figures as the one judged above, and on it both checks pass:

::

    PASS  structure    7 of 7 items passed, 24 s
            note: latches that are listed: 3
    PASS  equiv        6 of 6 items passed, 31 s
            note: compared only with scan_en = 0, test_mode = 0

The floorplan check reports the spares apart:

::

    PASS  utilization        53.7% (cells 0.660 mm2, macros 1.808 mm2; target 53% +/- 3%)
          spare cells 407, 5505 um2, 0.12% of the core on top

Figures
-------

Flow figures are the stage summaries; sign-off figures come from
``signoff run --only slack,electrical`` on the finished layout.

.. list-table::
   :header-rows: 1

   * - figure
     - a705263
     - this layout
   * - strict antenna markers
     - 0
     - 0
   * - antenna diodes (placed, by the router)
     - 0, 20
     - 1,731, 21
   * - global route, last iteration
     - 8,947 tracks
     - 1,407 tracks
   * - global route, over the adjusted capacity
     - 5,918 tracks on 2,964 edges
     - 498 tracks on 455 edges
   * - the same after the antenna repair
     - 4,965 tracks
     - 305 tracks
   * - detailed route markers, CPU time
     - 0, 22 min
     - 0, 20 min
   * - setup, slow corner (flow after the ECO stage)
     - +0.684 ns
     - +0.544 ns
   * - hold, fast corner (flow after the ECO stage)
     - +0.089 ns
     - +0.090 ns
   * - setup, sign-off
     - +0.698 ns
     - +0.598 ns
   * - hold, sign-off
     - +0.090 ns
     - +0.087 ns
   * - sign-off ``electrical``
     - pass
     - fail (one net at 452 fF on 300 fF, four pins at 2.90 ns slew on 2.51)
   * - utilization after placement (spares apart)
     - 53.7%
     - 53.7%, spares 0.12% more
   * - utilization, final (spares apart)
     - 54.8%
     - 54.8%, spares 0.12% more
   * - standard cells, final (spare cells among them)
     - 38,696 (0)
     - 39,162 (407)
   * - hold buffers
     - 1,871 cells, 3.45%
     - 2,012 cells, 3.60%

Misses and what was not run
---------------------------

The finished layout misses two things that a705263 met. Sign-off setup
slack is +0.598 ns against the margin of +0.70 ns. Its worst path, from
resampler's rs_chan to line_writer's write_data, carries 1.8 ns of hold
buffers (the ECO stage added 379 of them, against 4 hold endpoints found). The
sign-off ``electrical`` check fails on one net, read_data[26] of macro 0,
which runs from the pin channel of pair 0 to logic in pair 1's channel. The
flow saw the two 2.55 ns slews at its loads after extraction, but repairs only
before the final route, and a705263 had a repair buffer on that net. Both
follow from the changed placement and tree, and were found too late for
another layout. Hold repair bounded by a setup margin and a repair round
after extraction in the ECO stage are the next steps.

The timing, electrical, placement and antenna figures come from the layout
built before the tie nets were renamed, whose stage figures the rebuilt one
repeats exactly. Not run on either: the CI equivalence of the placed netlist,
the sign-off checks ``rtl``, ``gatesim``, ``crossings``, ``routing``,
``drc`` and ``lvs``, and the own checks (``make own-checks``). The route
stage's comment on the diodes was reworded after the layout was built, so
make will route once more before the next GDS.

After the merge
---------------

On the layout of the merged design the diodes went to the pad inputs only
(27), since the SRAMs' views carry gate areas that the router's own repair
reads and the strict check had found no marker before any diode. The ECO
stage now holds data nets to 1.0 ns of slew during its repair and repairs
hold to 0.1 ns. A first merged layout without that setting gave +0.393 ns of
setup at sign-off, on the read multiplexer of the line memories, where an
a22oi_1 drove 175 fF at 2.25 ns of slew:

::

    setup/func/slow_1p08V_125C | 0.39254 ns (at least 0), u_core.u_line_memory.lane_1[0]$_DFF_PN0_/Q to u_core.u_line_memory.line_samples[25]$_DFF_PN0_/D
    hold/func/fast_1p32V_m40C | 0.074223 ns (at least 0), u_core.u_line_writer.write_data[28]$_DFFE_PN0P_/Q to u_core.u_line_memory.g_pair[2].g_macro[0].u_sram.u_macro/A_DIN[28]

With the setting, the same layout gave ``setup_slack_ns=0.78031
hold_slack_ns=0.11279`` with ``slack`` and ``electrical`` passing (run record
*Closure of the open items* has the figures of the final layout).
