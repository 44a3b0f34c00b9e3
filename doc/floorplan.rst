Hollow-TBC floorplan
====================

``tbc_chip`` is laid out flat in a pad-limited frame of 72 pads around a core
that holds twelve two-port SRAMs in two columns and the logic in bands around
them. The specification states the targets (*Hollow-TBC specification*,
Floorplan, grid and clock structure). This manual derives the sizes from them
and gives the placement rules that the flow applies and the floorplan check
holds. All coordinates are in um from the lower left corner of the die.

Core and die
------------

The core area follows from the macros, the planned logic and the 53%
utilization of the requirements: (1.81 mm2 of macros + about 0.62 mm2 of cells)
/ 0.53 = 4.6 mm2. At 1.5 times as tall as wide this gives about 1,750 x
2,625 um, which the macro array then fixes to whole sites and rows.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - site, row
     - 0.48 x 3.78 um
     - the kit's CoreSite
   * - core
     - 1,751.04 x 2,623.32 um (4.594 mm2)
     - 3,648 sites by 694 rows
   * - core origin
     - (380.16, 381.78)
     - on the site and row grid of the die, so that the Metal1 to Metal5
       tracks (0.48 um in x, 0.42 um in y) line up with the cells
   * - core to pad gap
     - 60.2 to 61.8 um
     - room for the core ring (two 20 um rings 5 um apart, 6 um from the core)
       and its joints to the pad ring
   * - pad ring outline
     - 2,232 x 3,106 um
     - core, gaps and 180 um pads
   * - die
     - 2,512 x 3,386 um
     - pad ring outline and 140 um on each side for the bond pads (70 um) and
       the seal ring

The pad rows between the corners are 1,872 um (north and south) and 2,744 um
(west and east) long, whole microns, so that the I/O fillers close every gap.

Pad ring
--------

The pads stand in the order of the interface manual's pad map (*Hollow-TBC
interface*, Pad map). Along each edge the pads are spaced at one pitch, and
the row is shifted so that the clock pad of the edge sits on its centre. On
the north edge that centre is also the top of the clock spine.

.. list-table::
   :header-rows: 1

   * - edge
     - pads
     - pitch
     - slots of 80 um
   * - west
     - 24
     - 110 um
     - 34
   * - east
     - 28
     - 94 um
     - 34
   * - north
     - 12
     - 147 um
     - 23
   * - south
     - 8
     - 221 um
     - 23

Every gap is filled with I/O fillers, so each supply pad has a filler on both
sides. Signal pads are found through the port that their pad pin connects,
supply pads by their cell, and a supply pad whose name carries an edge goes
to that edge. The ports are terminals on the pad pins on TopMetal2. The ring
rails of the pads join VDD, VSS, IOVDD and IOVSS.

Macro array
-----------

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - west band (core edge to west column)
     - 170.40 um
   * - column gap (clock spine)
     - 40.27 um
   * - east band (east column to core edge)
     - 169.39 um
   * - south band (core edge to the lowest macro)
     - 408.24 um
   * - pin channel, between the macros of a pair
     - 150 um
   * - back-to-back gap between pairs
     - 20 um
   * - array height, 3 x (219.77 + 150 + 219.77) + 2 x 20
     - 1,808.62 um
   * - north band
     - 406.46 um

The columns start at x = 550.56 and 1,276.32 and the pairs at y = 790.02,
1,399.56 and 2,009.10. In each pair the lower macro is mirrored (MX) and the
upper one unrotated (R0), so that the pins of both face the pin channel.
Macro k of line_memory (channel k / 3, macro k mod 3) stands in column k / 6
at row k mod 6, counted from the south, so that channel 0 has the west rows 0
to 2, channel 1 the west rows 3 to 5, channel 2 the east rows 0 to 2 and
channel 3 the east rows 3 to 5. The BIST stage of pair p drives the two macros
on either side of that pair's pin channel.

Keep-outs
---------

Each macro has a hard placement keep-out of 10 um on every side, and its rows
are cut by the same margin. The keep-outs close the 20 um back-to-back gaps
and leave 20.27 um of the column gap to the clock spine. The halo on the pin
side keeps the first cells clear of the Metal2 pins, and the read registers
stay within about 50 um of them.

Regions
-------

Each band is a placement region for the units that the specification puts
there. Cells of line_memory and of the top level belong to no region and take
the pin channels and the spine, where their macros and pads draw them.

.. list-table::
   :header-rows: 1

   * - region
     - box (um)
     - units
     - free area
     - planned density
   * - west_band
     - 380.16, 381.78 to 539.56, 3,005.10
     - adc_capture, resampler, line_writer
     - 0.418 mm2
     - 51%
   * - south_west
     - 540.56, 381.78 to 1,313.28, 779.02
     - sync_separator, line_timing, burst_loop
     - 0.307 mm2
     - 57%
   * - south_east
     - 1,313.28, 381.78 to 1,971.81, 779.02
     - test_control (but its reset synchronizers), memory_bist
     - 0.262 mm2
     - 13%
   * - north_band
     - 540.56, 2,609.64 to 1,971.81, 3,005.10
     - register_ring, read_timing, the reset synchronizers of test_control
     - 0.566 mm2
     - 14%
   * - east_band
     - 1,972.81, 381.78 to 2,131.20, 3,005.10
     - comb, yc_output
     - 0.416 mm2
     - 35%
   * - pin channels
     - the six channels between the halos
     - line_memory
     - 0.535 mm2
     - 7%

The planned densities take the unit sizes of the plan at 19.4 um2 a cell. The
regions stop 1 um short of the halos. The south band is split at x = 1,313.28
so that the input chain has the larger part.

The netlist names registers by their unit but not the gates between them.
The floorplan stage therefore labels each register by its unit, then gives
every other cell the unit of the cells that its outputs drive, pass by pass
back from the registers, and a cell that drives no labelled cell the unit of
most of its neighbours. Nets with more than 16 pins cast no vote. Repair
buffers and the lockup latches of the scan stitch take the region that they
are placed in.

Placement
---------

Global placement aims at a density of 0.60. The first pass places for wire
length alone, since the scan chains are not yet stitched. After the stitch
the design is placed again with timing, repaired for slew, capacitance and
setup at the slow corner, and legalized. No region may exceed 65% cell
density, counted as the area of the cells in a box over its area outside the
macros and keep-outs.

Spare cells
-----------

Spare cells are placed after the second global placement, so that no spare
joins a scan chain and each stands among the logic that it can patch. The
bands are found from the layout: each placement region, each pin channel
(a gap of over 100 um between two macros of a column) and the spine. A band's
logic cells are sorted along its longer side and cut into equal runs, and a
cluster stands on the middle cell of each run. Clusters are shared out by
the bands' cell counts, 38 in all before rounding and at least one a band,
which gives 37 on the current netlist.

.. list-table::
   :header-rows: 1

   * - cells of a cluster
     - inputs
   * - 2 ``sg13g2_nand2_1``, 2 ``sg13g2_nor2_1``
     - tied low by the cluster's first ``sg13g2_tielo``
   * - 2 ``sg13g2_inv_1``, 1 ``sg13g2_mux2_1``
     - tied low by the second ``sg13g2_tielo``
   * - 1 ``sg13g2_sdfrbp_1``
     - D, SCD and SCE on the second ``sg13g2_tielo``, RESET_B on a
       ``sg13g2_tiehi``, CLK on the clock net of the nearest rising-edge flop

Each tie cell drives at most eight pins, within the kit's fanout limit.
Outputs are left open. The gates and tie cells are dont_touch. The flop is
not, because the clock tree builder stops on a dont_touch register, and it
joins the tree of its clock net. Instances are named
``spare_<kind>_<band>_<n>`` (for example ``spare_nand2_west_band_3``) and
their tie cells ``spare_tielo_<band>_<cluster>_<k>`` and
``spare_tiehi_<band>_<cluster>``, so that an ECO script finds them by the
prefix ``spare_``. The 296 spare cells and 111 tie cells take about 5,500 um2
(0.12% of the core). The floorplan check and the layout targets count them
apart from the synthesized cells, and the utilization target is judged
without them. Release 1.1 uses 16 of them, 12 inverters and 4 NOR2 gates in
the south-west and west bands, and leaves 280 (*Hollow-TBC integration
notes*, Release 1.1). Release 1.3, laid out anew with the same spare cells,
uses two inverters of the east band to delay the yc_clk divider's clock
and leaves 294 (*Hollow-TBC integration notes*, Release 1.3).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - placement
   * - TopMetal1, TopMetal2
     - core ring, VDD and VSS
     - 20 um
     - 5 um apart
     - 6 um outside the core, joined to the pad ring
   * - Metal1
     - rails
     - 0.44 um
     - 3.78 um
     - on every row edge
   * - Metal5
     - horizontal straps
     - 2.2 um
     - 60.48 um
     - midway between two rails
   * - Metal5
     - straps over each macro
     - 2.2 um
     - 30 um
     - across the VDD!, VDDARRAY! and VSS! pins on Metal4
   * - TopMetal1
     - vertical straps
     - 6 um
     - 50 um
     - one pair inside the column gap
   * - TopMetal2
     - horizontal straps
     - 6 um
     - 50 um
     - 20 um offset

Metal5 lies parallel to the rails, so its straps sit between rails. A strap
over a rail would block the stacked vias from that rail to TopMetal1 along
the whole row. The rails reach TopMetal1 through stacked vias, and Metal5
and the macro pins reach it through Metal5. The TopMetal1 offset puts one
VDD and one VSS strap inside the column gap, because the rails there have no
other way up. Signals route on Metal2 to Metal5, and only Metal5 crosses the
macros.

Static IR drop
--------------

The requirement allows a static drop of 2% of the supply on each rail at 1.25
times the peak power of each mode. The drop of a resistive grid is linear in
its currents, so each analysis runs at the mode's power and its drop is
multiplied by 1.25. ``make ir-report`` runs both analyses on the finished
layout, writes the worst point of each rail and draws the maps below. The
figures are those of its run on the layout of commit ba9ebca.

.. list-table::
   :header-rows: 1

   * - mode
     - analysis
     - activity
     - power
     - fed at
   * - functional
     - the sign-off's ``power`` and ``ir`` checks, typical corner (1.2 V)
     - the bench's workload run on the final netlist: four channels of
       full-scale noise video
     - 69.8 mW, of which 23.0 mW in the pads and 1.3 mW in the SRAMs
     - the bond pads of the four VDD and four VSS pads, on TopMetal2
   * - shift
     - ``make ir-shift``, slow, typical and fast corners
     - the shift simulation of the final netlist, all 16 chains
     - 37.8, 46.5 and 59.3 mW, pads left out
     - the core ring opposite each supply pad

.. list-table:: Worst drop of each rail (estimates, see below)
   :header-rows: 1

   * - mode
     - corner
     - rail
     - drop
     - at 1.25 times power
     - worst point (um)
     - place
   * - functional
     - typical
     - VDD
     - 2.68 mV (0.223%)
     - 0.279%
     - 757.9, 559.9
     - south_west, a buffer of the group 1 clk tree
   * - functional
     - typical
     - VSS
     - 2.03 mV (0.169%)
     - 0.212%
     - 818.5, 464.7
     - south_west, an inverter of the logic
   * - shift
     - fast
     - VDD
     - 4.10 mV (0.311%)
     - 0.389%
     - 1,977.8, 1,315.9
     - east band, a buffer of the group 2 clk tree
   * - shift
     - fast
     - VSS
     - 2.67 mV (0.202%)
     - 0.253%
     - 534.5, 1,439.8
     - west band, a leaf buffer of the group 2 clk tree

The slow and typical corners of shift give 0.368% and 0.373% on VDD and
0.243% and 0.245% on VSS. The functional analysis runs at the typical corner
only, as the sign-off's does. In shift the fast corner drops 4% more than the
typical one, so the functional VDD figure at the fast corner would be about
0.29% (an estimate, not run). Every figure is below a fifth of the limit. The
lines of the reports behind them:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 410 s
           note: the pads' own current is left out
   figures: power_mw=69.795
   drop/VDD  0.22342 % (at most 1.6), 2.68 mV at clkbuf_5_0_0__00920_ (757.877, 559.892)
   drop/VSS  0.1695 % (at most 1.6), 2.03 mV at _25802_ (818.51, 464.692)

   corner rail power  drop at shift power  at 1.25 times shift power (limit 2.0%)
   fast VDD   59.30 mW  drop   4.10 mV  0.311%  at 1.25 times: 0.389%  worst at clkbuf_4_5_0__00953_/VDD
   fast VSS   59.30 mW  drop   2.67 mV  0.202%  at 1.25 times: 0.253%  worst at clkbuf_leaf_7__00953_/VSS

Each map shows VDD on the left and VSS on the right, 10 um a pixel, with
the worst drop of the pins in each pixel from blue (none) to red (the worst
of that rail) and the SRAMs outlined. Functional mode:

.. image:: ir_func.png
   :width: 400

Shift mode, fast corner:

.. image:: ir_shift.png
   :width: 400

In functional mode the drop is highest in the south-west corner of the core,
farthest from the west and south supply pads, where the sync separator, line
timing and burst loop stand. In shift every flip-flop toggles, so the drop follows the
flip-flop density and the clock tree buffers, and its peaks are single cells.

The figures are static: they leave out the switching current within a cycle,
the decoupling that the cells and wells give, and any dynamic drop. The pads'
own current, which flows in the pad ring, is left out, and so are the
package, the bond wires and, in shift, the pad ring between a supply pad and
the core ring. Current density is not judged, although the sign-off writes
the current of every segment (``build/signoff/ir_func/ir/VDD.current.csv``).
The SRAMs are represented by their abstract: their Liberty power enters at
their Metal4 supply pins and the drop inside them is not analysed, so every
figure above that includes their current is an estimate.

Routing
-------

Metal2 and Metal4 run vertically, Metal3 and Metal5 horizontally. The
macros block Metal1 to Metal4, so the column gap (the spine) is the only
vertical path through the array outside the bands. The read address, enable
and order buses of read_timing come down it from the north band, the BIST
command bus comes up it from the south east band, and the clock trunks and
resets share it. Metal2 also carries most pin access, and global routing
reserves part of its tracks for that with a capacity cut. The cut is set
where cells stand (the placement regions and the pin channels, found from
the layout) and nearly lifted in the spine, the halos and the back-to-back
gaps, which hold few cells.

.. list-table::
   :header-rows: 1

   * - layer
     - capacity cut in the regions and pin channels
     - elsewhere
   * - Metal2
     - 0.64 (0.1 and 0.6 compounded)
     - 0.1
   * - Metal3
     - 0.5
     - 0.5
   * - Metal4
     - 0.15
     - 0
   * - Metal5
     - 0.15
     - 0.15

With the cut of 0.65 on Metal2 everywhere, global routing ended 8,947 tracks
over the adjusted capacity, 80% of it vertical in the spine and along the
macros' inner edges, while detailed routing found room for every net. A
spine widened from 40 to 60 um gave 9,723 tracks, since the placer and the
router filled the wider gap as well. With the cuts above, global routing in
the build of commit ba9ebca (``make gds``) ends 502 tracks over the adjusted
capacity on 442 gcell edges, and 440 tracks on 393 edges after the antenna
repair, all on edges with free tracks and nearly all vertical in the spine
and along the macros beside it.

.. figure:: congestion.png

   Gcell edges over the adjusted capacity after global routing, with the cut
   of 0.65 everywhere (left) and with the cuts above (right); macros in grey.

Antenna diodes
--------------

The router's antenna check and its repair read the gate areas of the cell
and SRAM views, but the pads' views carry no antenna figures, so no check of
the flow sees the gate behind a pad input. Before global routing, the route
stage therefore places an ``sg13g2_antennanp`` at the nearest core row
beside every pad input whose net is driven by logic, and the cells are
legalized around it. Nets driven by a tie cell and port nets get none. The
router then repairs the antenna faults that it sees with further diodes. The
strict antenna check (*Hollow-TBC layout and netlist checks*, Strict antenna
check) judges the result in the GDS. It found no marker on the layout of
a705263, before any of these diodes, where the router's repair had placed 20.
On the final GDS of commit ba9ebca (``make antenna-strict``), with 27 diodes
at the pad inputs and 17 from the router's repair, it also found none, in
about 50 minutes on four threads.
A first version that also put a diode beside every SRAM input (1,731 in all)
found no marker either, and its extra loads broke the fanout limit on 84
nets and cost setup margin, so the SRAM inputs are left to the router's
repair, which sees their gate areas.

Checks
------

The floorplan check reads the placed DEF, the floorplan of the flow and the
scan chain report, and fails on any of these:

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - placed
     - every instance has a place
   * - outline
     - die and rows as planned
   * - utilization
     - (cell area + macro area) / core area within 53% +/- 3 points, spare
       cells counted apart
   * - macros
     - each macro at its planned place and orientation
   * - keep-outs
     - every keep-out in the DEF, and no cell inside one or on a macro
   * - pad sides
     - each port's pad on its edge, in the pad map's order, and the supply
       pads of each edge
   * - routing layers
     - the flow's routing settings and all signal wiring within Metal1 to
       Metal5
   * - scan chains
     - 16 chains, chain 4g to 4g+3 in group g, lengths within 10%, no group
       over 30% of the scan flops
   * - region density
     - at most 65% in each region, pin channel and the spine
   * - unit regions
     - at least 90% of the cells named by each region's units inside it

A legalized placement is needed, because global placement lets cells overlap
the keep-outs. Turning one MX macro of a placed DEF to R0 (``FS`` to ``N``) makes
the check fail.

First placement
---------------

The first synthesis (24,425 cells, 0.451 mm2 of cells before scan) placed by
the flow gave the figures below. Its cell area is smaller than planned, so
the utilization lands below 53% in the core derived above.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization after placement
     - 51.9% (cells 0.575 mm2, macros 1.808 mm2)
   * - density west_band, south_west, south_east
     - 32.5%, 51.3%, 2.9%
   * - density north_band, east_band
     - 9.7%, 18.0%
   * - density of the pin channels, the spine
     - 25.1% to 29.2%, 5.9%

Release 2.0
-----------

The single-port derivative keeps the pad ring's order, the clock structure,
the scan groups and the bands of the layout above, around twelve
``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros of 416.64 x 191.34 um (79,720 um2
each, 0.957 mm2 for twelve). Its outline is derived here from its own cell
area and from the nets that must cross the macro array. The flow builds it at
level sp (``scripts/floorplan.py --level sp``).

Core and die
~~~~~~~~~~~~

The derivative's placed cells take about 0.62 mm2 (0.622 mm2 in the placed
layout of its RTL freeze), so (0.957 + 0.622) / 0.53 = 2.98 mm2 of core. The east edge holds 28 pads of 80 um between two 180 um
corners and inside 140 um of bond pads and seal ring, so the die is at least
2,240 + 360 + 280 = 2,880 um tall, and the core, 380 um inside the die on
each side, at least 2,120 um. A core of 1,400 x 2,151 um (1.54 times as tall
as wide, 3.011 mm2) meets both. The die is 2,161 x 2,913 um, 6.295 mm2, 26%
below release 1.0's 8.506 mm2.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - core
     - 1,400.16 x 2,150.82 um (3.011 mm2)
     - 2,917 sites by 569 rows
   * - core origin
     - (380.16, 381.78)
     - as release 1.0
   * - die
     - 2,161 x 2,913 um (6.295 mm2)
     - core, 380 um on each side
   * - pad rows, west and east
     - 2,273 um
     - 28 pads of 80 um on the east edge fill all but 33 um
   * - pad rows, north and south
     - 1,521 um
     -

The east edge cannot centre yc_clk and keep 80 um pads, so its 28 pads stand
at an even pitch of 81 um. The other three edges keep their clock pad in the
centre, at pitches of 90 um (west), 118 um (north) and 177 um (south). The
order of every edge is release 1.0's (*Hollow-TBC interface*, Pad map).

Channels
~~~~~~~~

Macros block Metal1 to Metal4, so every net with pins both north and south of
a macro row crosses that row on Metal2 or Metal4 in the west band, the column
gap or the east band, and every net with pins both west and east of a column
crosses it in a pin channel, a band or on Metal5 over a macro. The counts of
release 1.2's final layout (``scripts/channel_nets.py``) size the channels.

.. list-table::
   :header-rows: 1

   * - crossing
     - nets in release 1.2
     - channel in release 2.0
   * - north-south, between the columns
     - up to 508 (rows 2 and 4), in a 40 um gap
     - column gap of 247.2 um: 1,030 tracks on Metal2 and Metal4, half of them
       for these nets
   * - north-south, west of the east column
     - up to 614, in the 170 um west band
     - west band of 190.08 um
   * - east-west, per pin channel
     - 348 to 434, in 150 um channels and on Metal5 over the macros
     - pin channels of 150 um: 714 tracks on Metal3 and Metal5, and Metal5
       over the two macros beside each channel

Release 1.2's detailed route took 162 nets far round the column gap, whose
40 um held 166 vertical tracks on Metal2 and Metal4 (83 between the
keep-outs, which bar cells, not wires) for up to 508 nets. In
the derivative the gap is six times as wide, and release 1.2's count of
crossing nets would take half of its tracks. The gap also holds the clock spine and one
TopMetal1 pair of the grid.

Macro array and bands
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - west band
     - 190.08 um
   * - column gap
     - 247.20 um
   * - east band
     - 129.60 um
   * - south band
     - 340.20 um
   * - pin channel
     - 150 um
   * - back-to-back gap
     - 20 um
   * - array height, 3 x (191.34 + 150 + 191.34) + 2 x 20
     - 1,638.04 um
   * - north band
     - 172.58 um

The columns start at x = 570.24 and 1,234.08 and the pairs at y = 721.98,
1,274.66 and 1,827.34, with the macros ordered, mirrored and assigned to
channels as in release 1.0. In the placed layout of the RTL freeze the west band, which holds the input
chain, stands at 45%, the south west region with the sync separator, line
timing and burst loop at 53%, the south east region with the memory BIST and
the scan clock generator at 26%, the north band with the ring and read timing
at 31%, and the comb's east band at 34%. The pin channels stand at 32% to 45%
and the column gap at 2%, since it is left to wiring.

The pending write entries of channels 0 and 1 serve macros on both sides of
west pair 1, and those of channels 2 and 3 macros on both sides of east pair
1, so their 41 address and data nets each run from one pin channel to the
next across a macro row, 164 nets in all. They are counted in the placed
layout's crossings below, which the column gap and the bands hold with room
to spare. The first layout had 140 um pin channels, and its global route
left 41 tracks of overflow in the mouth of west pair 1's channel, where the
entries of two channels meet the crossing nets. At 150 um, taken from the
north band, the overflow fell to 10 tracks on 9 edges and the route closed
without violations.

.. list-table:: Crossing nets of the derivative's placed layout
   :header-rows: 1

   * - crossing
     - nets
   * - north-south, between the columns
     - up to 343 (rows 2 and 4), against 1,030 tracks
   * - north-south, west of the east column
     - up to 480
   * - east-west, per pin channel
     - 278 to 360

Release 1.2's detailed route sent 162 nets far round the column gap, and its
ECO stage routed them again under a length bound. Release 2.0's route,
before any bound, leaves one such net, counted on the route stage's DEF by
``make detour-report``: channel 1's port-busy term of macro 0, whose loads
stand in two pin channels with macro rows 3 and 4 between them. Release
2.1's route leaves none (runs record *Release 2.1 scan pins at the pins*).
