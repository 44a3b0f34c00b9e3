Hollow-TBC clock structure
==========================

``tbc_chip`` has three functional clocks, a forwarded output clock and the
test clock (*Hollow-TBC specification*, Clocks and modes). Every register
clock reaches its register through one of six group clock muxes in
test_control, which pass the functional clock outside test mode and the scan
phase of their group inside it. The clock tree stage places these muxes and
the other cells of the clock structure, builds one tree below each mux, and
then repairs every mode at both corners. All coordinates are in um from the
lower left corner of the die (*Hollow-TBC floorplan*).

Clock cells
-----------

The clock cells are placed by the flow before the trees are built and are
then held in place. The placement regions of the units end at this stage,
because the tree buffers belong to no unit and have to stand among the
registers that they drive.

.. list-table::
   :header-rows: 1

   * - cells
     - place
     - reason
   * - ``clk_g0`` to ``clk_g3`` muxes
     - head of the spine, under the clk pad (x 1,246 to 1,261, y 2,604)
     - every group tree starts where clk enters the core
   * - ``adc_clk_g0`` mux
     - west band beside the adc_clk pad (y 1,693)
     - the capture registers stand in the west band
   * - ``ring_clk_g3`` mux
     - north band beside the ring_clk pad
     - the ring stands in the north band
   * - scan clock generator (phase registers, scan clock muxes)
     - foot of the spine, over the test_clk pad (y 389), each mux a row above
       the register of its shift phase
     - test_clk enters at the south edge centre
   * - yc_clk divider and its clock inverter
     - east band beside the yc_clk pad (y 1,693)
     - the divider drives its pad directly

Trees
-----

Each group mux drives a tree that the tree builder balances against the
other groups of its clock, with leaf clusters of at most 8 sinks (the
Liberty fanout limit) and a skew bound of 0.15 ns. The SRAM clock pins are
sinks of the group 2 tree like the read registers and the line writer's
port A request registers at the west mouths of the pin channels, so the
macros are clocked with their registers and not on a separate, earlier tree.
The request registers were moved onto that tree when the header table
(*Hollow-TBC specification*, Line memories and ring addressing) made group 0
11% larger than group 3 and the chains no longer stayed within 10%. The clk trees run
from the head down the spine in the column gap, branch west and east along
the pin channels to the macros, the read registers and the west and east
bands, and reach the south band at the foot of the spine.

The yc_clk pad carries 15 pF against 7 pF on the data pads, so yc_clk reaches
the receiver later than the data that the same clk edge would launch, which
eats into the receiver's hold. The divider's clock inverter therefore takes
the top of the group 3 tree through a buffered feed of its own, down the spine
to pin channel 1 and along it to the east band, instead of a leaf at the end
of the tree. The ECO stage gives the divider's output tree drive-4 buffers and
inverters, so yc_clk reaches its pad earlier and the bus trades setup for
hold. In the sign-off of commit ba9ebca (``make signoff``) the Y/C bus keeps
4.71 ns of setup and 1.36 ns of hold at its pins at the slow corner, and 4.88
ns and 2.75 ns at the fast corner.

In release 1.3 that feed put the divider 0.655 ns ahead of the mean of group
3's port registers in capture, over the sign-off's 0.6 ns, so two spare
inverters in series between the clock inverter and the divider delay its
clock (``flow/lp1_divider.tcl``, a change of the finished layout in its metal
and via layers); it is then 0.558 ns ahead.

Scan clocks
-----------

Each of the four scan clock muxes of the generator drives a feed that climbs
the spine to its group's clk mux, and two more feeds from the group 0 and
group 3 muxes reach the capture and ring clock muxes. Every feed is buffered at the same heights,
so that its wire adds the same delay to every group. The cts stage finds the
phase registers as the drivers of the scan clock muxes' inputs. Groups 1 and 3
shift on the falling edge of test_clk, which the input pad passes later than
the rising edge. The shift phases of groups 0 and 2 therefore get two delay
cells each between their registers and their muxes. The capture phase reaches
all four muxes alike and has none, so the groups stay aligned in capture. The
capture registers sit on a shorter tree than the core's, so a delay cell ahead
of the capture clock mux brings them level with the other groups in capture.
These cells and feeds are dont_touch.

In shift and capture the crossings between the capture, ring and core
domains run on one group clock, and capture aligns the groups, so the flow
repairs hold in all four modes (func, bist, shift and capture) at the slow
and fast corners, as sign-off times them.

Measured trees
--------------

``flow/clock_report.tcl`` measures each tree in a session of one corner and
writes ``clock_tree_CORNER.txt`` beside the stage's database. The figures
below are late latencies from the clock's edge at its pad, on the extracted
wires of the finished layout.

.. list-table::
   :header-rows: 1

   * - tree
     - sinks
     - slow latency (ns)
     - slow skew (ns)
     - fast latency (ns)
     - fast skew (ns)
   * - clk, all groups
     - 5,346
     - 2.37 to 2.77
     - 0.40
     - 1.04 to 1.26
     - 0.22
   * - clk, SRAM clock pins
     - 24
     - 2.60 to 2.74
     - within the group
     - 1.10 to 1.24
     - within the group
   * - yc_clk divider (falling edge)
     - 1
     - 2.91
     - 
     - 1.23
     - 
   * - adc_clk
     - 219
     - 1.79 to 1.81
     - 0.02
     - 0.78 to 0.79
     - 0.01
   * - ring_clk
     - 217
     - 1.39 to 1.43
     - 0.04
     - 0.59 to 0.62
     - 0.03
   * - test_clk, scan clock generator
     - 8
     - 0.93 to 0.97 (rising), 1.53 (falling)
     - 0.04
     - 0.39 to 0.41 (rising), 0.64 (falling)
     - 0.02

The clock pin slew is at most 89 ps at the slow corner. ``flow/scan_clocks.tcl``
measures the group clock spacing against the specification's tolerance
(*Hollow-TBC specification*, Scan), with the edges of test_clk 5 ns apart at
its pad, as a 50% duty cycle gives them.

.. list-table::
   :header-rows: 1

   * - corner
     - group 0 to 1
     - group 1 to 2
     - group 2 to 3
     - group 3 to 0
   * - slow
     - 4.68 ns
     - 5.27 ns
     - 4.83 ns
     - 5.22 ns
   * - typical
     - 4.85 ns
     - 5.12 ns
     - 4.89 ns
     - 5.14 ns
   * - fast
     - 4.92 ns
     - 5.05 ns
     - 4.91 ns
     - 5.11 ns
