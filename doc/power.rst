Hollow-TBC power
================

Release 1.2 is the function of release 1.1 laid out again for power, on the
same die, pads, macros, power grid, clock structure and scan architecture
(*Hollow-TBC specification*, Release 1.2). Its functional power at the workload
(four channels of full-scale noise video, func mode, typical corner) must be at
most 62.8 mW, 10% below release 1.1, with setup slack of at least +0.42 ns and
hold slack of at least +0.10 ns at sign-off. Nearly all of the saving comes
from clock gates on the enables of the registers.

Where the power goes
--------------------

The sign-off's power check of release 1.1 gives 69.75 mW. Its classes are
reproduced by ``scripts/power_breakdown.py`` from the check's per-instance
figures: the clock class is the tree's buffers and inverters, the clock gates
and muxes and the feeds, with the switching of the clock nets that they drive,
and the sequential class is every register with the internal power of its
clock pin.

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1 (mW)
   * - pads
     - 22.95
   * - flip-flops
     - 28.02
   * - clock tree
     - 12.00
   * - combinational
     - 5.51
   * - SRAM macros
     - 1.28
   * - total
     - 69.75

The pads' figures come from the kit's pad library of the typical corner's
supply (runs record *Pads timed with one library a corner*). The pads are
fixed by the board's loads. Of the rest, the flip-flops and the
tree that clocks them take 40 mW, and most of that is drawn whether or not a
register loads. A workload run of the patched RTL shows that 3,906 of the 6,419
registers change in fewer than 1% of their clock cycles, and 2,063 never do.
A flip-flop that never changes still draws 5.1 uW in the sign-off's figures,
which book the internal energy of its clock pin at every edge.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - changing in under 1% of cycles
     - power (mW)
   * - line memories
     - 1,513
     - 1,467
     - 11.76
   * - resampler
     - 946
     - 216
     - 7.32
   * - burst loop
     - 765
     - 702
     - 5.28
   * - sync separator
     - 571
     - 311
     - 4.65
   * - comb
     - 857
     - 9
     - 3.86
   * - line writer
     - 483
     - 340
     - 3.12
   * - read timing
     - 322
     - 286
     - 1.88
   * - line timing
     - 262
     - 262
     - 1.62
   * - capture
     - 251
     - 21
     - 1.35

Clock gates
-----------

Synthesis puts a clock gate (sg13g2_slgcp_1) on each set of registers that
share an enable. The gate's latch holds the enable while the clock is low, and
its test enable opens it regardless of the enable.

Synthesis takes no enable as a gate when it builds the whole chip, while each
unit built as a top of its own takes gates on most of its enables. The units
are therefore synthesized apart, with their ports budgeted at 2.0 ns on each
side (``constraints/release-1.2/unit.sdc``), and the top with the units as
black boxes. ``scripts/lp_netlist.py`` joins the netlists into one flat
netlist whose cells and registers carry the same names as in a flat synthesis,
and joins the test enable of every gate to the core side of the scan_en pad.

.. list-table::
   :header-rows: 1

   * - rule
     - how it is met
   * - every gate lies inside one group clock's tree
     - a gate stands on the clock pin net of a unit, which is one group clock
       (clk_g0 to clk_g3, adc_clk_g0 or ring_clk_g3); the scan swap traces each
       register through its gate to the group mux
   * - shift clocks every flip-flop
     - the test enable of every gate is scan_en, so every gate is open while
       scan_en is high; no falling-edge register is gated, so none needs the
       later scan enable of the drain
   * - capture
     - scan_en is low and each gate follows its functional enable, as the gates
       of the resampler and comb do in release 1.0; a register behind a shut
       gate keeps its loaded value
   * - BIST
     - the BIST runs on clk in func mode, and its gated registers load when
       their enables say so
   * - test-mode exit
     - the gated registers with a reset are reset asynchronously by the chip
       reset, and their enables are known from it on; 91 gates take
       ``bist_en``, which is known three clk edges into the reset, and every
       sequence holds rst_n low for at least three clk cycles; 648 gated
       registers have no reset (the comb's history and the capture FIFO's
       entries), as in release 1.1
   * - hold on the enables
     - the gate's clock pin sits above its registers in the tree, so its enable
       has more hold than a data pin of those registers; the flow repairs the
       gating checks with the other checks in every mode at both corners
   * - balance of the tree
     - the tree builder balances the branches behind the gates against the
       other registers of the group clock under the same skew bound

The final netlist has 462 gates on 2,427 registers, beside the RTL's 8 gates
on 880 (runs record *Release 1.2 power recovery*, Clock gates). Registers
stay ungated where synthesis found no enable (the line memories' read, BIST
and request registers, the comb's registers behind its own gates), in the
scan clock generator, which runs on test_clk, and in sets of fewer than four
bits. In the sign-off's figures a gate draws 2.2 uW and saves 3.4 uW for
each register behind it, so a gate of two bits would pay, but the 9 gates
that sets of two and three bits would add save some 0.04 mW, far less than
two layouts of one netlist differ by, and the minimum stays at four bits.

Clock tree
----------

The tree builder aims at about 0.09 ns of slew at the registers' clock pins
at the slow corner. The sign-off allows 150 ps at the typical corner, which
is faster, so the tree of release 1.2 is built to 0.15 ns at the slow corner.
It takes 1,258 buffers for clk instead of 1,581 and draws 1.5 mW less. The
group muxes, feeds, skew bound and the yc_clk divider's feed are those of
release 1.0 (*Hollow-TBC clock structure*).

Result
------

.. list-table:: Functional power at the workload (mW)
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
     - 22.95
     - 22.95
   * - total
     - 69.75
     - 59.96

The ECO stage of release 1.2 routes again every net that the detailed route
took far round the congested spine, and repairs hold to 0.15 ns, for the
sign-off's slew limit and hold goal (runs record *Release 1.2 power
recovery*, Slew and hold after routing). What remains beyond the pads is set
by the RTL. The line memories' 1,513
registers draw 7.3 mW, and 1,092 of them never change in the workload (the
BIST stage's and the SRAM wrappers' BIST registers) but have no enable to
gate. An enable on those registers would take most of that, and is an RTL
change for a later release.
