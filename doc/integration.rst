Hollow-TBC integration notes
============================

``tbc_chip`` is delivered as a finished die: 72 pads of the kit's I/O library
around a core of about 41,300 cells and twelve SRAMs, with bond pads, seal
ring and fill, on a die of 2,512 x 3,386 um. These notes are for the package,
board and test teams. The pins, pad map, port timing, register ring and reset
behaviour are given in *Hollow-TBC interface*, and the function and floorplan
in *Hollow-TBC specification*.

Hand-off views
--------------

``make views`` builds every view from the finished layout into
``build/views/``, and those of releases 1.1, 1.2 and 2.0 into
``build/views-1.1``, ``build/views-1.2`` and ``build/views-2.0``.
Each timing model is written in a router session of its own
with that corner's libraries and parasitics, because with several corners
loaded every model would take the slow corner's clock-to-output delays.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - view
     - file
     - how it is made and what it is for
   * - GDS
     - ``tbc_chip.gds``
     - the finished DEF merged with the layouts of the cells, pads, bond pads
       and SRAMs, with the kit's seal ring and metal fill, for the mask shop
       and the package drawing
   * - LEF
     - ``tbc_chip.lef``
     - abstract of the whole die, written by the router, with each signal and
       supply port on its bond pad (Metal5 for signals, TopMetal2 for
       supplies), for a package or multi-die tool
   * - Liberty
     - ``tbc_chip_slow.lib``, ``tbc_chip_typ.lib``, ``tbc_chip_fast.lib``
     - timing models of the functional mode at the slow (1.08 V, 125 C),
       typical and fast (1.32 V, -40 C) corners, from the functional
       constraints without the board drivers and the parasitics of the
       matching RC corner, for board timing
   * - netlist
     - ``tbc_chip.v``, ``tbc_chip_power.v``
     - the final scan-stitched netlist, without and with supply connections,
       for gate-level simulation and LVS
   * - SPEF
     - ``tbc_chip_max.spef``, ``tbc_chip_nom.spef``, ``tbc_chip_min.spef``
     - the routed wires extracted at the end of the flow (nominal), and the
       maximum and minimum RC corners of the sign-off, which scale every
       capacitance by 1.12 and 0.88 through the file's ``*C_UNIT``. The slow
       corner is timed with the maximum and the fast corner with the minimum.
   * - SDC
     - ``tbc_chip_func.sdc``, ``tbc_chip_bist.sdc``, ``tbc_chip_shift.sdc``,
       ``tbc_chip_capture.sdc``
     - the constraints of each mode as the sign-off timed them, with the
       clocks propagated through the built trees
   * - pad map
     - ``tbc_chip_padmap.csv``
     - all 72 pads in bonding order, the copy of ``doc/padmap.csv``
   * - scan description
     - ``tbc_chip_scan.txt``, ``tbc_chip_scan_order.csv``
     - chains, ports, lengths, lockup latches, group clock edges and the cell
       order of every chain, traced in the final netlist
       (*Hollow-TBC scan*, Scan description)

Each model session also times the die with the constraints it was written
from, and its worst slack shows that the corner's libraries and parasitics
were read. These sessions leave out the board drivers and take the
extraction of the flow, whose capacitance is 3% above the sign-off's, so
their slack on the clk paths lies a little below the sign-off's. On the Y/C
outputs at the slow corner it lies above it, by 0.06 ns in setup and 0.15 ns
in hold. The figures are those of ``make views`` on commit ba9ebca.

.. list-table:: Worst slack in the model sessions (ns)
   :header-rows: 1

   * - corner
     - RC
     - clk setup
     - clk hold
     - Y/C outputs setup
     - Y/C outputs hold
   * - slow
     - maximum
     - +0.61
     - +0.31
     - +4.77
     - +1.51
   * - typical
     - nominal
     - +2.23
     - +0.21
     - +4.87
     - +2.27
   * - fast
     - minimum
     - +2.87
     - +0.11
     - +4.88
     - +2.74

What a user must check again
----------------------------

* Output timing with the real board. The layout was timed with the board
  loads of the interface manual (7 pF on every output, 15 pF on yc_clk) and
  with every input driven like ``sg13g2_buf_4``. A heavier load or a weaker
  driver must be timed again with the Liberty models, whose output tables
  reach 10 pF for the 4 mA pads and 15 pF for the 16 mA pads.
* Test modes at the board. The Liberty models hold the functional mode only.
  Shift, capture and BIST timing at the tester is given by the SDC files with
  the netlist and SPEF, or by the tester timing of *Hollow-TBC scan*.
* On-chip variation. The timing models hold delays without the derates of
  the constraints, so the user applies 5% (late 1.05, early 0.95) as the
  sign-off does. With it the slow model gives 8.87 ns late and 7.91 ns early
  from clk to yc_y[0] at 7 pF, against 8.86 ns and 7.91 ns in the flat
  timing of the die.
* Path exceptions. The timing models leave out the exceptions that name
  ``-through`` or ``-to`` points inside the die, so they can be tighter than
  the die. The SDC files carry them all.
* Port nets. The 60 nets between a pad pin and its bond pad have no wire
  in the SPEF, because the bond pad sits on the pad pin.
* Supplies. The static drop of the die is fed at the bond pads in functional
  mode and at the core ring in shift (*Hollow-TBC floorplan*, Static IR
  drop), so the drop in the package and the bond wires, and in shift that of
  the pad ring, must be added to it. The 24 outputs of the Y/C bus share two
  IOVDD and two IOVSS pads, and their simultaneous switching has not been
  analysed.

Supplies and pad ring
---------------------

The core runs at 1.2 V (1.08 V to 1.32 V) from four VDD and four VSS pads,
one pair on each edge, each pair beside the clock pad of its edge. The pad
ring runs at 3.3 V (3.0 V to 3.6 V) from IOVDD and IOVSS, one pair on the
north edge and one on the east edge. All supply pads of a net must be bonded,
since the grid was analysed with current entering at all four pads of each
rail. The pad cells, positions and bond-pad centres are listed in
``doc/padmap.csv``, which ``make padmap`` writes from the finished layout and
checks against the pad map of the interface manual.

The functional power at the typical corner, in the bench's workload of four
channels of full-scale noise video, is 69.8 mW, of which 23.0 mW is drawn by
the pad cells and 1.3 mW by the SRAMs (``make ir-report`` on commit ba9ebca). The static drop of both
modes is given in *Hollow-TBC floorplan*, Static IR drop.

Board loads and I/O timing
--------------------------

The port budgets are those of the interface manual (*Hollow-TBC interface*,
Port timing), counted from the clock at its pad. All four modes meet them at
the slow and fast corners with the loads and drivers above. Each output
pad drives more than its Liberty limit (0.66 pF for the 4 mA pads, 2.1 pF for
the 16 mA pads) and stays within its characterized tables, as the sign-off
allows for these pins.

Bring-up
--------

1. Start all three clocks (clk, adc_clk, ring_clk) and hold rst_n low for at
   least three clk cycles, so that the BIST enable loads bist_mode.
2. Release rst_n and give ring_clk two edges before the first ring access.
3. Write the configuration over the ring. A change of ``std`` takes effect only
   from an update that also sets ``core_reset``, and ``core_reset`` is cleared
   with the next update.
4. Start the reference syncs. Each channel locks within a few lines of its
   own sync and is output once five (625) or four (525) lines are stored.

Memory BIST
-----------

The tester holds bist_mode high through a chip reset of at least three clk
cycles with clk running, and releases rst_n. The test of all twelve macros
ends 6,154 to 6,162 clk cycles after rst_n rises (about 52 us at 118 MHz).
bist_done then rises, and bist_fail shows whether any macro failed. Both hold
until the next reset. The failing macros are read in the ring
(``bist_macro_fail``, *Hollow-TBC interface*, Register ring). The chip returns
to functional mode through another chip reset with bist_mode low. No output
is given during BIST.

Scan test
---------

The chip makes four scan clocks at 50 MHz, a quarter period apart, from
test_clk at 100 MHz. Scan inputs 0 to 15 are adc_a_data[9:0] and
adc_b_data[5:0], and scan outputs 0 to 15 are yc_y[9:0] and yc_c[5:0]. The pin
sequences for entering and leaving test mode, load, capture, unload and every
change of scan_en are given once, in the interface manual (*Hollow-TBC
interface*, Scan test), and the tester's drive and strobe times of each group
in *Hollow-TBC scan*, Tester timing. ``make scan-description`` writes the
chains of the final netlist for the tester (*Hollow-TBC scan*, Scan
description).

Metal-only changes
------------------

The layout carries spare cells for a later change of the metal layers
alone: NAND, NOR, inverter, multiplexer and scan flip-flop cells, a few
hundred in all, spread over every band. Their instance names start with
``spare_``, their inputs are tied and their outputs are free. A change that
moves or adds no cell leaves the base layers (active, poly, implants and
contacts) as they are, so only the metal and via masks are remade.

An ECO is made on a copy of the released database, never by rerunning the
flow, and the frozen design's RTL and scripts stay as they are:

1. Make the logic change as a patch in ``eco/`` to a copy of the RTL, and
   prove that the patched RTL does what the change asks with the bench.
2. Write the change as a script on the finished database. For each gate that
   the change needs, the script takes the nearest spare cell of that function
   (found by the name ``spare_*`` and the cell's master, among those whose
   outputs are still free), disconnects its inputs from their tie cells and
   connects its pins to the nets of the change. A spare scan flip-flop keeps
   its scan input and enable tied, so it stays out of the chains, and it takes
   its clock from the nearest leaf net of the domain it joins. Its state in a
   scan capture is then unknown to the tester, which must mask what it feeds.
3. Reroute only the touched nets: run global routing incrementally over the
   edits, which takes off the wires of every net whose pins changed, and
   then detailed routing, which routes them again from what is left, with
   every other net routed first so that it gives way last. No cell is
   moved, resized or added, so placement, fill cells and the clock tree
   stay.
4. Sign the result off with the ECO's own sign-off configuration, which
   keeps the limits of this one and adds a ``[frozen]`` table: the released
   DEF as the start, ``ports``, ``placement``, ``base_layers``, ``pins``,
   ``pin_order`` and ``outline`` kept, and the metal and via layers that the
   change may touch. The equivalence and rtl checks compare the final netlist
   with the patched RTL.
5. Run ``make views`` and the project's own checks on the ECO's layout, and
   regenerate the scan description, which must show the chains unchanged.

A change that needs more gates of one kind than lie near its nets, or a
timing fix that needs a larger cell, is not a metal-only change.

Release 1.1
-----------

Release 1.1 is release 1.0 changed in its metal and via layers alone, to
clear the line writer's read start count while a burst loop restarts
(*Hollow-TBC specification*, Release 1.1). ``make`` builds release 1.0 as
before, ``make eco1-gds`` makes the change on its finished database
(``build/eco1/layout``) and streams it with seal ring and fill, and ``make
views`` writes the views of release 1.1 to ``build/views-1.1``, beside those
of release 1.0 in ``build/views``. The change is signed off by
``signoff/tbc_chip_eco1.toml`` against the patched RTL, with release 1.0's
finished DEF as the frozen start (runs record *Release 1.1 layout change*).

The change needs, in each channel, the function ``locked & ~restart`` at the
count logic in the north of the west band, while the burst loop's
``restart`` register stands in the south band, about 2 mm of wire away. A
spare gate drives at most 0.3 pF, about 1.1 mm of wire, so two spare
inverters repeat ``restart`` on its way. A spare NOR2 next to the count logic
then makes ``locked & ~restart`` from an inverted copy of ``locked``, and a
spare inverter its complement. The count logic's 25 inputs that read the
locked tree move to these two nets.

.. image:: eco1_changes.png
   :width: 300

The picture (``doc/eco1_changes.png``, made by ``make eco1-picture``) shows
the change over the die's outline and SRAMs: the new nets in red, the nets
that gained or lost pins in blue, and the 16 spare gates in green.

.. list-table:: Spare cells of release 1.1
   :header-rows: 1

   * - kind
     - placed
     - used
     - left
   * - ``sg13g2_inv_1``
     - 74
     - 12
     - 62
   * - ``sg13g2_nor2_1``
     - 74
     - 4
     - 70
   * - ``sg13g2_nand2_1``
     - 74
     - 0
     - 74
   * - ``sg13g2_mux2_1``
     - 37
     - 0
     - 37
   * - ``sg13g2_sdfrbp_1``
     - 37
     - 0
     - 37
   * - all
     - 296
     - 16
     - 280

No spare flip-flop is used, so the scan chains and the scan description are
those of release 1.0 (*Hollow-TBC scan*, Release 1.1). The spare cells left
lie in every band and pin channel as before, less the inverters of the
south-west and west bands that the change took. ``make eco1-spares`` counts
them on the finished DEF.

.. list-table:: Masks of release 1.1 against release 1.0
   :header-rows: 1

   * - masks
     - release 1.1
   * - base layers (active, poly, implants, contacts and their fill)
     - unchanged, every cell in its place
   * - Metal1 to Metal5, Via1 to Via4 (9 masks)
     - changed
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - unchanged

``make eco1-masks`` compares the two GDS files mask by mask. The 37 nets of
the change and 5 neighbours that the router moved by a few segments to make
way are rerouted. The long ``restart`` runs need the vertical Metal4 of the
west band, where Metal2 and Metal3 are nearly full, so a change held to
Metal3 and below was not taken (runs record *Release 1.1 layout change*).

A user of release 1.0 must, for release 1.1:

* Order new masks for Metal1 to Metal5 and Via1 to Via4. The base masks and
  the top metals of release 1.0 are reused.
* Take the netlist, SPEF and GDS of ``build/views-1.1``. The pins, outline,
  pad map and port timing do not change, and the abstract, the timing models
  and the SDC files of release 1.1 are written again from its layout in the
  same way. In ``make views`` on a clean checkout of commit 5ef9bb7 its SDC
  files, pad map and scan chain order equal release 1.0's, its timing models
  differ in the fifth digit of a few table values, and its abstract in a few
  routing obstruction shapes.
* Generate the scan test patterns again on the netlist of release 1.1. The
  16 gates lie between scan flip-flops of release 1.0, so the captured
  values of the count registers differ from release 1.0's patterns. The
  chains, their order and the tester timing are unchanged.
* Expect a 625 channel whose burst loop restarts before its read starts to
  be read only once five complete lines are stored after the loop's new
  start. The register ring, its map and every other function are
  unchanged.


Release 1.2
-----------

Release 1.2 is release 1.1's function laid out again for power, a drop-in
replacement for release 1.1 on the same die, pads, pad map, SRAM places and
power grid (*Hollow-TBC specification*, Release 1.2; *Hollow-TBC power*).
``make lp-gds`` builds it in ``build/lp`` from the units' netlists with their
clock gates, and ``make views`` writes its views to ``build/views-1.2``,
beside those of releases 1.0 and 1.1. It is signed off by
``signoff/tbc_chip_lp.toml`` against the patched RTL.

Every cell, the clock tree and every wire are new, so release 1.2 is a new
mask set of every layer, base layers included. The pad map that ``make
lp-padmap`` writes from its finished layout equals release 1.0's and 1.1's
(``doc/padmap.csv``) row for row: every pad, its cell, edge, position, bond
pad and port. The outline, the bond pads, the port timing budgets, the
register ring and the reset and test sequences are unchanged.

A user of release 1.1 must, for release 1.2:

* Order a new mask set of every layer.
* Take the GDS, abstract, timing models, netlist, SPEF and SDC files of
  ``build/views-1.2``. The functional power at the workload falls from 69.8
  to 60.0 mW, of which the pads draw 23.0 mW as before, and the static drop
  of the core at that power from 0.223% to 0.172% of VDD, so a supply budget
  made for release 1.1 holds. Shift draws more than before, 63.6 mW against
  59.3 mW at the fast corner, because every clock gate is open in shift; its
  static drop at 1.25 times that power is 0.289%, against 0.389% in release
  1.1 (*Hollow-TBC floorplan*, Static IR drop).
* Generate the scan test patterns again on the netlist of release 1.2, with
  the scan description of ``build/views-1.2``: the 16 chains keep their scan
  pins, groups and tester timing, but their order is new, and about half of
  the scan flip-flops stand behind clock gates, which a pattern generator
  must model in capture (*Hollow-TBC interface*, Scan test).
* Expect the same function as release 1.1 at every pin.


Release 2.0
-----------

Release 2.0 is the single-port derivative, a drop-in replacement for release
1.1 or 1.2 on the same board. It keeps their pads, pad map, port timing,
register ring and reset and test sequences, and behaves as release 1.1 at
every pin, cycle for cycle in func mode (*Hollow-TBC specification*, Release
2.0). Each line memory is a single-port ``RM_IHPSG13_1P_512x32_c2_bm_bist``,
0.957 mm2 for all twelve against 1.81 mm2, so the die is smaller. ``make
sp-gds`` builds it in ``build/sp`` from the derivative's copy of the sources,
and ``signoff/tbc_chip_sp.toml`` signs it off at level ``tbc_chip-sp``.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.0
     - releases 1.0 to 1.2
   * - die, seal ring included
     - 2,161 x 2,913 um (6.295 mm2)
     - 2,512 x 3,386 um (8.506 mm2)
   * - core
     - 1,400.16 x 2,150.82 um
     - 1,751.04 x 2,623.32 um
   * - line memories
     - twelve single-port macros of 416.64 x 191.34 um
     - twelve two-port macros of 685.49 x 219.77 um

Every pad keeps its edge, its place in the edge's order, its cell, its bond
number and its port, so the bonding order and the package's pin assignment
are unchanged. Every bond pad centre moves, since the edges are shorter.
The rows of bond pads of each
edge are given in *Hollow-TBC interface*, Release 2.0, and each centre in the
pad map of the views (``tbc_chip_padmap.csv``). ``make sp-padmap`` writes that
map from the finished layout and holds its bond numbers, pads, cells, edges,
positions and ports to release 1.1's, which it reads from release 1.1's
finished layout. All 72 rows agree, and all 72 centres differ.

Power and IR drop
~~~~~~~~~~~~~~~~~

The whole sign-off on the working build of commit 9b6c56a, with one pad library a corner, gives 52.921 mW at the workload (typical corner) against the goal of 60.0 mW and release 1.2's 59.961 mW (runs record *Pads timed with one library a corner*). By class, as ``make power-report`` divides it on a clean checkout of adaba24, with the pads and totals of the later run:

.. list-table:: Functional power at the workload (mW)
   :header-rows: 1

   * - class
     - release 2.0
     - release 1.2
   * - flip-flops
     - 14.953
     - 20.088
   * - clock tree
     - 8.970
     - 10.153
   * - combinational
     - 5.171
     - 5.486
   * - macros
     - 0.876
     - 1.282
   * - pads
     - 22.952
     - 22.953
   * - total
     - 52.921
     - 59.961

The line memories fall from 11.303 to 5.060 mW, 7.301 to 2.001 mW of it in their flip-flops, since 830 of their 1,279 registers are now gated.

In func mode the same run's ``ir`` check gives a static drop of 0.127% of VDD (1.53 mV) and 0.102% of VSS at the workload's power, against the specification's 1.6%.

In shift, ``make ir-shift`` on the finished layout gives 38.3, 47.2 and
59.7 mW at the slow, typical and fast corners (pads left out), and a worst
drop of 0.197% of VDD at the fast corner, 0.246% at 1.25 times that power,
against 63.6 mW and 0.289% in release 1.2. Both modes stay far below the
specification's 2%, and the drop is fed as before, at the bond pads in func
mode and at the core ring in shift (*Hollow-TBC floorplan*, Static IR drop).

Scan test
~~~~~~~~~

Release 2.0 keeps the 16 chains, their scan pins, the four groups, the group
clock edges and the pin sequences of releases 1.0 to 1.2 (*Hollow-TBC
interface*, Scan test). The tester drives a group's scan inputs 8 ns after
the group's test_clk edge at the pin and strobes its scan outputs 15 ns
after it, which holds for every release. In the timed runs of release 2.0's
final netlist the latest scan output settles 12.43 ns after its group's edge
at the slow corner.

The chains are new. The line memories lose 234 scan flip-flops, so to keep
the chains within 10% memory_bist and the line writer's word assembly
(``writer_words``, ``lane`` and ``held``) shift in group 2, and memory_bist's
two result registers (``bist_done`` and ``bist_fail``) stay in group 3
(*Hollow-TBC specification*, Release 2.0, Scan groups). The scan description
of the final netlist gives:

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - lengths
     - share of the scan flip-flops
   * - 0
     - 0 to 3
     - 378 to 379
     - 24.7%
   * - 1
     - 4 to 7
     - 401
     - 26.1%
   * - 2
     - 8 to 11
     - 377 to 378
     - 24.6%
   * - 3
     - 12 to 15
     - 377
     - 24.6%

That is 6,136 scan flip-flops with three lockup latches, against 6,371 in
release 1.0. Where no memory BIST run precedes the scan test, the tester
masks the 384 read registers of the line memories, one of 32 bits for each
macro, in place of 768. Each macro makes one access at most in a load or a
capture, and its read register captures a word of the macro, never write
data (*Hollow-TBC interface*, Release 2.0). 585 clock gates, whose test
enable is scan_en, clock 4,045 flip-flops and the three lockup latches, and a pattern
generator must model them in capture as for release 1.2.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of release 2.0 to ``build/views-2.0`` in the
same way and with the same file names as those of release 1.0. The timing
models are written with the single-port macro's Liberty, the scan
description (``tbc_chip_scan.txt``, ``tbc_chip_scan_order.csv``) is traced in
release 2.0's final netlist, and the pad map is the one that ``make
sp-padmap`` writes from its layout. The SDC files are those of every release.

A user of release 1.1 or 1.2 must, for release 2.0:

* Draw a new bond diagram for the die of 2,161 x 2,913 um, with the bond pad
  centres of *Hollow-TBC interface*, Release 2.0. The bond numbers, the
  order on each edge and the package pins do not change, but every bond
  wire does.
* Order a new mask set of every layer.
* Take the GDS, abstract, timing models, netlist, SPEF and SDC files of
  ``build/views-2.0``, and time the board again with the new timing models.
  The port budgets and board loads are unchanged.
* Generate new scan test patterns on the netlist of release 2.0, with its
  scan description: the chains, their order and the group of memory_bist and
  of the line writer's word assembly are new, and 384 read registers are
  masked without a BIST run.
* Add the drop of the package and the bond wires to the figures above again,
  since the wires are new, and check the package against release 2.0's power.
* Expect the same BIST: bist_done 6,154 to 6,162 clk cycles after rst_n rises,
  and bist_fail and ``bist_macro_fail`` in the same ring bits, with the same
  macro numbers.
* Expect the same function as release 1.1 at every pin. The one case in which
  the pins can differ needs a tape timing error beyond the accepted one
  (*Hollow-TBC specification*, Release 2.0).

Release 2.1
-----------

Release 2.1 is a drop-in revision of release 2.0. Its pads, pad order, bond
pad centres and die are release 2.0's, so the board, the bond diagram and the
package of release 2.0 serve unchanged. Its port budgets in func and bist
mode and its board loads are those of every release. In func mode it behaves
as release 2.0 at its pins, cycle for cycle, except where its three repairs
act (*Hollow-TBC specification*, Sync separator and Read timing and window
policy):

* A sync edge counts once its eighth sample below the slice has come, so a
  chroma trough below the slice is no longer taken for sync. Decks that play
  the standard colour bars of ITU-R BT.471, or other saturated colours whose
  troughs fall below the slice, now lock and are read. In releases 1.0 to
  1.2 and 2.0 such a channel never locks. Each edge's effects inside the chip (the
  lock, its status bit, the line timing and the burst loop) come seven input
  samples (about 0.26 us) later than in release 2.0, and the stored lines
  are the same.
* ``field`` reads 1 after a vertical interval whose broad pulses start at the
  half line for every deck in the accepted period range. In releases 1.0 to
  1.2 and 2.0 a deck that runs slightly fast can read 0 after both fields.
* A ``read_start`` lowered below the cycles already counted from ``H`` gives
  the line start one cycle after it reaches the core. In releases 1.0 to 1.2
  and 2.0 that line start comes 4,096 cycles plus the new value after ``H``
  and about half of that line is never output. Software for those releases that
  lowers ``read_start`` only in the blanking after a line start sees no
  change.

The fourteen runs of the pin compare give release 1.1's pins on release
2.1's RTL (*Hollow-TBC verification*, Release 2.1), so none of them meets a
repair. The repairs' own tests fail on release 2.1's RTL without them.

What changes is scan test. Release 2.1 counts the specification's 8 ns scan
port budgets from each group's test_clk edge at the test_clk pin, where
releases 1.0 to 2.0 and 1.3 count them from the group clock at the scan clock
generator, and meets them there but for yc_valid, yc_c[8] and yc_c[6], which
miss the output budget in shift at the slow corner (*Hollow-TBC interface*,
Scan test, gives the figures). The tester's timing of release 2.1 is given
in *Hollow-TBC interface*, Scan test: scan inputs change from 0 to 8 ns
after the group's edge at the pin and scan outputs are strobed 12 ns after it. The 15 ns strobe
stays the rule for releases 1.0 to 2.0 and 1.3. In the timed gate-level runs of
release 2.1's final netlist the latest scan output changes 11.22 ns
after its group's edge at the slow corner, and inputs that change 0.01 ns
after the edge are captured correctly at both corners.

A user of release 2.0 must, for release 2.1:

* Order a new mask set of every layer: the layout is new on release 2.0's
  floorplan.
* Take the views of ``build/views-2.1``, whose shift and capture SDC files
  are release 2.1's (``constraints/release-2.1``), and time the board again
  with its timing models. The port budgets and board loads are unchanged.
* Move the tester's scan output strobe from 15 ns to 12 ns after each
  group's test_clk edge and let scan inputs change from the edge on, and
  strobe ring_dout, bist_done and bist_fail 14 ns after group 3's edge.
* Generate new scan test patterns on the netlist of release 2.1, with its
  scan description: the line writer's word assembly stands behind four new
  clock gates (613 clock gates in all, on 4,287 flip-flops), the sync
  separator's stages 1 and 2 shift in group 2 (*Hollow-TBC specification*,
  Scan groups of release 2.1), and the chains are new.
* Expect the same BIST, the function at every pin with the three repairs
  above, and 52.599 mW at the workload against release 2.0's 52.921 mW.

Release 1.3
-----------

Release 1.3 is the latest release of the two-port design: release 1.2 with
the three repairs of release 2.1, a drop-in replacement for releases 1.0 to
1.2 on the same die, pads, pad map, SRAM places and power grid
(*Hollow-TBC specification*, Release 1.3). ``make lp1-gds`` builds it in
``build/lp1`` from the units' netlists with their clock gates, as release 1.2
is built, ``make lp1-divider`` adds its change of the finished layout (stage
``build/lp1/divider``, the release's layout), and ``make views`` writes its
views to ``build/views-1.3``. It is
signed off by ``signoff/tbc_chip_lp1.toml`` against its own copy of the
design, with release 1.2's goals.

In func mode it behaves as release 1.2 at its pins, cycle for cycle, except
where the repairs act (*Hollow-TBC specification*, Sync separator and Read
timing and window policy):

* A sync edge counts once its eighth sample below the slice has come, so
  decks that play the standard colour bars of ITU-R BT.471, or other
  saturated colours whose chroma troughs fall below the slice, now lock and
  are read; in releases 1.0 to 1.2 such a channel never locks. Each edge's
  effects inside the chip (the lock, its status bit, the line timing and the
  burst loop) come seven input samples (about 0.26 us) later, and the stored
  lines are the same.
* ``field`` reads 1 after a vertical interval whose broad pulses start at the
  half line for every deck in the accepted period range; in releases 1.0 to
  1.2 a deck that runs slightly fast can read 0 after both fields.
* A ``read_start`` lowered below the cycles already counted from ``H`` gives
  the line start one cycle after it reaches the core; in releases 1.0 to 1.2
  that line start comes 4,096 cycles plus the new value after ``H`` and about
  half of that line is never output. Software that lowers ``read_start`` only
  in the blanking after a line start sees no change.

The fourteen runs of the pin compare give release 1.2's pins on release
1.3's RTL and on its final netlist (*Hollow-TBC verification*, Release 1.3),
so none of them meets a repair, and the repairs' own tests fail on release
1.2's RTL. Scan constraints, scan pins, chain count, groups and the tester's
timing, with its 15 ns strobe, are release 1.2's.

A user of release 1.0, 1.1 or 1.2 must, for release 1.3:

* Order a new mask set of every layer: the layout is new on release 1.2's
  floorplan. The pad map equals that of releases 1.0 to 1.2 row for row.
* Take the views of ``build/views-1.3`` and time the board again with its
  timing models. The port budgets and board loads are unchanged.
* Generate new scan test patterns on the netlist of release 1.3, with its
  scan description: the sync separator's stages 1 and 2 shift in group 2
  (*Hollow-TBC specification*, Scan groups of release 1.3), the separator
  holds 139 more flip-flops, and the chains are new.
* Expect the same BIST, release 1.2's function at every pin with the three
  repairs above (users of release 1.0 also get release 1.1's change, Release
  1.1), and 60.571 mW at the workload against release 1.2's 59.961 mW.
* Know that the finished layout is changed in its metal and via layers
  (``flow/lp1_divider.tcl``): two spare inverters of the east band,
  ``spare_inv_east_band_12`` and ``_13``, delay the yc_clk divider's clock,
  and 294 spare cells stay free for later metal changes.
