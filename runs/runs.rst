Runs
====

Each row is one run of the flow; the record beside it says what the run
decided. Timing is at the slow corner unless stated; before the tree, clocks
are ideal and parasitics come from placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC markers
     - cell area (mm2), utilization
     - record
   * - synthesis, TAPS 8
     - 1cc9f86
     - synthesis
     - +0.07 (estimate)
     - (not given)
     - (not given)
     - (none)
     - (none)
     - 24,425 cells
     - synthesis-first.rst
   * - placement 1
     - 80c0006
     - place
     - -1.77
     - -26.35
     - -0.64 (ideal clocks)
     - (not routed)
     - (not routed)
     - 0.587, 52.1%
     - placement-first.rst
   * - placement 2
     - 80c0006 and the SCD exception
     - place
     - -0.50
     - -2.07
     - -0.64 (ideal clocks)
     - (not routed)
     - (not routed)
     - 0.585, 52.9%
     - placement-first.rst
   * - placement 3
     - 6c020b5
     - place
     - +0.94
     - 0.00
     - -0.64 (ideal clocks)
     - (not routed)
     - (not routed)
     - 0.585, 52.9%
     - placement-first.rst
   * - placement 4, TAPS 10
     - ad1e4c8
     - place
     - +0.87
     - 0.00
     - -0.67 (ideal clocks)
     - (not routed)
     - (not routed)
     - 0.611, 52.7%
     - synthesis-first.rst
   * - back end 1, eco stage
     - 58aab3e
     - finish, GDS
     - +0.437 (slow), +2.570 (fast)
     - 0.00
     - +0.174 (slow), +0.088 (fast)
     - 5,929 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.653, 53.6%
     - backend-first.rst, signoff-first.rst
   * - final sign-off
     - 58aab3e
     - GDS, whole sign-off
     - +0.587 (shift, slow)
     - 0.00
     - +0.085 (fast)
     - (as back end 1)
     - 0 (DRC and router)
     - 0.653, 53.6%
     - signoff-first.rst
   * - clean-checkout sign-off
     - 201b3fc
     - GDS, whole sign-off, own checks
     - +0.587 (shift, slow)
     - 0.00
     - +0.085 (fast)
     - (as back end 1)
     - 0 (DRC and router)
     - 0.653, 53.6%
     - signoff-clean.rst
   * - back end 2, second review's RTL
     - 24057cd
     - finish, GDS
     - +0.556 (slow), +2.437 (fast); sign-off timing +0.166 (recovery at the yc_clk divider)
     - 0.00
     - +0.209 (slow), +0.094 (fast); sign-off timing +0.087 (fast)
     - 9,499 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.706, 54.7%
     - signoff-second.rst
   * - clean-checkout run 1
     - 1f28980
     - GDS, whole sign-off (failed electrical, record)
     - +0.119 (sign-off)
     - 0.00
     - +0.087 (fast, sign-off)
     - 10,285 tracks on the adjusted capacity (global route)
     - 0 (DRC and router)
     - 0.705, 54.7%
     - signoff-second.rst
   * - clean-checkout run 2, signed off
     - a705263
     - GDS, whole sign-off, own checks
     - +0.698 (func, slow, sign-off)
     - 0.00
     - +0.090 (fast, sign-off)
     - 8,947 tracks on the adjusted capacity (global route)
     - 0 (DRC and router)
     - 0.708, 54.8%
     - signoff-second.rst
   * - read start after the mean, divider scan enable
     - 0d9e938 with the C3 and divider changes
     - finish, own checks, sign-off slack
     - +0.684 (func, slow, sign-off)
     - 0.00
     - +0.089 (fast, sign-off)
     - 11,104 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.709, 54.8%
     - c3-divider.rst
   * - CI time, clean checkouts before and after
     - 0d9e938, 331db03
     - place, make test (identical placed DEF and netlist)
     - +0.49 (ideal clocks)
     - 0.00
     - -0.65 (ideal clocks)
     - (not routed)
     - (not routed)
     - 0.660, 53.7%
     - ci-time.rst
   * - layout items: diodes, spares, route capacity
     - b247687
     - GDS, sign-off slack and electrical
     - +0.544 (flow, slow); +0.598 (sign-off)
     - 0.00
     - +0.090 (flow, fast); +0.087 (sign-off)
     - 498 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.710 and 0.006 of spares, 54.8%
     - layout-items.rst
   * - ECO of the divider's output tree, working build
     - 856d167
     - GDS, sign-off slack and electrical
     - +0.813 (flow, slow); +0.597 (sign-off, divider reset recovery)
     - 0.00
     - +0.114 (flow, fast); +0.113 (sign-off)
     - 502 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.741, 55.5%
     - closure.rst
   * - ECO of the divider's reset buffers, working build
     - ba9ebca
     - GDS, sign-off slack and electrical
     - +0.814 (flow, slow); +0.844 (sign-off)
     - 0.00
     - +0.114 (flow, fast); +0.113 (sign-off)
     - 502 tracks on the adjusted capacity (global route)
     - 0 (router)
     - 0.741, 55.5%
     - closure.rst
   * - record run, clean checkout
     - ba9ebca
     - GDS, whole sign-off (failed gatesim), extra rules, own checks, hand-off targets
     - +0.844 (func, slow, sign-off)
     - 0.00
     - +0.113 (fast, sign-off)
     - 502 tracks on the adjusted capacity (global route)
     - 0 (DRC with and without the extra rules, router)
     - 0.742, 55.4%
     - release.rst
   * - release run, clean checkout
     - 2773cba
     - GDS, whole sign-off and the release sign-off side by side, own checks
     - +0.844 (func, slow, sign-off)
     - 0.00
     - +0.113 (fast, sign-off)
     - 502 tracks on the adjusted capacity (global route)
     - 0 (DRC and router)
     - 0.742, 55.4%
     - release.rst
   * - release 1.1, 8-gate plan, working build
     - (scratch, before 23c5dd6)
     - layout change on release 1.0's finished database
     - +0.789 (flow, slow)
     - 0.00
     - +0.114 (flow, fast)
     - (incremental, 54 nets rerouted)
     - 0 (router); 4 capacitance violations on the restart registers
     - 0.742, 55.5%
     - eco1.rst
   * - release 1.1, working build
     - 23c5dd6
     - layout change, GDS, sign-off slack, electrical and frozen, own checks
     - +0.783 (flow, slow); +0.844 (sign-off)
     - 0.00
     - +0.114 (flow, fast); +0.113 (sign-off)
     - (incremental, 42 nets rerouted)
     - 0 (router); strict antenna 0
     - 0.742, 55.5%
     - eco1.rst
   * - both releases, clean checkout
     - 5ef9bb7
     - GDS of both, whole sign-off of both side by side, own checks of both, release sign-off of release 1.1, views
     - +0.844 (func, slow, sign-off, both)
     - 0.00
     - +0.113 (fast, sign-off, both)
     - (release 1.0's, unchanged)
     - 0 (DRC and router, both)
     - 0.742, 55.5%
     - eco1.rst
   * - release 1.1, extra DRC rules, working build
     - 09b47e3
     - GDS of both, extra DRC rules on release 1.1's GDS
     - (not run)
     - (not run)
     - (not run)
     - (release 1.0's, unchanged)
     - 0 (DRC with the extra rules)
     - 0.742, 55.5%
     - eco1.rst
   * - both releases, clean checkout of the release commit
     - 9674ac3
     - GDS of both, whole sign-off of both side by side with the record compared, own checks of both, release sign-off of release 1.1
     - +0.844 (func, slow, sign-off, both)
     - 0.00
     - +0.113 (fast, sign-off, both)
     - (release 1.0's, unchanged)
     - 0 (DRC and router, both)
     - 0.742, 55.5%
     - eco1.rst
   * - release 1.2, first gated layout, working build
     - (before 66d4425)
     - synthesis by units to finish, power check
     - +0.738 (flow, slow)
     - 0.00
     - +0.118 (flow, fast)
     - (final global route: over-track wires, as release 1.0)
     - 0 (router)
     - 0.719, 55.0%; 60.35 mW
     - lp.rst
   * - release 1.2, flow timed as sign-off, working build
     - 66d4425
     - finish, power check
     - +0.632 (flow, slow)
     - 0.00
     - +0.117 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.724, 55.1%; 61.63 mW
     - lp.rst
   * - release 1.2, no measure, working build
     - a022570
     - finish, power check
     - +0.758 (flow, slow)
     - 0.00
     - +0.132 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.717, 55.0%; 61.33 mW
     - lp.rst
   * - release 1.2, tree built for power, working build
     - a022570
     - finish, GDS, whole sign-off, own checks, strict antenna, extra DRC rules
     - +0.747 (flow, slow)
     - 0.00
     - +0.137 (flow, fast)
     - (as above)
     - 0 (router); strict antenna 0
     - 0.729, 55.2%; 59.92 mW
     - lp.rst
   * - release 1.2, gates from two bits, working build
     - a022570
     - finish, power check
     - -0.120 (flow, slow)
     - -0.355
     - +0.134 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.721, 55.0%; 60.91 mW
     - lp.rst
   * - release 1.2, cells made smaller after the tree, working build
     - a022570
     - finish, power check
     - +0.757 (flow, slow)
     - 0.00
     - +0.132 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.723, 55.1%; 61.48 mW
     - lp.rst
   * - release 1.2, tree and gates from two bits, working build
     - a022570
     - finish, power check
     - +0.601 (flow, slow)
     - 0.00
     - +0.134 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.731, 55.3%; 60.45 mW
     - lp.rst
   * - release 1.2, all three measures, working build
     - a022570
     - finish, power check
     - +0.587 (flow, slow)
     - 0.00
     - +0.133 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.730, 55.3%; 60.44 mW
     - lp.rst
   * - release 1.2, all three with an ECO setup margin of 0.5 ns, working build
     - (before a022570)
     - finish, power check
     - -0.282 (flow, slow)
     - -0.714
     - +0.140 (flow, fast)
     - (as above)
     - 0 (router)
     - 0.724, 55.1%; 60.88 mW
     - lp.rst
   * - release 1.2, tree layout, whole sign-off, working build
     - a022570
     - whole sign-off, own checks, strict antenna, extra DRC rules
     - +0.747 (flow, slow); +0.432 (sign-off)
     - 0.00
     - +0.137 (flow, fast); +0.0986 (sign-off, under the goal)
     - (as above)
     - 0 (router); sign-off electrical: 1 pin over the slew limit; strict antenna 0; extra rules clean
     - 0.729, 55.2%; 59.92 mW
     - lp.rst
   * - release 1.2, slew repaired on routed wires, working build
     - 8db5069
     - finish, sign-off electrical, slack, clocks, power
     - +0.723 (flow, slow); +0.600 (sign-off)
     - 0.00
     - +0.137 (flow, fast); +0.0996 (sign-off, under the goal)
     - (as above)
     - 0 (router); electrical clean
     - (not recorded)
     - lp.rst
   * - release 1.2, hold to 0.15 ns, working build
     - 559003a
     - finish, sign-off electrical, slack, power
     - +0.732 (flow, slow); +0.613 (sign-off)
     - 0.00
     - +0.167 (flow, fast); +0.148 (sign-off)
     - (as above)
     - 0 (router); electrical: 1 pin over the slew limit
     - 0.745, 55.6%; 60.01 mW
     - lp.rst
   * - release 1.2, detoured nets routed again, working build
     - e917b11
     - finish, GDS, sign-off electrical, slack, power
     - +0.710 (flow, slow); +0.576 (sign-off)
     - 0.00
     - +0.165 (flow, fast); +0.132 (sign-off)
     - (as above)
     - 0 (router); electrical clean
     - 0.745, 55.6%; 60.02 mW
     - lp.rst
   * - all three releases, clean checkout
     - e917b11
     - GDS of the three, whole sign-off of the three side by side with the record written, own checks of the three, release sign-off of release 1.2, views
     - +0.844 (1.0, 1.1), +0.576 (1.2) (func, slow, sign-off)
     - 0.00
     - +0.113 (1.0, 1.1), +0.132 (1.2) (fast, sign-off)
     - (release 1.2 as the working build of e917b11)
     - 0 (DRC and router, all three)
     - 0.742, 55.5% (1.0, 1.1); 0.745, 55.6%, 60.02 mW (1.2)
     - lp.rst
   * - release 2.0, stand-in line memories, working build
     - (437a4cc with a stand-in wrapper that was never committed)
     - finish, whole sign-off
     - +0.828 (flow), +0.967 (sign-off)
     - 0.00
     - +0.165 (flow), +0.150 (sign-off)
     - 11 gcell edges
     - (not recorded)
     - (not recorded)
     - sp.rst
   * - release 2.0, layout 1, 140 um pin channels, working build
     - (before c9efdb5)
     - finish
     - +0.795 (func), -14.725 (shift: bist_done, bist_fail)
     - 0.00 (func), shift not recorded
     - +0.167 (fast)
     - 41 tracks on 41 edges
     - 0 (router)
     - (not recorded); hold cells 7.0%
     - sp.rst
   * - release 2.0, layout 2, vias at the technology's resistance, working build
     - c9efdb5
     - finish
     - +0.838 (func), -14.724 (shift)
     - 0.00 (func), shift not recorded
     - +0.152 (fast)
     - 41 tracks on 41 edges
     - 0 (router)
     - (not recorded); hold cells 5.5%
     - sp.rst
   * - release 2.0, layout 3, 150 um pin channels, result_clk
     - 25f2f1c
     - finish
     - +0.898 (func), +0.688 (shift)
     - 0.00
     - +0.142 (fast)
     - 10 tracks on 9 edges; 1 net over the detour bound at route
     - 0 (router)
     - (not recorded); hold cells 5.5%
     - sp.rst
   * - release 2.0, GDS before the dense fill, working build
     - (before a620af4)
     - GDS, density
     - (as layout 3)
     - (as layout 3)
     - (as layout 3)
     - (as layout 3)
     - density: GatPoly 14.3%, Metal2 33.6%, one Metal3 window 24.7%
     - (as layout 3)
     - sp.rst
   * - all four releases, clean checkout
     - adaba24
     - GDS of the four, whole sign-off of the four with the record written, own checks of the four, release sign-off of release 2.0
     - +0.898 (func, bist), +0.753 (shift), +1.452 (capture) (2.0, sign-off)
     - 0.00
     - +0.141 (fast), +0.383 (slow) (2.0, sign-off)
     - (not recorded)
     - 0 (DRC and router, all four)
     - 0.712, 55.2% (2.0 finished); 52.976 mW
     - sp.rst
   * - release 2.0, strict antenna and extra DRC rules, working build
     - adaba24
     - strict antenna deck, extra DRC rules
     - (as the clean checkout)
     - (as the clean checkout)
     - (as the clean checkout)
     - (as the clean checkout)
     - 0 antenna markers; 3 of 3 extra rule items passed
     - (as the clean checkout)
     - sp.rst
   * - release 2.1, layout 1, scan pins from the pin, working build
     - 2495e22 (release 2.0's netlist)
     - finish
     - +0.567 (func), -0.290 (shift), -0.762 (capture: ring_dout)
     - -0.290 (shift), -1.438 (capture)
     - +0.141 (fast)
     - (not recorded)
     - 0 (router)
     - 0.722, 55.7%; hold cells 6.0%
     - sp1.rst
   * - release 2.1, layout 2, status outputs at 6 ns, working build
     - (before a7f2009, release 2.0's netlist)
     - finish, sign-off timing checks
     - +0.749 (func), +0.662 (shift), +0.949 (capture)
     - 0.00
     - +0.142 (fast)
     - (not recorded)
     - sign-off ``sdc`` fails: scan budgets counted from the group muxes
     - (not recorded)
     - sp1.rst
   * - release 2.1, layout 3, release 2.1's RTL, windows 11.5 and 3.0 ns, working build
     - (before a7f2009)
     - finish
     - +0.786 (func), +0.213 (shift), +0.208 (capture)
     - 0.00
     - +0.140 (fast)
     - (not recorded)
     - 0 (router)
     - 0.728, 56.0%; hold cells 6.7%
     - sp1.rst
   * - release 2.1, layout 4, generator at double drive, working build
     - (before a7f2009)
     - finish, sign-off ``sdc``
     - +0.756 (func), +0.309 (shift), +0.305 (capture)
     - 0.00
     - +0.140 (fast)
     - (not recorded)
     - sign-off ``sdc`` 41 of 41 with the 2.6 ns window
     - 0.726, 55.9%; hold cells 6.4%
     - sp1.rst
   * - release 2.1, layout 5, output hold window 2.6 ns, working build
     - a7f2009
     - finish
     - +0.675 (func), +0.594 (shift), +0.591 (capture)
     - 0.00
     - +0.141 (fast)
     - 5 tracks on 4 gcell edges; no net over the detour bound
     - 0 (router)
     - 0.727, 55.9%; hold cells 6.6%
     - sp1.rst
   * - releases 1.0 to 2.0, clean checkout, stopped in the sign-off of 1.1 and 1.2
     - 795bdb0
     - GDS of the four, whole sign-off of 1.0 and 2.0 with the record written, own checks of 1.0 and 2.0
     - +0.898 (func, bist), +0.753 (shift), +1.452 (capture) (2.0, sign-off)
     - 0.00
     - +0.141 (fast), +0.383 (slow) (2.0, sign-off)
     - (not recorded)
     - 0 (DRC and router, 1.0 and 2.0)
     - 52.976 mW (2.0); every finished DEF equal to its release build
     - sp1.rst
   * - release 2.1, clean checkout
     - 1026509
     - GDS of 1.0, 1.1 and 2.1, whole sign-off of 2.1 with the record written, own checks of 2.1
     - +0.782 (func, bist), +0.621 (shift), +0.618 (capture) (sign-off)
     - 0.00
     - +0.141 (fast), +0.380 (slow) (sign-off)
     - 5 tracks on 4 gcell edges
     - 0 (DRC and router); sign-off ``parasitics`` fails on one spare tie net
     - 0.727, 55.9%; 52.581 mW
     - sp1.rst
   * - release 2.1, strict antenna and extra DRC rules, working build
     - a7f2009 (DEF equal to 1026509's)
     - strict antenna deck, extra DRC rules
     - (as the clean checkout)
     - (as the clean checkout)
     - (as the clean checkout)
     - (as the clean checkout)
     - 0 antenna markers; 3 of 3 extra rule items passed
     - (as the clean checkout)
     - sp1.rst
   * - release 2.1, layout 5 rebuilt from its two patches, working build
     - 0c24ca4
     - finish
     - (as layout 5)
     - 0.00
     - (as layout 5)
     - (as layout 5)
     - (not run)
     - DEF 1d038028 and netlist 9eecb484, equal to the clean checkout of 1026509
     - sp1.rst
   * - release 2.1, layout 6, the repairs, working build
     - 9172116 (RTL and DEF as ef494a2)
     - finish, whole sign-off, shift duty
     - +0.912 (func), +0.898 (shift), +0.902 (capture); sign-off +0.908
     - 0.00
     - +0.133 (fast); sign-off +0.132
     - 4 tracks on 3 gcell edges
     - 0 (DRC and router); sign-off fails ``record`` only
     - 0.727, 55.9%; hold cells 6.6%; 53.448 mW
     - sp1.rst
   * - release 2.1, layout 8, separator stage 3 and outputs on group 2's clock, working build
     - (patch not committed; RTL of 7193b17's parent with that change)
     - finish, sign-off ``power``
     - +0.606 (func), +0.598 (shift), +0.595 (capture)
     - 0.00
     - +0.141 (fast)
     - not recorded
     - (not run)
     - 0.740; 54.920 mW, withdrawn
     - sp1.rst
   * - release 2.1, layout 9, separator stages 1 and 2 on group 2's clock, working build
     - 7193b17
     - finish, sign-off ``power``, strict antenna deck, extra DRC rules
     - +0.710 (func), +0.611 (shift), +0.613 (capture)
     - 0.00
     - +0.142 (fast)
     - 7 tracks on 7 gcell edges
     - 0 antenna markers; 3 of 3 extra rule items passed
     - 0.732, 56.1%; 52.658 mW
     - sp1.rst
   * - release 2.1, layout 9, clean checkout
     - 7193b17
     - GDS of 1.0, 1.1 and 2.1, whole sign-off of 2.1 with the record written, own checks of 2.1
     - +0.811 (func, bist), +0.636 (shift), +0.639 (capture) (sign-off)
     - 0.00
     - +0.141 (fast), +0.393 (slow) (sign-off)
     - 7 tracks on 7 gcell edges
     - 0 (DRC and router); sign-off fails ``record`` only, on its stale pending row; own ``detour-report`` fails (3 nets)
     - 0.732, 55.9%; 52.658 mW
     - sp1.rst
   * - release 1.2, rebuilt on this machine for comparison, working build
     - 9a130e7 (release 1.2's sources)
     - finish, GDS, detour count
     - +0.710 (func), +0.884 (shift), +0.686 (capture)
     - 0.00
     - +0.165 (fast)
     - 2,843 tracks on 2,125 gcell edges (route stage)
     - 0 (router); DEF edee2b96, equal to the release's; detour count 180 nets
     - 0.745, 55.6%; hold cells 6.1%
     - lp1.rst
   * - release 1.3, layout 1, ``result_clk`` on group 3's clock, working build
     - (patch not committed; 9a130e7's patch with ``clk_g3``)
     - finish, GDS, own checks
     - +0.216 (func), +0.701 (shift), +0.700 (capture)
     - 0.00
     - +0.126 (fast)
     - 2,241 tracks on 1,608 gcell edges (route stage)
     - 0 (router)
     - 0.767, 56.1%; hold cells 6.5%; withdrawn
     - lp1.rst
   * - release 1.3, layout 2, ``result_clk`` on group 2's clock, working build
     - 9a130e7
     - finish, GDS, whole sign-off, own checks
     - +0.707 (func), +0.742 (shift), +0.741 (capture); sign-off +0.596
     - 0.00
     - +0.151 (fast); sign-off +0.141
     - 1,564 tracks on 1,097 gcell edges (route stage)
     - 0 (DRC and router); sign-off fails ``clocks`` (yc_clk divider 0.655 ns ahead in capture) and ``record``; own ``detour-report`` fails (137 nets)
     - 0.759, 55.9%; hold cells 6.2%; 60.63 mW
     - lp1.rst
   * - release 1.3, layout 2 with the yc_clk divider's clock delayed (stage divider), working build
     - 3ebb51a
     - divider, GDS, sign-off ``clocks`` and ``slack``, own checks, strict antenna deck, extra DRC rules
     - +0.688 (func), +0.727 (shift), +0.726 (capture); sign-off +0.581
     - 0.00
     - +0.151 (fast); sign-off +0.138
     - (metal change of 3 nets)
     - 0 (router); sign-off ``clocks`` passes (0.558 ns); strict antenna 0 markers; extra rules 3 of 3
     - 0.759, 55.9%
     - lp1.rst
   * - release 1.3, stage divider, clean checkout
     - 3ebb51a
     - GDS of 1.0 and 1.3, own checks of 1.3, whole sign-off of 1.3 with the record written
     - +0.582 (func, bist), +0.581 (shift), +0.581 (capture) (sign-off)
     - 0.00
     - +0.138 (fast), +0.371 (slow) (sign-off)
     - (as the working build)
     - 0 (DRC and router); ``SIGNOFF PASS``; own ``detour-report`` fails (137 nets)
     - 0.759, 55.8%; hold cells 6.18%; 60.629 mW
     - lp1.rst
