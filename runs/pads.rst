Pads timed with one library a corner
====================================

The sign-off configurations give the pad macro ``sg13g2_io`` the kit's pad
library of each corner's supply, and nothing else times the pads:

.. list-table::
   :header-rows: 1

   * - corner
     - libraries of one timing run
   * - slow_1p08V_125C
     - the flow platform's ``sg13g2_stdcell_slow_1p08V_125C``, the kit's
       ``sg13g2_io_slow_1p08V_3p0V_125C``, the bond pad model, the kit's SRAM
       at ``slow_1p08V_125C``
   * - typ_1p20V_25C
     - the same at ``typ_1p20V_25C``, with ``sg13g2_io_typ_1p2V_3p3V_25C``
   * - fast_1p32V_m40C
     - the same at ``fast_1p32V_m40C``, with ``sg13g2_io_fast_1p32V_3p6V_m40C``
       and the SRAM at ``fast_1p32V_m55C``

The list is the one that the sign-off's timing scripts of every mode and
corner read in the runs below (``build/signoff/NAME/timing/MODE/CORNER/sta.tcl``).
Each pad cell is defined once in a corner. The own scan_en timing and the
SDF of the timed runs read the same libraries. The layout flow of levels lp
and sp reads the platform's pad library for a 1.35 V (slow) and 1.65 V (fast)
core after the kit's, as it did when releases 1.2, 2.0, 2.1 and 1.3 were
laid out (``flow/kit.tcl``), so that their layouts rebuild unchanged.

Build
-----

The working build of commit 9b6c56a, on a machine with an empty build
folder, rebuilt every release from committed files with ``make synth
eco1-source sp-source sp1-source lp1-source``, ``make gds eco1-gds
eco1-synth``, ``make lp-gds``, ``make sp-gds``, ``make sp1-gds`` and ``make
lp1-divider`` (4 threads a layout, 8 at level sp). The finished DEF and
netlist of releases 1.0, 1.1, 1.2, 2.1 and 1.3 equal those that their run
records give; release 2.0's record gives no hash, so this run's are listed
for later runs to compare with. A comment of the ECO stage changed at
5525044, and the eco stage of every level, run again, wrote the same
database, so no finished layout changed:

.. list-table::
   :header-rows: 1

   * - release
     - finished DEF (sha256)
     - netlist (sha256)
   * - 1.0
     - f33f6bd2
     - df26b0f9
   * - 1.1
     - b4c1c860
     - fb44a0e6
   * - 1.2
     - edee2b96
     - 3a588916
   * - 2.0
     - 2fb0d968
     - 98b961eb
   * - 2.1
     - 08c07ba0
     - a3d68d6d
   * - 1.3 (stage divider)
     - 79cf4a64
     - 20bb7fc3

Sign-off
--------

``signoff run --only timing`` of each level first (6 to 7 minutes each at
``-j 4``) gave the timing below, and then ``make signoff-released
RECORD=--record`` (120 minutes, releases 1.0, 1.1, 1.2 and 2.0 with their own
checks), ``make signoff-sp1 RECORD=--record`` and ``make signoff-lp1
RECORD=--record`` (64 minutes) ran the whole sign-off of every level on the
same build, with the rows of ``signoff/pending`` that the timing runs called
for. Each run wrote its 17 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at the slow corner (ns): func and bist, shift, capture
     - hold (ns): fast, slow
     - power (mW), pads
     - static drop, func
   * - tbc_chip (1.0)
     - ``SIGNOFF PASS``, 29 passed
     - +0.844, +0.690, +0.690
     - +0.113, +0.315
     - 69.744, 22.947
     - 0.223%
   * - tbc_chip-eco1 (1.1)
     - ``SIGNOFF PASS``, 30 passed
     - +0.844, +0.689, +0.689
     - +0.113, +0.315
     - 69.753, 22.947
     - 0.223%
   * - tbc_chip-lp (1.2)
     - ``SIGNOFF OPEN``, 28 passed; open: goals
     - +0.576, +0.351, +0.351
     - +0.132, +0.453
     - 59.961, 22.953
     - 0.171%
   * - tbc_chip-sp (2.0)
     - ``SIGNOFF PASS``, 29 passed
     - +0.898, +0.989, +0.989
     - +0.141, +0.383
     - 52.921, 22.952
     - 0.127%
   * - tbc_chip-sp1 (2.1)
     - ``SIGNOFF OPEN``, 27 passed; open: slack, goals
     - +0.808, -0.029, +0.176
     - +0.141, +0.393
     - 52.599, 22.958
     - 0.130%
   * - tbc_chip-lp1 (1.3)
     - ``SIGNOFF OPEN``, 28 passed; open: goals
     - +0.582, +0.152, +0.152
     - +0.138, +0.371
     - 60.571, 22.952
     - 0.169%

Every other figure of the record (cells, areas, wire length, throughput,
latency, endpoints, exceptions) is unchanged. The worst setup path of the
test modes is an output pad at the slow corner in every level:

* Release 2.1, shift: 3 of 27 output endpoints miss the 8 ns budget, by
  0.042 ns in all; yc_valid by 0.029 ns (its 16 mA pad 4.10 ns into 7 pF,
  behind four hold delay cells and a buffer of 2.49 ns that keep the output
  window's hold), yc_c[8] by 0.009 ns and yc_c[6] by 0.004 ns. Capture:
  yc_valid +0.176 ns.
* Release 1.2, shift and capture: ring_dout +0.351 ns, its 4 mA pad 7.02 ns
  into 7 pF.
* Release 1.3, shift and capture: bist_fail +0.152 ns, its 4 mA pad 6.97 ns
  into 7 pF.
* Releases 1.0 and 1.1, shift and capture: yc_y[5] +0.690 ns and +0.689 ns.

Release 2.1's status outputs are not among the paths that its sign-off
reports. A timing query read the same slow-corner libraries, release 2.1's
finished database (``build/sp1/finish/tbc_chip.odb``, the DEF 08c07ba0), the
sign-off's effective shift SDC and slow-corner SPEF of this run
(``build/signoff/tbc_chip-sp1/timing/shift/slow_1p08V_125C/effective.sdc``,
``build/signoff/tbc_chip-sp1/parasitics/slow_1p08V_125C.spef``), took
on-chip variation and reported the setup path to each port::

    set_cmd_units -time ns -capacitance fF -resistance kohm
    read_sdc $sdc
    read_spef $spef
    set_operating_conditions -analysis_type on_chip_variation
    report_checks -path_delay max -to [get_ports $port] -fields {slew cap}

Its 4 mA pads take 7.27 ns (ring_dout), 7.11 ns (bist_done) and 7.05 ns
(bist_fail) into 7 pF at the slow corner, with slacks of +0.955, +0.723 and
+1.245 ns against the 6 ns budget from the test_clk pin; the sign-off's own
slacks of these ports are +0.934, +0.721 and +1.243 ns, and the query's
yc_valid slack is -0.028 ns against the sign-off's -0.029 ns (60 nets of the
database have no parasitics in the SPEF). The same query on the sign-off's
own database, run with the open timer, since the router does not read that
file's schema, gave the sign-off's four slacks and the same pad delays to
0.01 ns.

Releases 1.2, 1.3 and 2.1 fall under the goal of +0.42 ns, and release 2.1
misses the slack check in its shift mode. These stand in ``signoff/pending``
with their figures; meeting them needs a change of each finished layout and
a whole sign-off of it, which was not made. The release-mode run
(``--release``) was not run on any level, since three have open items.

Own checks
----------

Every own check of the six releases passed but the detour counts of releases
2.1 and 1.3 (``detour_sp1``, ``detour_lp1``, unchanged). The checks that read
the pads' timing gave:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - release 2.0
     - release 2.1
     - release 1.3
   * - scan_en to the last scan enable, slow
     - 13.56 ns
     - 9.90 ns
     - 10.60 ns
     - 7.75 ns
   * - latest scan output change, slow, 15 ns strobe
     - 12.66 ns (chain 0)
     - 12.43 ns (chain 1)
     - 11.22 ns (chain 4)
     - 12.89 ns (chain 8)
   * - timed BIST, slow and fast
     - 6,158 cycles, no fail
     - 6,159 and 6,158 cycles, no fail
     - 6,158 cycles, no fail
     - 6,158 cycles, no fail

Release 2.1's runs at the pins with the tester's timing (``timed-pins``) give
the latest scan output change 11.22 ns after the pin's edge at the slow
corner (chain 4) and 4.64 ns at the fast corner, and input hold margins of
+1.98 ns (slow) and +0.87 ns (fast) with inputs 0.01 ns after the edge; a
strobe at 10.72 ns reads 2,907 bits wrong, as it must. ``make timed-pins``
on release 2.0's layout gives 12.43 ns, after the 12 ns strobe, and hold
margins of -0.60 ns and -0.23 ns; release 2.0 keeps its 15 ns strobe and
8 ns input timing (*Hollow-TBC interface*, Scan test). ``make scan-en-timing``
on releases 1.0 and 1.1 gives the scan clock generator's registers 12.15 ns
at the slow corner, 2.56 ns outside their 10 ns window, as both releases
already list.
