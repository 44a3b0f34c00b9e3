Read start after the mean and the divider's scan enable
=======================================================

Two changes were laid out together on top of commit 0d9e938: the line
writer counts towards the read start only lines stored after the burst
loop's mean was set (*Hollow-TBC design review*, C3), and the yc_clk
divider's falling-edge flip-flop takes its scan enable from the scan clock
generator's mode instead of scan_en. The layout was built from synthesis to
the finished stage, and the own checks and the sign-off's ``slack`` group
were run on it. The GDS, DRC, LVS, IR drop and the rest of the sign-off were
not run.

Divider in capture
------------------

The mode-change simulation now checks the loaded bit of every scan
flip-flop and fails on any unknown captured or unloaded bit. On the final
netlist of a705263 it failed on the divider, whose last load shift falls in
the drain after scan_en has fallen, so it captured its own inverse instead:

::

    FAIL chain 12 position 158: 0 before the capture edge, loaded 1
    MODES FAIL

With the macros left unwritten, 544 SRAM read registers also captured
unknowns (545 checks failed). The swap now adds ``scan_fall_enable_gate``
(``test_mode & ~capture_mode``) on the divider's scan enable, and the bench
starts with the macros written, as the BIST run before scan test leaves them.
On the new layout both stops pass, and the copies without the mode register
and with unwritten macros fail as they must:

::

    capture changed 1755 flip-flops, 0 captured an unknown
    MODES PASS

Read start
----------

The output chain unit bench's new case ``mean625`` failed on the old line
writer with 24,648 errors, channels 1 to 3 starting to read one line start
early, and passes on the new one. The reset bench then failed on the
RTL with no Y/C pair, because its configuration access came while the ring
domain was still in reset and lost bit 0, so the 625 case ran as 525 and
never set a mean. The access now waits three ring_clk edges.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - a705263 (clean checkout)
     - this layout
   * - setup slack, sign-off, slow corner
     - +0.698 ns (func)
     - +0.684 ns (func and bist), +0.902 ns (shift), +1.015 ns (capture)
   * - hold slack, sign-off, fast corner
     - +0.090 ns
     - +0.089 ns
   * - cells in the finished layout, cell area
     - 38,716, 0.708 mm2
     - 38,589, 0.709 mm2
   * - utilization finished
     - 54.8%
     - 54.8%
   * - global route overflow
     - 8,947 tracks
     - 11,104 tracks
   * - scan chains
     - 376 to 405 (7.7%), largest group 26.0%
     - 376 to 406 (8.0%), largest group 26.1%, 3 lockup latches
   * - group clock spacing, three corners
     - 4.39 to 5.54 ns
     - 4.44 to 5.56 ns
   * - hold buffers
     - 3.45%
     - 3.57%

The worst setup path is a macro read into its own BIST read register, with
no logic between:

::

    u_sram.u_macro/A_DOUT[1] to u_sram.bist_a_data[1]$_DFF_P_/D  0.6835 ns (func, slow)

The macro's clock pin sits at the end of a weaker branch of the group 2
tree and receives the edge 0.45 ns after the register, so the slack comes
from the tree, not from the changed logic. It is 15 ps below the figure of
a705263 and below the +0.70 ns that the merge asks for, and the hold slack is
0.8 ps below +0.090 ns. Neither was recovered in this run.
