Release 1.2 power recovery
==========================

Release 1.2 lays release 1.1's function out again for power, on the same die,
pads, macros, power grid, clock structure and scan architecture
(*Hollow-TBC specification*, Release 1.2). Its goal is 62.8 mW at the
workload, 10% below release 1.1's 69.8 mW, with setup slack of +0.42 ns and
hold slack of +0.10 ns at sign-off. The power figures below are the
sign-off's power check (``signoff run signoff/tbc_chip_lp.toml --only
power``) on each layout, and the breakdowns come from
``scripts/power_breakdown.py`` on that check's per-instance figures. Timing
in the tables is the flow's own, of the finished layout at the slow (setup)
and fast (hold) corners in func mode.

Where the power went
--------------------

The breakdown of release 1.1's sign-off (clean checkout of 9674ac3) gave the
figures of *Hollow-TBC power*, Where the power goes. Of 69.8 mW, 23.0 mW are
the pads and 40.0 mW the flip-flops and their tree, while 2,063 of 6,419
registers never change in the workload run of the patched RTL and 3,906
change in under 1% of their cycles. The sign-off books a flip-flop's clock
pin at every edge (5.1 uW for one that never changes), so the registers that
hold their value were the first target, and synthesis already marks most of
them with an enable.

Clock gates
-----------

Synthesis of the whole chip put no gate on any enable. With the clock muxes
of test_control taken as buffers it gated the register ring's 94 bits and no
other, and so it did with the units kept as modules, with the reset bypass
muxes taken as buffers too, with more relaxed clocks and with fewer
constraints. Each unit built as a top of its own took
gates on most of its enables, so the units are built apart and joined
(``scripts/lp_netlist.py``). The first layout of the joined netlist carried 462
gates on 2,427 registers, beside the RTL's 8 gates on 880.

.. list-table:: Gates of the final netlist (synthesis log of each unit, ``build/lp/synth/gates.txt``)
   :header-rows: 1

   * - unit
     - registers
     - gates
     - registers gated
     - in sets below four bits
     - with no enable
   * - burst loop
     - 765
     - 120
     - 660
     - 37
     - 68
   * - sync separator
     - 571
     - 72
     - 336
     - 12
     - 223
   * - line writer
     - 483
     - 80
     - 404
     - 28
     - 51
   * - line timing
     - 262
     - 44
     - 255
     - 7
     - 0
   * - read timing
     - 322
     - 41
     - 210
     - 23
     - 89
   * - capture
     - 250
     - 39
     - 198
     - 2
     - 50
   * - resampler
     - 946
     - 28, and 8 of the RTL
     - 148, and 400
     - 4
     - 394
   * - register ring
     - 301
     - 23
     - 136
     - 0
     - 164, and 1 with an untimed enable
   * - memory BIST
     - 63
     - 11
     - 57
     - 3
     - 3
   * - Y/C output
     - 24
     - 4
     - 23
     - 0
     - 1 (the yc_clk divider)
   * - comb
     - 857
     - 0, and 8 of the RTL
     - 0, and 480
     - 0
     - 377
   * - line memories
     - 1,513
     - 0
     - 0
     - 12
     - 1,501

A gate drew 2.2 uW in the sign-off's figures of the first layout (1.03 mW for
470), and the buffers that the tree puts behind the gates 0.3 uW each, while a
gated register drew 1.04 uW against 4.41 uW for an ungated one. A gate
therefore pays from two bits up. Gates from two bits (``LP_MEASURES=fanout``)
added 9 gates on about 30 registers, which by those figures saves some 0.04
mW, far below the 0.3 to 0.5 mW by which two layouts of the same netlist
differ, and the layout that tried it missed setup by 0.12 ns. The minimum
stays at four bits.

The gated registers fell from 28.0 mW to 20.1 mW, and the tree from 12.0 mW
to 10.1 mW, most of it at the leaves behind gates that are shut. What stays
is set by the RTL: the line memories' 1,513 registers draw 7.3 mW, 1,092 of
them never change (the BIST stage's and the SRAM wrappers' BIST registers),
and none has an enable to gate. An enable on the BIST registers of the line
memories (loaded only while ``bist_en`` is high) would take most of that 7.3
mW, and is an RTL change for a later release.

Flow correlation
----------------

The flow read the yc_clk divider's reset recovery 0.37 ns better than sign-off
on release 1.0's layout, and the ECO stage strengthened its buffers by rule.
On the finished layout of release 1.0, with the flow's setup and one that
repeats the sign-off's (its libraries, RC corners and settings, read from its
own timing scripts), at the slow corner:

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - flow, release 1.0
     - sign-off's setup
     - flow at level lp
   * - launch clock at the synchronizer
     - 2.729
     - 2.897
     - 2.801
   * - falling delay of the clk pad
     - 0.709
     - 0.464
     - 0.465
   * - recovery slack
     - +1.419
     - +1.070
     - +1.102

The sign-off reads the flow platform's cell and pad Liberty (the pad file for
a 1.35 V core) after the kit's, and the file read last times the pads, so the
clk pad's falling delay is 0.25 ns shorter there and the falling capture edge
earlier. It also times the slow corner at the nominal extraction's
capacitance times 1.12 and the fast corner at 0.88. These two account for
-0.25 and -0.19 ns, and the cell library's revision and the CRPR credit
between a rising and a falling edge give back 0.05 ns each. At level lp
(``FLOW_LEVEL=lp``, ``flow/kit.tcl`` and ``flow/timing.tcl``) the flow reads
the same libraries and times each corner at its own RC, and comes within
0.03 ns of sign-off on this pin. Over all 19,407 setup ends the spread of
flow minus sign-off fell from 0.135 to 0.068 ns. The ECO stage of level lp no
longer strengthens the reset path, and repair works from its own figure.
Release 1.0's flow is unchanged, and its finished DEF and netlist rebuild byte
for byte.

Timing as sign-off does cost power in the tree: the same netlist laid out at
the flow's old timing came to 60.35 mW, and at level lp timing to 61.63 mW,
the tree's share from 10.60 to 11.64 mW, because the tree builder now sizes
against 12% more wire capacitance.

Measures
--------

Each measure was laid out alone on the same netlist and flow (commit
a022570, working build), beside a layout with none, and judged by the
sign-off's power check.

.. list-table::
   :header-rows: 1

   * - layout
     - power (mW)
     - against none
     - setup (ns)
     - hold (ns)
     - hold cells
   * - gates, no measure
     - 61.33
     - 
     - +0.758
     - +0.132
     - 3.9%
   * - tree built for power
     - 59.92
     - -1.41
     - +0.747
     - +0.137
     - 4.0%
   * - gates from two bits
     - 60.91
     - -0.42
     - -0.120
     - +0.134
     - 4.0%
   * - cells made smaller after the tree
     - 61.48
     - +0.15
     - +0.757
     - +0.132
     - 4.0%
   * - tree and gates from two bits
     - 60.45
     - -0.88
     - +0.601
     - +0.134
     - 4.9%
   * - all three
     - 60.44
     - -0.89
     - +0.587
     - +0.133
     - 4.9%

The tree builder aimed at about 0.09 ns of slew at the registers' clock pins
at the slow corner, while the sign-off allows 150 ps at the typical corner,
which is faster. Built to 0.15 ns at the slow corner (``clock_tree_synthesis
-max_slew 0.15``), the clk tree takes 1,263 buffers instead of 1,581 and
its largest slew at a register is 149 ps at the slow corner by the tree
builder's estimate. The tree's class fell from 11.65 to 10.15 mW. This is the
measure that release 1.2 takes.

Cell sizing recovered down to the ECO stage's margin
(``repair_timing -recover_power 100 -setup_margin 0.5`` after the tree) made
824 cells smaller and 164 larger and showed no saving in the layout. A first
try also lowered the ECO stage's setup margin from 0.8 to 0.5 ns, since the
flow now times as sign-off does. Its repair met 0.50 ns on global routes, and
the routed and extracted layout then missed by 0.28 ns, as the margin's
reason in ``flow/eco.tcl`` foretells for the line memories' read multiplexer,
so the margin stays.

Hold cells draw 0.27 mW in release 1.2 (2,421 cells), 0.30 mW in release 1.1.
The hold margin of 0.1 ns at the fast corner is what the goal of +0.10 ns
needs, so fewer hold cells would gain at most 0.27 mW, below the spread
between layouts, and no measure was taken for them.

Slew and hold after routing
---------------------------

The whole sign-off of the tree layout (working build of a022570) failed two
items. ``electrical``: one pin over the library's slew limit of 2.5 ns in
every mode and corner, ``rebuffer4335/A`` at 3.83 ns at the slow corner. The
ECO stage's repair had split a long net with a buffer (``load_slew15117``,
sg13g2_buf_2) whose net to that inverter, 408 um of span in the column gap,
was routed 3.7 mm round the congested spine, by x = 505 um and back. The flow
read 2.14 ns there. ``goals``: hold slack +0.0986 ns against +0.10, on a scan
input of the comb (``alpha_e[2]/SCD``), where the flow read +0.159 ns: the
sign-off's extraction gave a long clock net of the capture branch 0.07 ns more
delay than the flow's. Setup (+0.432 ns) ran through the same detoured net.

.. list-table::
   :header-rows: 1

   * - layout (working build)
     - ECO stage at level lp
     - worst slew (sign-off)
     - hold (ns)
     - setup (ns)
     - power (mW)
   * - a022570
     - as release 1.0
     - 3.83 ns, fail
     - +0.099, fail
     - +0.432
     - 59.92
   * - 8db5069
     - slew repaired once more on the extracted wires
     - pass
     - +0.0996, fail
     - +0.600
     - (not run)
   * - 559003a
     - the same, hold to 0.15 ns before and after the route
     - 3.69 ns, fail
     - +0.148
     - +0.613
     - 60.01
   * - e917b11
     - detoured nets routed again under a length bound, then slew and hold
     - pass
     - +0.132
     - +0.576
     - 60.02

The repair of the extracted wires alone did not hold: with the hold repair
beside it the same net came back routed round the spine. The ECO stage of
level lp therefore finds every routed net of over 500 um that runs more than
two and a half times the span of its pins (162 in that layout), gives it a
length bound of one and a half times its span and 200 um
(``set_net_routing -max_length``), which the routers keep to first, and
routes it again before the second repair. The net of ``rebuffer4335`` then
ran 2.1 mm for a span of 653 um, and no pin is over the sign-off's limit.
Hold is repaired to 0.15 ns (0.1 ns in release 1.0), which took the hold
cells from 4.0% to 6.1% of the cell area and from 0.27 to 0.37 mW.

Result
------
Result
------

.. list-table:: Functional power at the workload by class (mW)
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - flip-flops
     - 28.02
     - 20.09
   * - clock tree
     - 12.00
     - 10.15
   * - combinational
     - 5.51
     - 5.49
   * - SRAM macros
     - 1.28
     - 1.28
   * - pads
     - 23.00
     - 23.01
   * - total
     - 69.80
     - 60.02
   * - internal, switching, leakage
     - 38.25, 31.54, 0.013
     - 29.88, 30.12, 0.014

.. list-table:: Functional power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
   * - line memories
     - 11.76
     - 11.30
   * - resampler
     - 7.32
     - 6.72
   * - burst loop
     - 5.28
     - 2.75
   * - sync separator
     - 4.65
     - 3.62
   * - comb
     - 3.86
     - 3.65
   * - line writer
     - 3.12
     - 1.88
   * - read timing
     - 1.88
     - 1.01
   * - line timing
     - 1.62
     - 0.36
   * - capture
     - 1.35
     - 1.11
   * - register ring, memory BIST, Y/C output, test control
     - 1.48
     - 0.89
   * - tree shared by units
     - 4.11
     - 3.37
   * - pads and top level
     - 23.37
     - 23.34

The figures of release 1.2 in this section come from the working build of
e917b11, whose layout the clean-checkout run below repeats.

Clean-checkout run
------------------

``make signoff RECORD=--record`` on a clean checkout of e917b11 built the three
releases and ran the three sign-offs side by side and the own checks of each
in turn, in 90 minutes. The finished DEF of release 1.2 equals that of the
working build above byte for byte (sha256 ``edee2b96...``), and those of
releases 1.0 and 1.1 equal their release builds (``f33f6bd2...`` and
``b4c1c860...``, netlists ``df26b0f9...`` and ``fb44a0e6...``).

::

    SIGNOFF PASS tbc_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tbc_chip-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS tbc_chip-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sign-off command exit: release 1.0 0, release 1.1 0, release 1.2 0; own checks exit: release 1.0 0, release 1.1 0, release 1.2 0

``signoff run signoff/tbc_chip_lp.toml --release`` then passed on the same
build in 36 minutes with the record compared (``SIGNOFF PASS tbc_chip-lp: 30
passed``). Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - power at the workload
     - 69.80 mW
     - 60.02 mW
   * - setup slack, slow corner (func, shift, capture)
     - +0.844, +1.046, +1.075 ns
     - +0.576, +0.780, +0.719 ns
   * - hold slack, fast and slow corners
     - +0.113, +0.315 ns
     - +0.132, +0.453 ns
   * - static IR drop at the workload (VDD, VSS)
     - 0.223%, 0.170%
     - 0.172%, 0.156%
   * - static IR drop in shift at 1.25 times its power (worst)
     - 0.389% (fast, VDD)
     - 0.289% (fast, VSS)
   * - shift power (fast corner, own check)
     - 59.3 mW
     - 63.6 mW
   * - standard cells placed, hold cells
     - 41,349, 4.28%
     - 38,456, 6.00%
   * - rtl check's compare points on random cycles
     - 129 of 23,004
     - 123 of 23,004

Shift draws 4.3 mW more than before, because every gate is open in shift and
its own clock pin and the buffers behind it toggle at the shift rate. The
shift drop stays below release 1.1's, since the gates spread the tree's load.

The strict antenna deck (``make antenna-strict ANTENNA_BUILD=build/m-tree2/lp``
on the working build, 27 minutes) found no marker, and the kit's extra DRC
rules (``signoff/tbc_chip_lp_extra.toml``, 41 minutes at ``-j 4``) passed 3 of
3 items, on the GDS of the same DEF. ``make views`` wrote ``build/views-1.2``
in the clean build: its SDC files and pad map equal release 1.1's, and its
scan order differs in every chain.
