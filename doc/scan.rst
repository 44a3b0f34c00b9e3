Hollow-TBC scan
===============

Scan is inserted by the layout flow on the database, in two steps around the
first global placement. The swap replaces the flip-flops with their scan twins
before the power grid is built, and the stitch orders them into 16 chains by
their placed location. The rules that the chains follow are those of the
specification (*Hollow-TBC specification*, Scan). This manual gives how the
chains are built, how the tester drives them, and what checks them.

Insertion steps
---------------

.. list-table::
   :header-rows: 1

   * - step
     - script
     - runs
     - result
   * - swap
     - ``flow/scan_swap.tcl``
     - after the floorplan, before the power grid
     - scan flip-flops with scan_en on their scan enable, and the scan
       enable gate of the falling-edge flip-flops
   * - stitch
     - ``flow/scan_stitch.tcl``
     - after the first global placement
     - chains, lockup latches, ``build/scan_stitch/chains.json`` and the
       stitched netlist
   * - group clocks
     - ``flow/scan_clocks.tcl``
     - after the clock tree
     - ``build/scan_clocks/arrivals.txt``

The swap runs before the power grid because the router's own scan
replacement crashes on this kit once the grid exists. The database swap does
not, but it keeps the same place so that the two can be exchanged. The first
global placement runs without timing, since the scan inputs are not yet
connected.

Groups and domains
------------------

The swap follows the clock pin of every flip-flop back through buffers,
inverters and clock gates until it reaches a multiplexer whose instance or
output net is named ``clk_gN``, ``adc_clk_gN`` or ``ring_clk_gN``. The name
gives the group ``N`` and the domain, and an odd number of inverters on the way
marks a falling-edge flip-flop. Flip-flops whose clock comes from the test_clk
pad, directly or through the generator's dividers, form the scan clock
generator and are left as they are. A clock from anywhere else stops the step
with the names of the flip-flops concerned.

Each flip-flop is then replaced by a new instance of its scan twin, with the
same name, place and connections. The database cannot change the master of
an instance whose pin list differs, which is why the instance is replaced. The
group, domain and edge are kept on each scan flip-flop as the database
properties ``scan_group``, ``scan_domain`` and ``scan_edge``, which the stitch
reads. Until the stitch, each scan input is tied to the flip-flop's own output,
so that the unconnected chains do not pull the placement.

A falling-edge flip-flop (the yc_clk divider) takes its last load shift on a
fall of its group clock that comes in the drain, after scan_en has fallen.
The swap therefore adds one gate, ``scan_fall_enable_gate`` (sg13g2_nor2b_1),
whose output ``scan_fall_enable`` is ``test_mode & ~capture_mode``, and
connects it to the scan enable of every falling-edge flip-flop instead of
scan_en. Its inputs are the selects of the generator's ``u_scan_clk3_mux``
(``capture_mode``) and ``u_clk_g3_mux`` (test_mode). The shift and capture
constraints hold ``capture_mode`` by case analysis and func and bist hold
test_mode low, so the gate is constant in every mode.

Chain order
-----------

The stitch numbers every scan flip-flop along a Hilbert curve laid over the
core, 1024 steps a side. Within a group, the flip-flops are taken domain by
domain, each in curve order and the domains in the order of their mean curve
position, and the sequence is cut into four runs whose lengths differ by at
most one. A run therefore changes domain at most a few times. A falling-edge
flip-flop is placed behind the first rising-edge flip-flop of its domain.

Each run is given one of its group's four port pairs, and a direction, so that
the summed distance from the input pad to the chain's head and from its tail
to the output multiplexer is the least of all 24 assignments. Where a run
would begin on a falling-edge flip-flop, its first rising-edge flip-flop is
moved to the head. Where it would end on a falling-edge flip-flop or on a
synchronizer's first stage (a register ``meta`` of ``tbc_sync_bit`` or
``stage1`` of ``tbc_reset_sync``), its last flip-flop that may end a chain is
moved to the tail.

.. list-table::
   :header-rows: 1

   * - group
     - chains
     - scan inputs
     - scan outputs
   * - 0
     - 0 to 3
     - adc_a_data[3:0]
     - yc_y[3:0]
   * - 1
     - 4 to 7
     - adc_a_data[7:4]
     - yc_y[7:4]
   * - 2
     - 8 to 11
     - adc_a_data[9:8], adc_b_data[1:0]
     - yc_y[9:8], yc_c[1:0]
   * - 3
     - 12 to 15
     - adc_b_data[5:2]
     - yc_c[5:2]

The head of a chain takes its scan input from the core side of the input pad.
The tail drives the data input of the output test multiplexer that the RTL
ties low, and the tie cell is removed once it drives nothing. These
multiplexers are kit cells in the RTL, so that synthesis keeps them.

Lockup latches
--------------

A lockup latch is placed where the specification asks for one. It is named
``scan_lockup_C_N`` for chain ``C``, and its RESET_B is held by its own tie cell
``scan_lockup_C_N_tie``. GATE_N joins the clock net of the launching
flip-flop, so the latch sits on the same tree branch as its launcher and is
open while that clock is low. Both cells are put at the launching
flip-flop's location, legalized by the next placement step, and marked
do-not-touch so that repair keeps them.

Chain report
------------

The stitch writes ``build/scan_stitch/chains.json``. The chains in it are read
back from the database, from each scan input along the scan connections to
its output multiplexer, so a fork or a break in a chain stops the step.

.. list-table::
   :header-rows: 1

   * - key
     - content
   * - ``chains``
     - one entry a chain: ``index``, ``group``, ``scan_in`` and ``scan_out``
       (port names), ``length`` (flip-flops), ``wire_um`` (Manhattan length
       from pad to pad), ``flops``, ``lockups``, and ``elements`` in shift
       order with kind, domain, edge, clock net, synchronizer flag and place
   * - ``scan_flops``
     - every scan flip-flop of the design with its group
   * - ``non_scan_flops``
     - every other flip-flop with its clock net
   * - ``scan_enable``
     - the scan_en pad and its core-side net

``scripts/scan_report.py`` checks the report against the specification's
rules: 16 chains on their ports, every scan flip-flop in exactly one chain of
its own group, lengths and group shares, a lockup latch exactly where one is
needed and clocked by its launcher, and the chain ends. It prints the figures
and ends with ``SCAN PASS`` or ``SCAN FAIL`` (exit 1); ``-v`` lists every chain.

Tester timing
-------------

The tester follows the pin sequences of the interface manual (*Hollow-TBC
interface*, Scan test). A shift cycle is 20 ns. Inputs may change until 8 ns
after their group's clock edge, and outputs are valid from 12 ns after it
until its next edge, which follows from the 8 ns budget of each scan port.

.. list-table::
   :header-rows: 1

   * - group
     - clock edge (ns)
     - inputs change (ns)
     - outputs strobed (ns)
   * - 0
     - 0
     - 0 to 8
     - 12
   * - 1
     - 5
     - 5 to 13
     - 17
   * - 2
     - 10
     - 10 to 18
     - 22
   * - 3
     - 15
     - 15 to 23
     - 27

In release 2.1 the times count from the test_clk edge at the test_clk pin,
and its constraints time every scan pin from there (*Hollow-TBC interface*,
Scan test). The constraints of releases 1.0 to 2.0 and 1.3 count them from the group
clock at the scan clock generator's mux, which comes up to 2.7 ns after the
pin at the slow corner, so for those releases the tester strobes the outputs
15 ns after the group's edge at the pin and changes the inputs at 8 ns.

Scan description
----------------

``make scan-description`` writes the chains of the final netlist for the
tester into ``build/views/tbc_chip_scan.txt``, with the cell order of every
chain in ``build/views/tbc_chip_scan_order.csv``. ``scripts/scan_description.py``
traces each chain from the core side of its scan-in pad along the scan inputs
of the flip-flops and the lockup latches to the scan input of its output
multiplexer, passing through the buffers, delay cells and inverters that
repair put on the way. It fails on a fork, a break, a chain that ends
elsewhere, an odd number of inverters, or an order that differs from the
chain report. The netlist with chain 9 cut (as for the shift simulation) must
fail. The group clock edges are read from the shift constraints, and the pin
sequences are those of the interface manual.

Position 1 of a chain is the flip-flop fed by its scan-in pad. After a load
of L shift cycles the bit applied first stands at position L, and an unload
presents the last position first. A lockup latch has no position of its own
and is listed after the flip-flop that launches into it. The bond number of
each scan pin follows its port. The description of the final layout of
commit ba9ebca (``make views``) begins as follows (the first and last
flip-flop of each chain and the clock net of each latch are left out here):

.. code-block:: text

   group  rises (ns)  falls (ns)  test_clk edge
       0         0.0        10.0  rising
       1         5.0        15.0  falling
       2        10.0        20.0  rising
       3        15.0        25.0  falling

   chain  group  scan in             scan out        length  lockups  buffers
       0      0  adc_a_data[0] (15)  yc_y[0] (46)       408        0       18
       3      0  adc_a_data[3] (18)  yc_y[3] (43)       409        1       19
       4      1  adc_a_data[4] (19)  yc_y[4] (42)       401        0       19
      11      2  adc_b_data[1] (2)   yc_c[1] (63)       391        0      201
      13      3  adc_b_data[3] (4)   yc_c[3] (61)       392        2       31
      15      3  adc_b_data[5] (6)   yc_c[5] (59)       392        0       38
   scan flops 6371 in 16 chains

   chain  latch              after position  from (domain, edge)  to (domain, edge)
       3  scan_lockup_3_0               190  clk rise             adc_clk rise
      13  scan_lockup_13_1              174  clk rise             clk fall
      13  scan_lockup_13_2              176  clk rise             ring_clk rise

The buffers column counts the buffers, inverters and delay cells on the scan
path of a chain, 1,128 in all, of which 759 are hold repair cells (``holdN``)
and the rest come from timing repair. The chains of group 2, which run among
the SRAM read registers, hold 648 of them. None changes the order or the
polarity of the data.

Shift simulation
----------------

``tests/scan/scan_shift_tb.sv`` flushes data through all 16 chains of a
netlist at once, on the kit's models of the cells, pads and SRAMs, without
delays. ``tests/scan/prepare.py`` writes the simulator's file list and the
chain lengths from the chain report (``--break-chain N`` makes a copy of the
netlist with chain ``N`` cut, to see the bench fail). The bench follows the
tester timing above, with each group's inputs driven at the end of their
window and its outputs strobed at the start of theirs. Every chain gets
``0011 0011`` and then random bits (``+seed=N``), and the bench shifts for the
longest chain plus ``+check_bits=N`` cycles (128 by default). It compares each
output with the bit that entered its chain exactly one chain length earlier,
and an assertion holds scan_en and test_mode high at every test_clk edge and
every change of scan_en at the core side of its pad. The bench prints one line
a chain and ends with ``SHIFT PASS``, or with an error and ``SHIFT FAIL``.

Mode-change simulation
----------------------

``tests/scan/scan_modes_tb.sv`` runs one load, one capture pulse and one unload
on a netlist, on the same models as the shift simulation, with the tester
timing above and the interface manual's sequences. ``prepare.py`` also
writes the chain position of every scan flip-flop, so that the bench can read
their states, and picks a register on an ungated clock branch in each group as
a clock probe (a gated register may see no capture pulse). Each chain is
loaded with random bits (``+seed=N``) for the length of the longest chain plus
``+extra_shifts=N`` cycles.

.. list-table::
   :header-rows: 1

   * - run
     - test_clk after the load
     - test_clk after the capture pulse
   * - ``+stop=low``
     - stopped low, two drain periods without a stop
     - stopped low
   * - ``+stop=high`` ``+extra_shifts=1``
     - stopped low, then stopped high for 26 ns after the first drain edge
     - stopped high

The bench counts the rising edges of each group clock at the output of its
scan clock mux and at the probe register, in six windows: flush, load, first
drain, capture, second drain and unload. It expects the length of the longest
chain in the flush, the shift count in the load and unload, none in either
drain and exactly one in capture. A change of any group
clock while test_clk is stopped fails the run, since the group clocks may
move only on test_clk edges. The states of all scan flip-flops are read just
before the capture edge, just after it and after the capture pulse. The state
before the edge must equal the loaded pattern for every scan flip-flop, the
falling-edge one included. The unloaded stream must equal the state after the
edge (for the falling-edge flip-flop, after the pulse), and an unknown bit in
either fails the run. Every load clocks the group 2 macros with enables taken
from the chains, so it writes them at the addresses and with the data that the
chains carry. Registers without a reset, the read registers among them, start
unknown in simulation, and a first load would shift their unknowns into the
line writer's addresses and leave macro words unknown. The bench therefore
begins with a flush, one load of zeros through every chain for the length of
the longest chain. Only then does it set every word and both read outputs of
each macro to 0, as the memory BIST run before the scan test leaves them
(*Hollow-TBC interface*, Scan test), so that the measured load writes the
macros only at known addresses with known data, whatever the order of the
chains. Without the flush, the final netlist of release 1.2 fails with 10 read
registers of one macro capturing an unknown (design review P1), and releases
1.0 and 1.1 pass only because of their chain order. The bench ends with
``MODES PASS``, or with an error and ``MODES FAIL``.

The copy of the netlist that ``prepare.py --bypass-mode`` writes drives the
selects of the four scan clock muxes from the inverse of scan_en, as if the
generator had no mode register. Its group 2 and 3 clocks fall as soon as
scan_en falls after the load, with test_clk stopped, and the bench fails. A
run with ``+unwritten`` leaves the macros as the model starts them, unknown,
and must fail with the read registers' unknown captures.

On the final netlist of commit a705263, whose divider took scan_en, the run
with the macros written fails on the divider's loaded bit, and the run with
them unwritten also fails on 544 read registers.

.. list-table::
   :header-rows: 1

   * - netlist
     - ``+stop=low``
     - ``+stop=low +unwritten``
   * - a705263, divider on scan_en
     - 1 check failed: chain 12 position 158, 0 before the capture edge,
       loaded 1
     - 545 checks failed, 544 captured an unknown
   * - divider on ``scan_fall_enable``
     - pass
     - fails, as it must

Group clock spacing
-------------------

``flow/scan_clocks.tcl`` reads a database with a clock tree and the shift
constraints, and takes the mean arrival of each group clock at its rising-edge
registers, including the generator and the test_clk pad. It measures one
corner a session (``SCAN_CLOCK_CORNER`` is ``slow``, ``typ`` or ``fast``) and
writes ``build/scan_clocks/arrivals_CORNER.txt``. The spacing of consecutive
groups (group 3 to group 0 across the period) must lie within the
specification's tolerance, or the step fails. Wires come from the stage's
SPEF where it has one, from extraction on a routed design without one, and
from the placement before routing.

Coverage of the checks
----------------------

.. list-table::
   :header-rows: 1

   * - property
     - checked by
   * - chain count, ports, groups, lengths and shares
     - chain report check
   * - every scan flip-flop in exactly one chain
     - chain report check
   * - lockup latches and chain ends
     - chain report check
   * - connection and shift order of every chain on a netlist
     - shift simulation
   * - scan_en held high throughout shift
     - shift simulation
   * - group clock edges in load, capture and unload, none in the drains and
       none while test_clk is stopped
     - mode-change simulation
   * - state before and after capture, and the unloaded stream, with no
       unknown bit
     - mode-change simulation
   * - group clock spacing at the slow, typical and fast corners
     - group clock spacing step
   * - setup and hold of scan paths, lockup latches and scan ports
     - sign-off timing in shift mode
   * - setup, hold and group spacing at 49% and 55% test_clk duty
     - duty limit timing
   * - exit from test mode into functional traffic
     - top-level testbench after a scan load, capture and unload

The shift simulation has no delays, and every domain of a group runs on the
same scan clock in it, so it would pass without a lockup latch between two
domains. Those latches are checked in the chain report and their timing by
sign-off. The latch ahead of a falling-edge flip-flop is different, because
without it that flip-flop captures the launcher's new bit, and the simulation
fails. The tolerance on the group spacing is not simulated. Capture is
simulated as one pulse of random patterns, and no test patterns or fault
coverage are produced. The exit from test mode through a chip reset is
simulated by ``make scan-exit``, and the duty cycle of test_clk is timed at
the ends of its tolerance by ``make shift-duty`` (*Hollow-TBC layout and
netlist checks*).

Release 1.1
-----------

The metal-only change of release 1.1 (*Hollow-TBC integration notes*,
Release 1.1) uses 16 spare gates and no spare flip-flop. The 37 spare
flip-flops of the layout stand outside the chains, with their scan input and
enable tied low, in both releases, and a change that takes one keeps it
there: its state after a capture is unknown to the tester, which must mask
whatever it feeds. The gates of release 1.1 lie in functional logic between
scan flip-flops, so the chains, their lengths, the lockup latches and the
tester timing are those of release 1.0, and the scan description of release
1.1 (``build/views-1.1/tbc_chip_scan.txt``) is traced again from its netlist.
The shift, mode-change and exit simulations and the group clock spacing are
run on release 1.1's netlist and layout by ``make own-checks-eco1``.
