Hollow-TBC interface
====================

This manual gives what is seen at the pads and in the register ring of
``tbc_chip``. The function behind it is in the specification (*Hollow-TBC
specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - direction
     - clock
     - function
   * - west
     - ``adc_clk``
     - in
     - (clock)
     - forwarded ADC clock, 54 MHz
   * - west
     - ``adc_sel``
     - in
     - adc_clk
     - high on the words of channels 0 and 2
   * - west
     - ``adc_a_data[9:0]``
     - in
     - adc_clk
     - bus A, channels 0 and 1; scan inputs 0 to 9 in test mode
   * - west
     - ``adc_b_data[9:0]``
     - in
     - adc_clk
     - bus B, channels 2 and 3; bits 5:0 are scan inputs 10 to 15 in test mode
   * - east
     - ``yc_clk``
     - out
     - (clock)
     - forwarded output clock, clk / 2
   * - east
     - ``yc_valid``
     - out
     - yc_clk
     - the slot carries a Y/C pair
   * - east
     - ``yc_chan[1:0]``
     - out
     - yc_clk
     - channel of the pair or header
   * - east
     - ``yc_y[9:0]``
     - out
     - yc_clk
     - luma, or the header mark and V-switch; scan outputs 0 to 9 in test mode
   * - east
     - ``yc_c[9:0]``
     - out
     - yc_clk
     - chroma, offset binary (512 is zero), or the header phase; bits 5:0 are
       scan outputs 10 to 15
   * - north
     - ``clk``
     - in
     - (clock)
     - core clock, 118 MHz
   * - north
     - ``rst_n``
     - in
     - async
     - chip reset, active low
   * - north
     - ``ref_hsync``
     - in
     - async
     - reference line sync, a line starts at its rising edge
   * - north
     - ``ref_vsync``
     - in
     - async
     - reference field sync, a field starts at its rising edge
   * - north
     - ``ring_clk``
     - in
     - (clock)
     - register ring clock, 10 MHz
   * - north
     - ``ring_din``
     - in
     - ring_clk
     - ring serial input
   * - north
     - ``ring_load``
     - in
     - ring_clk
     - update and capture strobe
   * - north
     - ``ring_dout``
     - out
     - ring_clk
     - ring serial output
   * - south
     - ``test_clk``
     - in
     - (clock)
     - scan test clock, 100 MHz at 50% duty (Scan test)
   * - south
     - ``test_mode``
     - in
     - static
     - scan test mode, low outside scan test
   * - south
     - ``scan_en``
     - in
     - static
     - scan shift enable, low outside scan test
   * - south
     - ``bist_mode``
     - in
     - static
     - run memory BIST after reset
   * - south
     - ``bist_done``
     - out
     - clk
     - BIST finished
   * - south
     - ``bist_fail``
     - out
     - clk
     - BIST found a fault

Pad map
-------

Every signal port has one pad cell of the kit's I/O library: ``sg13g2_IOPadIn``
for inputs, ``sg13g2_IOPadOut16mA`` for the Y/C bus and yc_clk, and
``sg13g2_IOPadOut4mA`` for ring_dout, bist_done and bist_fail. The supply pads
are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss`` (core) and ``sg13g2_IOPadIOVdd``
and ``sg13g2_IOPadIOVss`` (pad ring). Each clock pad stands at the centre of its
bus, and clk, adc_clk, yc_clk and test_clk stand between the core supply pads
of their edge. Positions count from the south end of the west and
east edges and from the west end of the north and south edges.

.. list-table:: West edge (24 pads)
   :header-rows: 1

   * - positions
     - pads
   * - 1 to 10
     - ``adc_b_data[0]`` to ``adc_b_data[9]``
   * - 11 to 14
     - ``adc_sel``, VSS, ``adc_clk``, VDD
   * - 15 to 24
     - ``adc_a_data[0]`` to ``adc_a_data[9]``

.. list-table:: East edge (28 pads)
   :header-rows: 1

   * - positions
     - pads
   * - 1 to 10
     - ``yc_c[0]`` to ``yc_c[9]``
   * - 11 to 18
     - ``yc_chan[0]``, ``yc_chan[1]``, IOVSS, VSS, ``yc_clk``, VDD, IOVDD, ``yc_valid``
   * - 19 to 28
     - ``yc_y[0]`` to ``yc_y[9]``

.. list-table:: North edge (12 pads)
   :header-rows: 1

   * - positions
     - pads
   * - 1 to 4
     - ``ring_din``, ``ring_load``, ``ring_clk``, ``ring_dout``
   * - 5 to 9
     - IOVSS, VSS, ``clk``, VDD, IOVDD
   * - 10 to 12
     - ``rst_n``, ``ref_hsync``, ``ref_vsync``

.. list-table:: South edge (8 pads)
   :header-rows: 1

   * - positions
     - pads
   * - 1 to 3
     - ``test_mode``, ``scan_en``, VSS
   * - 4
     - ``test_clk``
   * - 5 to 8
     - VDD, ``bist_mode``, ``bist_done``, ``bist_fail``

In ``tbc_chip`` the pad of a scalar port is ``u_pad_PORT`` and bit ``i`` of a bus
is ``g_pad_PORT[i].u_pad``. The supply pads are ``u_pad_vdd_EDGE``,
``u_pad_vss_EDGE``, ``u_pad_iovdd_EDGE`` and ``u_pad_iovss_EDGE``, with EDGE one of
west, east, north and south.

Port timing
-----------

Input and output delays are counted from the clock at its pad. Each figure is
a maximum, and the minimum is 0 ns at the pins, so data may change at the
clock edge itself. Every input is driven by the equivalent of
``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock and edge
     - input delay
     - output delay
     - board load
   * - ``adc_sel``, ``adc_a_data``, ``adc_b_data``
     - adc_clk, rising
     - 8.0 ns
     -
     -
   * - ``yc_valid``, ``yc_chan``, ``yc_y``, ``yc_c``
     - yc_clk, rising
     -
     - 7.5 ns
     - 7 pF
   * - ``yc_clk``
     - (clock)
     -
     -
     - 15 pF
   * - ``ring_din``, ``ring_load``
     - ring_clk, rising
     - 45 ns
     -
     -
   * - ``ring_dout``
     - ring_clk, rising
     -
     - 45 ns
     - 7 pF
   * - ``bist_done``, ``bist_fail``
     - static
     -
     -
     - 7 pF
   * - ``rst_n``, ``ref_hsync``, ``ref_vsync``
     - asynchronous
     -
     -
     -
   * - ``test_mode``, ``scan_en``, ``bist_mode``
     - static
     -
     -
     -
   * - scan inputs 4g to 4g+3
     - ``scan_clk<g>``, rising
     - 8 ns
     -
     -
   * - scan outputs 4g to 4g+3
     - ``scan_clk<g>``, rising
     -
     - 8 ns
     - 7 pF

A receiver of the Y/C bus sees the data change 4.24 ns after each yc_clk rise
at the pads (half a clk period), which leaves it about 5.2 ns of setup room
beyond the 7.5 ns output delay.

Y/C output bus
--------------

The bus carries one word in each yc_clk period, called a slot. A word is a
Y/C pair, a line header or empty. Chroma leaves the chip still modulated on
the subcarrier, and the read side may repeat or skip a line or start on any
line, so the subcarrier phase from one output line to the next need not
follow the standard's sequence. Each line of a channel is therefore preceded
by a header that gives the subcarrier phase and the V-switch of that line.

.. list-table::
   :header-rows: 1

   * - slot
     - ``yc_valid``
     - ``yc_chan``
     - ``yc_y``
     - ``yc_c``
   * - pair
     - 1
     - channel
     - luma
     - chroma, offset binary (512 is zero)
   * - header
     - 0
     - channel
     - bit 9 set, bits 8:1 clear, bit 0 the V-switch
     - subcarrier phase
   * - empty
     - 0
     - 0
     - 0
     - 0

A channel's header stands four slots before the first pair of its line, in
the slot of its read 3 (*Hollow-TBC specification*, Output slot schedule). It
is sent for every line whose pairs follow, that is when the channel is read in
the frame and the reference line is not blanked. A reset or a loss of lock
can cut a line after its header, and a line start that comes less than six
clk cycles after a header's read ends the frame before that channel's first
pair, in which case the header may carry the next line's values. A receiver
therefore uses the last header of a channel before the pairs.

The phase is that of the line's reference subcarrier at its first pair (active
sample 0), in units of 2^-10 cycle (0.35 degrees). The reference subcarrier
is in phase with the mean of the burst, which lies along -U. It is taken from
the burst loop's mean phase, so a phase error of the deck that the loop
removes by moving the line start does not show in it, and it is carried from
the burst to the first pair with the deck's own line period, so it also
holds for a deck that runs off speed, within the error given in the
specification (*Hollow-TBC specification*, Burst loop). Output sample ``k``
of the line lies at

``beta(k) = phase / 1024 + k * f_sc / 13.5 MHz`` cycles,

0.265152 cycle a sample in 525 and 0.328416 in 625. A chroma sample ``c =
yc_c - 512`` holds -U in phase with ``cos(2 pi beta(k))`` and V, which the
standards place 90 degrees ahead of U, in phase with ``sin(2 pi beta(k))`` in
525 and on 625 lines with V-switch 1. On a 625 line with V-switch 0 the source
sends V inverted, so there it is in phase with ``-sin(2 pi beta(k))``.

The V-switch is 1 on a 625 line that carries V with its own sign, on which the
burst lies at 135 degrees from +U, and 0 on a 625 line with V inverted (burst
at 225 degrees). It is always 0 in 525.

A 625 source must carry the PAL swinging burst, from which the burst loop
finds the V-switch and the mean burst phase. On a 625 source without it the
header's V-switch and phase mean nothing. After a break in a 625 source's
V-switch sequence or a subcarrier jump, as at a tape edit, the headers of the
lines from the first missed line to the loop's new start can be wrong
(*Hollow-TBC specification*, Burst loop). These are at least four lines, and
more where bursts are missing or blanked before the new start, up to 14
across the burst blanking of the vertical interval.

Register ring
-------------

The ring is an 86-bit shift register on ring_clk. Bit 0 drives ring_dout and
ring_din enters at bit 85. At a ring_clk rising edge with ring_load low the
ring shifts one place towards bit 0. At a rising edge with ring_load high the
configuration (bits 45:0) is updated from the ring and the status (bits 85:46)
is captured into it. The ring does not shift in that cycle, and bits 45:0 keep
the configuration just written, so that it reads back. After the chip reset
the ring holds zeros and the configuration holds the defaults below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - access
     - reset
     - meaning
   * - 0
     - ``std``
     - config
     - 1
     - 1 = 625 lines, 0 = 525 lines; taken by the core only from an update that also sets ``core_reset``
   * - 1
     - ``capture_reset``
     - config
     - 0
     - holds the capture domain in reset
   * - 2
     - ``core_reset``
     - config
     - 0
     - holds the core domain in reset
   * - 3
     - ``status_clear``
     - config
     - 0
     - each update with this bit set clears the sticky status
   * - 7:4
     - ``chan_enable``
     - config
     - 1111
     - channels that are read and output
   * - 9:8
     - ``burst_gain``
     - config
     - 1
     - burst loop filter shift ``G + 1``
   * - 11:10
     - ``comb_mode``
     - config
     - 0
     - 0 adaptive, 1 comb only, 2 notch only, 3 adaptive
   * - 19:12
     - ``comb_thr``
     - config
     - 16
     - line choice threshold
   * - 27:20
     - ``comb_gain``
     - config
     - 4
     - blend gain
   * - 39:28
     - ``read_start``
     - config
     - 1100
     - clk cycles from ``H`` to the line start ``P`` (*Hollow-TBC
       specification*, Read timing and window policy)
   * - 45:40
     - ``vbi_lines``
     - config
     - 0
     - reference lines after ref_vsync that give no output
   * - 49:46
     - ``locked``
     - status
     - 0
     - channel locked to its sync
   * - 53:50
     - ``reading``
     - status
     - 0
     - channel read and output, also 1 on the reference lines that
       ``vbi_lines`` blanks, which are read without output
   * - 57:54
     - ``repeat``
     - sticky
     - 0
     - a line was repeated
   * - 61:58
     - ``skip``
     - sticky
     - 0
     - a line was skipped
   * - 65:62
     - ``sync_lost``
     - sticky
     - 0
     - sync was lost
   * - 69:66
     - ``field``
     - status
     - 0
     - field of the last vertical interval
   * - 70
     - ``fifo_overflow``
     - sticky
     - 0
     - an input word was dropped, FIFO full
   * - 71
     - ``sel_error``
     - sticky
     - 0
     - an input word had the adc_sel of the word received before it
   * - 72
     - ``bist_done``
     - status
     - 0
     - BIST finished
   * - 73
     - ``bist_fail``
     - status
     - 0
     - BIST found a fault
   * - 85:74
     - ``bist_macro_fail``
     - status
     - 0
     - failing macro, bit ``3c + i`` for channel ``c``, macro ``i``

Ring access
-----------

A host writes the configuration and reads the status in one access. It shifts
86 bits in, configuration bit 0 first, and then gives one cycle with ring_load
high. During the shifts ring_dout presents the previous contents of the ring,
bit 0 first, so the configuration written at the previous load and the status
captured there come out in the same shifts. ring_din and ring_load are sampled
at the ring_clk rising edge, and ring_dout changes after it. Every rising edge
with ring_load low shifts the ring. The host may stop ring_clk between
accesses.

.. list-table:: Effects of a load at ring_clk edge L
   :header-rows: 1

   * - effect
     - time
   * - ``capture_reset`` or ``core_reset`` set: the domain enters reset
     - second or third rising edge of the domain's clock after L
   * - ``capture_reset`` or ``core_reset`` cleared: the domain leaves reset
     - second or third rising edge of the domain's clock after L
   * - configuration at the core
     - 3 or 4 clk cycles after L
   * - sticky status cleared by ``status_clear``
     - one clk cycle after the configuration
   * - status captured into bits 85:46
     - the clk-domain status as sampled by a two-stage synchronizer at the two ring_clk edges before L

Each status bit is synchronized on its own. A capture can therefore mix old
and new values of bits that change within a ring_clk period of the sample. The
status registers in the clk domain follow the units one clk cycle later.

``std`` reaches the core only from an update that also sets ``core_reset``, so
the core domain is in reset at the latest from the clk edge at which std
changes. To change the standard,
the host writes the new std with core_reset set, and then the same std with
core_reset clear. Every update with ``status_clear`` set clears the sticky bits
again, and the bit reads back as written.

The ring leaves reset on the second ring_clk rising edge after rst_n rises, and
shifts and loads before then are ignored. A host that stops ring_clk gives two
rising edges with ring_load low after the chip reset, before its first access.

Reset behaviour at the ports
----------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - chip reset (rst_n low)
     - core domain reset
     - capture domain reset
   * - ``yc_valid``, ``yc_chan``, ``yc_y``, ``yc_c``
     - low
     - low from the first launch edge after the reset asserts
     - as the core gives them; every channel unlocks and is then read no more
   * - ``yc_clk``
     - low
     - runs
     - runs
   * - ``ring_dout``
     - low
     - runs
     - runs
   * - ``ring_din``, ``ring_load``
     - ignored
     - accepted
     - accepted
   * - ``adc_sel``, ``adc_a_data``, ``adc_b_data``
     - dropped
     - dropped
     - dropped
   * - ``ref_hsync``, ``ref_vsync``
     - ignored
     - ignored
     - accepted
   * - ``bist_done``, ``bist_fail``
     - low
     - low
     - unchanged

After a reset of the capture or core domain, or of the chip, the first ADC
word written has adc_sel high and was registered at the pads after the FIFO
read side left reset. yc_clk rises on the first falling clk edge after the
chip reset is released in the clk domain. rst_n must be
low for at least three clk cycles with clk running, so that ``bist_en`` takes
bist_mode.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - status capture and configuration update at one load
     - the capture takes the status from before the update; a status_clear or
       reset in the update acts on later captures only
   * - ``status_clear`` and a status event in the same clk cycle
     - the event sets its sticky bit
   * - a status event after the capture sample and before the clear of the same load
     - cleared without having been captured; the window runs from two ring_clk
       edges before the load to five clk cycles after it
   * - loads on consecutive ring_clk edges
     - both reach the core in order, since a transfer takes at most four clk
       cycles; the second one stands
   * - ``std`` in an update without ``core_reset``
     - ignored by the core, kept in the ring
   * - shifts or loads while the ring is in reset
     - ignored
   * - a write and a read of one macro address in one clk cycle
     - releases 1.0 to 1.3: the read data is not defined; the window policy
       keeps them apart (*Hollow-TBC specification*, Read timing and window
       policy). Release 2.0 is given below.
   * - a BIST_EN change and a functional or BIST access
     - never meet: BIST_EN changes only in the core domain reset, when no
       macro is accessed, and while it is set the line writer and the read
       side are idle
   * - BIST commands on ports A and B (releases 1.0 to 1.3)
     - one command a cycle, never both
   * - a capture or core domain reset and ADC words in the FIFO
     - the entries are lost; words at the pads are dropped until the write
       side has seen the read side out of reset
   * - release of the capture and the core domain resets
     - the order is free; the FIFO write side waits for the read side
   * - a core domain reset and a configuration transfer in flight
     - the transfer completes; the configuration copy in the clk domain is
       reset only by the chip reset
   * - a chip reset and any transfer in flight
     - the transfer is lost and the configuration returns to its defaults
   * - a core domain reset during BIST
     - the test stops and its results clear; it starts again from element 0
       after the release if bist_mode was high during the reset
   * - a repeated adc_sel on a word that finds the FIFO full
     - the adc_sel rule applies: ``sel_error`` only

Scan test
---------

In scan test, clk, adc_clk and ring_clk are held low and bist_mode is low, as
the shift and capture constraints assume. A memory BIST run must come before
the scan test. The line memories' read registers capture the macros' outputs,
which are unknown after power-up until every word has been written and read,
and the BIST leaves them defined. Without it the tester must mask those
registers (768 flip-flops, 384 in release 2.0). test_clk runs at 100 MHz and
is high for 49% to 55% of its period (4.9 to 5.5 ns). The tester drives and
strobes the pins of group ``g`` 5g ns after those of group 0, since each group is timed
against its own clock. The tester's times within a group's 20 ns shift period
count from the group's test_clk edge at the test_clk pin.

.. list-table::
   :header-rows: 1

   * - pins
     - releases 1.0 to 2.0 and 1.3
     - release 2.1
   * - scan inputs (``adc_a_data``, ``adc_b_data``)
     - change 8 ns after the edge
     - change from 0 to 8 ns after the edge
   * - scan outputs (``yc_y``, ``yc_c``) and the other Y/C pins
     - strobed 15 ns after the edge
     - strobed 12 ns after the edge
   * - ``ring_din``, ``ring_load``
     - change 8 ns after the edge
     - change from 0 to 8 ns after the edge
   * - ``ring_dout``, ``bist_done``, ``bist_fail``
     - strobed 15 ns after the edge
     - strobed 14 ns after the edge

The 15 ns strobe of releases 1.0 to 2.0 and 1.3 is a rule of their own, not the
specification's. Their constraints count the 8 ns budgets of the scan pins
from the group clock at the scan clock generator, which comes up to 2.7 ns
after the test_clk pin at the slow corner, and the timed gate-level run of
release 2.0 has its latest scan output change 12.43 ns after the pin's edge.
Their scan inputs were not timed for hold from the pin's edge either, so the
tester must not change them before 8 ns. Release 2.1 counts every budget
from the pin and meets the specification's 8 ns budgets there but for
yc_valid, yc_c[8] and yc_c[6] in shift at the slow corner, which miss the
output budget by 0.029, 0.009 and 0.004 ns. The ring and status pins are no
scan pins, and the 4 mA pads of the status outputs take 7.05 to 7.27 ns into
the 7 pF load at the slow corner, so they are strobed at 14 ns (both
figures: runs record *Pads timed with one library a corner*, release 2.1's
sign-off of commit 9b6c56a).

Groups 0 and 2 shift on the rising edge of test_clk and groups 1 and 3 on its
falling edge, so a high time ``H`` spaces the group clocks by ``H`` from group
0 to 1 and from 2 to 3, and by ``10 ns - H`` from 1 to 2 and from 3 to 0,
each plus the difference of the two groups' insertion delays. In the finished
layout of commit ba9ebca that difference moves the spacings by -0.67 to
+0.92 ns at 50% (slow corner, the widest), and the specification's spacing of
5.0 ns +/- 1.3 ns then holds for a high time of 4.62 to 6.29 ns (46.2% to
62.9%) at all three corners. The tolerance above keeps 0.28 ns of that range
at its low end, where the spacing from group 3 to group 0 binds, and
setup and hold in shift are met at both of its ends (*Hollow-TBC layout and
netlist checks*, Shift at the duty limits). In test
mode the reset synchronizers are bypassed and rst_n drives every reset of the
core directly, so it is high throughout every load and unload and changes
otherwise only while test_clk is stopped.

.. list-table::
   :header-rows: 1

   * - step
     - pins
   * - enter
     - With test_clk, clk, adc_clk and ring_clk stopped low and rst_n low,
       raise test_mode and set scan_en for the first mode (high for a load), in
       either order, and then raise rst_n. The first rising edge of test_clk
       is the first edge of that mode.
   * - load, unload
     - scan_en high. Whole shift cycles of two test_clk periods, in which
       ``scan_clk0`` to ``scan_clk3`` rise in turn. test_clk stops low after
       the falling edge that raises ``scan_clk3``.
   * - capture
     - scan_en low. One whole pulse: the rising edge of test_clk that raises
       all four group clocks and the next rising edge, which lowers them.
       test_clk may then stop high or low.
   * - change of mode
     - scan_en changes only while test_clk is stopped after a load, an
       unload or a capture as above. The first two test_clk periods after
       the change give no rising edge of a group clock, and the tester counts
       its shift or capture cycles from the third rising edge. The first
       test_clk edge comes at least 10 ns after the change, and scan_en
       reaches the last scan enable of the core some 13.6 ns after its pad
       at the slow corner, so every scan enable has settled before the first
       group clock edge of the new mode.
   * - leave
     - With test_clk stopped and the functional clocks still low, lower
       rst_n, then lower test_mode and scan_en in either order. Start the functional clocks and hold rst_n low for at
       least three clk cycles, as for any chip reset.

The scan enable of the yc_clk divider's falling-edge flip-flop is not scan_en
but the generator's mode (*Hollow-TBC specification*, Scan). It shifts on the
falls of ``scan_clk3``, and its last load shift falls in the first drain
period, so it loads the pattern's bit like every other scan flip-flop. A
pattern generator must model this enable, not scan_en, for that flip-flop.

Every load and unload clocks the group 2 macros with the enables, addresses
and data that the chains carry, so it writes words of the macros. A pattern
generator must model these writes, or mask the read registers in capture.
In release 1.2 about half of the scan flip-flops stand behind clock gates
(*Hollow-TBC power*, Clock gates), whose test enable is scan_en. They shift
like every other scan flip-flop. In capture each of them loads only if its
gate's enable, which the gate's latch holds while the group clock is low, is
high before the capture edge, and a pattern generator must model the gates
for that. The scan description of release 1.2 names the chains of its own
netlist, whose order differs from that of releases 1.0 and 1.1.

Test mode is left through a chip reset. An unload ends with ``scan_clk2`` and
``scan_clk3`` high, and test_mode low clears the scan clock generator at once,
so the group 2 and group 3 clocks fall as their muxes return to the
functional clocks. With rst_n low every register that has a reset is held in
it through that edge, the falling-edge flip-flop of the yc_clk divider among
them. The reset synchronizers switch from rst_n to their own second stages,
which rst_n low has cleared, so the chip reset stays asserted and is released
as after power-up, with the configuration at its defaults. The behaviour of
the scan clock generator at each change of scan_en is given in the
specification (*Hollow-TBC specification*, Scan).

Release 2.0
-----------

Release 2.0 has the ports, pad map and port timing of release 1.1 and behaves
as release 1.1 at its pins, cycle for cycle in func mode. Its die is smaller
(*Hollow-TBC floorplan*, Release 2.0), so the board sees a new outline and new
bond pad centres, with every pad on the same edge and in the same order.

.. list-table:: Die and bond pads of release 2.0 (centres in um from the die's lower left corner)
   :header-rows: 1

   * - item
     - release 2.0
     - releases 1.0 to 1.2
   * - die, seal ring included
     - 2,161 x 2,913 um
     - 2,512 x 3,386 um
   * - west bond pads, 24, south to north
     - x = 105, y = 376 to 2,446 at a pitch of 90
     - x = 105, y = 373 to 2,903
   * - north bond pads, 12, west to east
     - y = 2,808, x = 372 to 1,670 at a pitch of 118
     - y = 3,281, x = 374 to 1,991
   * - east bond pads, 28, north to south
     - x = 2,056, y = 2,550 to 363 at a pitch of 81
     - x = 2,407, y = 2,915 to 377
   * - south bond pads, 8, east to west
     - y = 105, x = 1,789 to 550 at a pitch of 177
     - y = 105, x = 2,140 to 593

The pad map of the finished layout, with every bond pad's centre, is part of
the hand-off views (``make views``, ``build/views-2.0/tbc_chip_padmap.csv``). Each line memory is a single-port
macro, so a read and a write of one macro share its one port, and the memory
BIST runs every element through that port (*Hollow-TBC specification*,
Release 2.0). These rows replace the line memories' rows of Concurrent
requests.

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a read and a write of one macro at different addresses in one clk
       cycle
     - the read is made. The write waits in its channel's pending entry and
       is made at the next clk edge, at which no macro is read. Every later
       read of the address returns the new word.
   * - a read and a write of one macro address in one clk cycle
     - the read returns the word from before the write, and the write is
       made one cycle later. The window policy keeps them apart, and the
       RTL's wrapper flags the case as an assertion failure in simulation.
   * - a waiting write and a read or a new write of the same macro
     - never meet: a channel is read at most every second clk edge and
       writes at most every third
   * - a waiting write and a core domain or chip reset
     - the write is dropped, and the slot is written again before it is
       read (*Hollow-TBC specification*, Release 2.0)
   * - BIST commands
     - all on the one port, one command a cycle

In scan test, the tester masks 384 read registers, one of 32 bits for each
macro, where no memory BIST run precedes the test. Every load and capture
clocks the macros with the requests that the chains carry, and the wrapper
serves them in the same order, so each macro makes one access at most and its
read register captures a word of the macro, never write data. The pending
entries and the BIST stages stand behind clock gates (enables ``write_wait``
and ``bist_en``), and in capture they load only when their enable is high.
memory_bist and the line writer's word assembly are in scan group 2, so the
scan description of release 2.0 names chains of its own.

Release 2.1
-----------

Release 2.1 has the ports, pad map, bond pad centres and die of release 2.0
and behaves as release 2.0 at its pins, cycle for cycle in func mode, except
where its three repairs act (*Hollow-TBC specification*, Sync separator and
Read timing and window policy). In scan test the tester's timing is the
specification's (Scan test above). Its line writer gates the clock of its word assembly, so
the scan description of release 2.1 names chains of its own. Its hand-off
views are written by ``make views`` to ``build/views-2.1``.

Release 1.3
-----------

Release 1.3 has the ports, pad map, die, register ring and scan timing of
releases 1.0 to 1.2 and behaves as release 1.2 at its pins, cycle for cycle
in func mode, except where the three repairs of release 2.1 act
(*Hollow-TBC specification*, Sync separator and Read timing and window
policy; *Hollow-TBC integration notes*, Release 1.3). The sync separator's
stages 1 and 2 shift in group 2 and its chains are new, so the scan
description of release 1.3 names chains of its own. Its hand-off views are
written by ``make views`` to ``build/views-1.3``.
