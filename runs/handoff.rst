Hand-off views and analyses for release 1.0
===========================================

The hand-off targets first ran on a build of commit 0d9e938, whose layout is
that of a705263, and the timing models were corrected on it. The results
below are those of a clean checkout of commit ba9ebca, whose layout
``make signoff`` judged, with ``make views`` and ``make ir-report`` run on it
afterwards.

Timing models
-------------

On the build of 0d9e938 the earlier view script read the functional
constraints without propagating the clocks, and gave every corner the
nominal parasitics. Its models
therefore left out the clock trees: from clk to yc_y[0] the slow model gave
4.88 ns at no load, where the trees make it 6.94 ns. Board timing with those
models would have been about 2 ns too optimistic on the Y/C bus. The models
now propagate the clocks and read the parasitics of the corner's RC corner
(slow with maximum, fast with minimum).

.. list-table::
   :header-rows: 1

   * - slow model, clk to yc_y[0] rising, no load
     - before
     - after
   * - clock trees
     - ideal
     - propagated
   * - parasitics
     - nominal
     - maximum (capacitance times 1.12)
   * - delay
     - 4.88 ns
     - 6.94 ns

The maximum and minimum SPEF files scale the capacitance through
``*C_UNIT``, as the sign-off's own files do. The router's reader honours
it: one net read 0.14 pF of wire from the nominal file and 0.16 pF from the
maximum one.

Other results
-------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``padmap``
     - 72 pads, the same order as the interface manual on all four edges.
       The manual with two west pads swapped fails at position 12.
   * - ``scan-description``
     - 16 chains traced from pad to pad, 6,371 flip-flops and 3 lockup latches
       in the stitch's order, 1,128 buffers, inverters and delay cells on the
       scan paths and no inversion. The netlist with chain 9 cut fails with
       a fork at the adc_a_data[9] pad.
   * - ``ir-report``
     - functional 0.279% (VDD) and 0.212% (VSS), shift 0.389% and 0.253% at
       the fast corner, at 1.25 times power against 2%. The functional file
       with one pin 40 mV low fails.
   * - ``views``
     - GDS, LEF, three timing models, two netlists, three SPEF files, four
       SDC files, pad map and scan description

The sign-off's ``power`` and ``ir`` checks took 3 and 7 minutes on 4 cores.

Not checked
-----------

The timing models were not read back into a session of their own to compare
all their port paths with the flat timing of the die. On the build of
0d9e938 one arc was compared by hand: the slow model gave 8.44 ns (late) and
8.32 ns (early) from clk to yc_y[0] at 7 pF without derates, and with the
constraints' 5% these are 8.87 and 7.91 ns, where the flat timing of the die
gave 8.86 and 7.91 ns. This comparison was not repeated on ba9ebca. The
layout now carries the spare cells, but the ECO procedure of the integration
notes has not been tried on it.
