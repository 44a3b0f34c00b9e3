Release 2.0 single-port derivative
==================================

Release 2.0 puts release 1.1's function, pin for pin, on twelve single-port
512 x 32 line memories and a smaller die (*Hollow-TBC specification*, Release
2.0; *Hollow-TBC floorplan*, Release 2.0). Its goals are a die of at most
6.5 mm2, at most 60.0 mW at the workload, and the setup and hold margins of
release 1.2 (+0.42 ns and +0.10 ns) at sign-off. Timing in the tables is the
flow's own at the slow (setup) and fast (hold) corners in func mode unless a
row says otherwise. Each layout takes about two minutes at eight threads from
the joined netlist to the finished database.

Floorplan
---------

The outline comes from the derivative's cell area and the east edge's 28
pads (*Hollow-TBC floorplan*, Release 2.0): a core of 1,400.16 x 2,150.82 um
and a die of 2,161 x 2,913 um (6.295 mm2, 26% below 8.506 mm2). The channels
were sized from the nets that cross the macro array in release 1.2's final
layout (``scripts/channel_nets.py``): up to 508 north-south nets between the
columns, which release 1.2's 40 um gap held in 166 vertical tracks, and 348 to
434 east-west nets per pin channel. The derivative's gap is 247.2 um (1,030
tracks).

The floorplan was first laid out with a stand-in of the line memories (a
single-port wrapper that drops a write when a read meets it), before the RTL
existed, to try the outline, the pad rows, the grid over the new macros and
the flow at level sp. Its global route ended with 11 gcell edges over
capacity against about 4,000 in release 1.2, its ECO stage found one net
routed round a congested channel against 162 in release 1.2, and the whole
sign-off's slack check gave +0.967 ns of setup and +0.150 ns of hold (flow:
+0.828 and +0.165). That layout is not a release and its netlist is not the
design.

Layouts of the derivative
-------------------------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - setup (func, shift)
     - hold
     - overflow after global route
     - nets over the detour bound
     - hold cells
   * - 1
     - first RTL, 140 um pin channels, ECO margins of level lp (0.8 ns setup,
       0.15 ns hold)
     - +0.795, -14.725 ns
     - +0.167 ns
     - 41 tracks on 41 edges
     - 0
     - 7.0%
   * - 2
     - the flow's extraction with the technology's via resistance, ECO margins
       0.6 ns and 0.12 ns
     - +0.838, -14.724 ns
     - +0.152 ns
     - 41 tracks on 41 edges
     - 0
     - 5.5%
   * - 3
     - BIST result registers on group 3's clock, 150 um pin channels
     - +0.898, +0.688 ns
     - +0.142 ns
     - 10 tracks on 9 edges
     - 1
     - 5.5%

In layout 1 the shift mode missed by 14.7 ns on ``bist_done`` and
``bist_fail``:

::

    Startpoint: u_core.u_memory_bist.bist_fail$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by scan_clk2)
    Endpoint: bist_fail (output port clocked by scan_clk3)
       6.544   22.960 ^ u_pad_bist_fail/pad (sg13g2_IOPadOut4mA)
              -14.552   slack (VIOLATED)

The scan balance had moved memory_bist onto group 2's clock, while the shift
constraints time the status pins against group 3, whose edge comes a quarter
period earlier. The constraints stay as they are, so the two result registers
went back to group 3 on a port of their own (``result_clk``), at the same
cycle as before, and the pins compare equal to release 1.1's in every bench
run.

Global route in layouts 1 and 2 left 41 tracks over capacity in one strip at
the east mouth of west pair 1's pin channel (x 965 to 979 um, the whole
channel's height), where the pending entries of channels 0 and 1, which
serve macros on both sides of that pair, meet the nets crossing into the
column gap. Pin channels of 150 um, taken from the north band, cut it to 10
tracks on 9 edges, and detailed routing closed without violations in every
layout.

Flow correlation
----------------

The flow's routed slack was kinder than the sign-off's, so the ECO stage of
level lp kept 0.8 ns of setup and repaired hold to 0.15 ns. Per endpoint of
release 1.2's final layout (``make correlation``, every func and shift
endpoint that the sign-off reports), flow minus sign-off slack was:

.. list-table:: Flow minus sign-off slack on release 1.2's final layout (ns)
   :header-rows: 1

   * - endpoints
     - count
     - level lp: mean, spread (one standard deviation), worst kinder, worst harsher
     - level sp: mean, spread, worst kinder, worst harsher
   * - func setup, slow
     - 19,866
     - +0.024, 0.069, +0.503, -0.233
     - -0.023, 0.028, +0.098, -0.225
   * - func hold, fast
     - 19,517
     - -0.007, 0.029, +0.209, -0.280
     - +0.005, 0.007, +0.034, -0.033
   * - shift setup, slow
     - 14,326
     - -0.008, 0.044, +0.429, -0.235
     - -0.019, 0.028, +0.062, -0.127
   * - shift hold, fast
     - 14,321
     - -0.002, 0.031, +0.221, -0.275
     - +0.002, 0.004, +0.039, -0.050

The cause was the vias. The platform's estimate settings write 2 ohms a cut
into the database's via layers, and the router's extraction took them from
there, while the technology and the sign-off give Via1 to Via4 20 ohms. The
flow's routed nets had a quarter of the sign-off's resistance: long nets with
over 100 vias (an SRAM address at +0.50 ns), slew on the longest nets 0.86
times the sign-off's on average and 0.56 times at worst (2.14 against
3.83 ns), and clock pins 0.066 ns early on average. At level sp the
extraction takes the technology's via resistance, and clock arrival and slew
then agree within 0.045 ns and 4%. What is left is the extraction's own 2.8%
more capacitance and small differences of the two timers (0.006 ns spread
with the sign-off's own parasitics). Corner scaling and derates are the
same in both.

The ECO stage at level sp repairs hold to 0.12 ns (the goal of 0.10 and the
flow's largest kinder figure on hold-critical endpoints, 0.018 ns) and setup
to 0.6 ns, since that repair still acts on global-route estimates, which read
up to 0.17 ns kinder than the sign-off on setup-critical endpoints. The hold
cells fell from 7.0% to 5.5% of the cell area.

Clean-checkout run
------------------

``make signoff RECORD=--record`` on a clean checkout of commit adaba24 built
all four releases and judged them in 143 minutes: ``SIGNOFF PASS`` at
tbc_chip, tbc_chip-eco1, tbc_chip-lp and tbc_chip-sp (29 passed at level sp),
and every own check of the four releases exited 0. The finished DEF and
netlist of releases 1.0 and 1.1 and the finished DEF of release 1.2 equal
those of their release builds byte for byte. ``signoff run
signoff/tbc_chip_sp.toml --release`` then gave ``SIGNOFF PASS tbc_chip-sp: 30
passed`` on the same build in 21 minutes, with the record compared.

Release 2.0 in that run: setup slack +0.898 ns (func, bist), +0.753 ns
(shift), +1.452 ns (capture) at the slow corner; hold +0.141 ns (fast) and
+0.383 ns (slow); 52.976 mW at the workload; die 6.295 mm2; static drop
0.127% of VDD in func mode; hold cells 5.35% of the standard-cell area
against release 1.2's 6.0%.

Power breakdown (``make power-report`` on the same build), mW:

.. list-table::
   :header-rows: 1

   * - class or unit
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
     - 23.006
     - 23.011
   * - u_line_memory (all classes)
     - 5.060
     - 11.303
   * - u_line_writer (all classes)
     - 2.164
     - 1.884
   * - total
     - 52.976
     - 60.019

The line writer rises by 0.28 mW: its word assembly moved to group 2's
clock and part of it has no enable to gate.

On a working build of the same commit, whose layout the same scripts made,
the strict antenna deck found 0 markers on the final GDS (20 minutes), and
``signoff run -j 4 signoff/tbc_chip_sp_extra.toml --only drc`` passed 3 of 3
items in 30 minutes, with the 798 markers inside the kit's pad cells that no
release counts. A clean checkout of baae585 passed ``.ci/run`` in 7 minutes.

What failed on the way: layout 1's shift timing (-14.7 ns, bist_done and
bist_fail on group 2's clock), the global-route overflow of 41 tracks with
140 um pin channels, and the GDS density of GatPoly (14.3%), Metal2 (33.6%)
and one Metal3 window (24.7%) before the dense fill; each is described
above or in the commit that mended it.
