=====================================
Rinkite-DET Interface Specification
=====================================

.. sectnum::

Overview
========

``det_top`` has a sample port on the west edge, an LLR port on the east edge
and an AHB-Lite slave on the south edge. The detector runs on ``clk``
(850 MHz) and the registers on ``hclk`` (400 MHz), which is asynchronous to
``clk``. Every value, width and outcome that the testbench checks is given in
this document or in the detector specification.

Ports
=====

Top level
---------

The ports of ``det_top`` are listed below. Inputs are sampled and outputs
change on the rising edge of the named clock.

=================  =====  =====  ======  ==============================================
Port               Dir    Width  Clock   Function
=================  =====  =====  ======  ==============================================
``clk``            in     1              detector clock
``rst_n``          in     1      async   detector reset, active low
``smp_valid``      in     1      clk     sample beat valid
``smp_ready``      out    1      clk     sample beat accepted when high with smp_valid
``smp_data``       in     108    clk     four lanes of 27 bits
``llr_valid``      out    1      clk     LLR beat valid
``llr_ready``      in     1      clk     LLR beat taken when high with llr_valid
``llr_data``       out    80     clk     four lanes of 20 bits
``hclk``           in     1              AHB clock
``hresetn``        in     1      hclk    AHB reset, active low, asserted at any time,
                                         released on hclk
``hsel``           in     1      hclk    slave select
``haddr``          in     12     hclk    byte address
``htrans``         in     2      hclk    transfer type
``hwrite``         in     1      hclk    write when high
``hsize``          in     3      hclk    transfer size
``hburst``         in     3      hclk    burst type, not used
``hprot``          in     4      hclk    protection, not used
``hwdata``         in     32     hclk    write data
``hready``         in     1      hclk    bus ready
``hreadyout``      out    1      hclk    slave ready
``hresp``          out    1      hclk    ERROR when high
``hrdata``         out    32     hclk    read data
``test_mode``      in     1      static  test mode, 0 in functional operation
``scan_en``        in     1      static  scan shift enable, 0 in functional operation
``scan_in``        in     20     clk     scan chain inputs
``scan_out``       out    20     clk     scan chain outputs
=================  =====  =====  ======  ==============================================

Scan chains 0 to 15 belong to the engines, four to each (chain ``4k + c`` is
chain c of ``u_engine<k>``). Chains 16 to 18 hold the top's ``clk`` flops,
split so that none is longer than the longest engine chain, and chain 19
holds its ``hclk`` flops and shifts on ``hclk``.

Sample lanes
------------

Lane k of ``smp_data`` is bits ``27k+26`` to ``27k`` and carries quarter k of
the sector to engine k. The fields of one lane are given below.

=======  =====================================================
Bits     Field
=======  =====================================================
5:0      first sample of the symbol, signed
11:6     second sample of the symbol, signed
16:12    a priori LLR of symbol value 1, signed
21:17    a priori LLR of symbol value 2, signed
26:22    a priori LLR of symbol value 3, signed
=======  =====================================================

A sector is ``64 * (QUARTER + 1)`` beats. The detector counts beats from its
reset or from the last configuration load, so the first beat after either
starts a sector (symbol 0 of quarter 0 on every lane). A detector reset
discards the symbols and LLRs of the sector in progress, and the port carries
no sector marker, so the iteration buffer and the LDPC decoder must abandon an
interrupted sector and resume at a sector boundary.

LLR lanes
---------

Lane k of ``llr_data`` is bits ``20k+19`` to ``20k`` and carries the result of
quarter k. The fields of one lane are given below.

=======  =====================================================
Bits     Field
=======  =====================================================
5:0      extrinsic LLR of symbol value 1, signed
11:6     extrinsic LLR of symbol value 2, signed
17:12    extrinsic LLR of symbol value 3, signed
19:18    hard symbol
=======  =====================================================

LLR beats leave in the order in which their sample beats arrived, one output
beat for each input beat.

Handshakes
----------

Both ports transfer a beat at a rising edge of ``clk`` where valid and ready
are both high. Once ``llr_valid`` is high it stays high, with ``llr_data``
unchanged, until the beat is taken or a detector reset closes the port. While
``llr_valid`` is low, ``llr_data`` is zero. ``smp_valid`` and ``smp_data`` may
change in any cycle, and the detector takes no beat unless ``smp_ready`` is
high.

Timing at the ports
-------------------

With ``llr_ready`` held high and no gap in ``smp_valid`` inside a sector, nor
in the 128 beats that follow it once the first of them is taken, the output
handshake of every symbol follows its input handshake by at most 272 cycles.
The last two windows of a sector leave only after those 128 beats, so the
iteration buffer must not hold them back for the earlier sector's LLRs.
Back-to-back sectors are taken without a bubble, and in that workload
the output carries 8 bits per cycle between its first and last handshake.

While the engines still run periods for earlier sectors (up to three flush
periods, 192 cycles, after the last beat of a sector), the first beat of a new
sector is taken only in the cycle that places it at the start of a period of
the engines' window grid, so ``smp_ready`` can stay low for up to 63 cycles
before a new sector. Once the engines have stopped, the first beat is taken at
once, even while LLRs of earlier sectors still leave the port.

Registers
=========

Map
---

The registers are 32 bits wide and lie at the byte offsets below from the base
of the slave. Fields not listed read as 0. STATUS follows the detector and has
no reset value of its own, and SECTORS is cleared by the detector reset, not
by ``hresetn``.

=======  ===========  ======  ============  ==========================================
Offset   Register     Access  Reset         Fields
=======  ===========  ======  ============  ==========================================
0x000    ID           RO      0x5244_4554   identification
0x004    CTRL         RW      0x0000_0000   bit 0 APPLY
0x008    STATUS       RO      see fields    bit 0 REQUEST, bit 1 LOADED, bit 2 EMPTY
0x010    TAPS         RW      0x040C_0C04   bits 5:0 h0, 13:8 h1, 21:16 h2, 29:24 h3
0x014    QUARTER      RW      0x0000_003F   bits 7:0 windows per quarter minus one
0x020    SECTORS      RO      0x0000_0000   bits 15:0 sectors delivered
=======  ===========  ======  ============  ==========================================

The fields are defined below.

============  =============================================================
Field         Meaning
============  =============================================================
APPLY         A write of 1 raises a configuration request. It reads as
              REQUEST. A write of 0 changes nothing.
REQUEST       A configuration load is wanted or in progress. It is high
              from an accepted write of 1 to APPLY, or from the cycle in
              which the slave sees the detector ask for a load, until the
              slave sees the detector's acknowledge fall. After
              ``hresetn`` it is 0 unless the detector is still
              acknowledging or asks for a load.
LOADED        The detector holds a loaded configuration. Cleared by a
              detector reset and set by the load that follows.
EMPTY         No symbol is in flight in the detector, output FIFO included.
h0 to h3      The target taps, signed. The reset value is 4, 12, 12, 4.
QUARTER       The length of a sector quarter in 64-symbol windows, minus
              one. The reset value gives 4096 symbols a quarter.
SECTORS       Sectors whose last LLR beat has left the LLR port since the
              last detector reset, modulo 65536.
============  =============================================================

LOADED, EMPTY, SECTORS and the detector's ask and acknowledge cross from
``clk`` to ``hclk`` through two-stage synchronizers, so they follow the
detector by up to four ``hclk`` cycles, counted from the ``clk`` edge at which
the detector's register changes (the load for LOADED, the edge after the
handshake for EMPTY and SECTORS). SECTORS crosses in Gray code, so every
read returns a count that the detector has held. The detector reset clears it
in one step, and a read within four ``hclk`` cycles of that clear may return
any value.

AHB-Lite transfers
------------------

The slave has no wait states. An address phase is taken when ``hsel``,
``hready`` and ``htrans[1]`` are high, and the data phase follows in the next
cycle. A write changes its register at the end of its data phase, so a read of
the same register in the next transfer returns the new value. ``hburst`` and
``hprot`` are ignored, and every beat of a burst is a single transfer.

The slave answers with a two-cycle ERROR response (``hreadyout`` low and
``hresp`` high, then ``hreadyout`` and ``hresp`` high) for each transfer in
the table below, and the transfer changes nothing. REQUEST is taken in the
data phase of the write, which is the first cycle of its response.

==============================================================  ============
Transfer                                                        Response
==============================================================  ============
``hsize`` other than word, or ``haddr[1:0]`` not zero           ERROR
An address that is not in the map                               ERROR
A write to ID, STATUS or SECTORS                                ERROR
A write to CTRL, TAPS or QUARTER while REQUEST is high          ERROR
Any other transfer                                              OKAY
==============================================================  ============

Every write to CTRL is refused while REQUEST is high, whatever its data,
because the write data arrive only in the data phase and a zero-wait-state
response cannot depend on them.

Meeting requests
================

Configuration
-------------

One ``hclk`` cycle before the request rises, the slave takes the held copy of
TAPS and QUARTER. The
``clk`` side lets the sector in progress at its input finish, stops accepting,
waits until every engine is empty, copies the held values, rebuilds the level
table, acknowledges and resumes. Every sector taken before the load uses the
old configuration, and every sector taken after it the new one. ``smp_ready``
is low from the end of the sector in progress until the load. The output side
keeps draining meanwhile.

The slave raises the request only when both sides of the handshake have been
idle for eight ``hclk`` cycles. An apply accepted before that reads as REQUEST
at once, and its request rises when the eight cycles have passed. TAPS and
QUARTER cannot change in between, since REQUEST is already high.

Resets
------

The outcome of each reset, alone and in any state, is given below.

===================================  ==========================================================
Event                                Outcome
===================================  ==========================================================
``rst_n`` falls                      ``smp_ready`` and ``llr_valid`` fall just after the second
                                     or third rising edge of ``clk`` after ``rst_n`` falls, and
                                     change only on rising edges. A transfer can complete at the
                                     first two edges, and at the third at most, and it is
                                     discarded with every other symbol and LLR in flight. No
                                     transfer completes from the fourth edge on while ``rst_n``
                                     is low. Registers keep their values. LOADED and SECTORS
                                     read 0 once six ``clk`` cycles and four ``hclk`` cycles
                                     have passed after the fall.
``rst_n`` rises                      ``smp_ready`` and ``llr_valid`` stay low. The detector asks
                                     for a load. REQUEST rises when the slave sees the ask, and
                                     the request follows once the handshake has been idle for
                                     eight ``hclk`` cycles, with the register values of that
                                     moment. ``smp_ready`` and LOADED rise after the load. The
                                     first beat then begins a sector, and the sector that the
                                     reset interrupted is not resumed.
``rst_n`` during a load              The detector returns to idle. A request still high is
                                     served once the reset ends, so the load completes with the
                                     held values, even if the detector had loaded them before
                                     the reset. A request that had already fallen is followed
                                     by the detector's own ask, as above.
``hresetn`` low                      Registers return to their reset values and the ``hclk``
                                     side of the handshake to idle. An apply that waits for the
                                     eight idle cycles is dropped. The detector keeps running
                                     on its loaded configuration.
``hresetn`` during a load            The request is withdrawn. A detector still waiting for the
                                     end of the sector or for its engines to empty abandons
                                     the load and resumes on its old configuration, unless it
                                     is drained within the synchronizer delay, and then it
                                     loads the whole held copy. The detector keeps a whole
                                     configuration, never a mix. If the detector loads after
                                     all, its acknowledge can keep REQUEST high for a few
                                     cycles after ``hresetn`` rises, and writes to CTRL, TAPS
                                     and QUARTER answer ERROR until it falls. A later apply
                                     raises its request only after that acknowledge has been
                                     seen low, so it loads the values written after the reset
                                     whole.
First ``hclk`` cycle after           A transfer whose address phase is in that cycle is served.
``hresetn`` rises                    A write of 1 to APPLY in it is accepted unless REQUEST is
                                     high, and its request rises after the eight idle cycles.
Both resets together                 Both sides return to idle. After both resets end, the
                                     detector asks for a load and takes the register reset
                                     values, or values written before the request rises.
===================================  ==========================================================

The detector reset must last at least four ``clk`` cycles. It passes a
synchronizer in both directions, so the ports never change between clock
edges, and the logic behind them takes the reset only after both ports have
been closed for a whole cycle (detector specification, Resets).

Other meetings
--------------

The table below gives the outcome wherever two requests can meet on one
resource.

=====================================================  ======================================
Meeting                                                Outcome
=====================================================  ======================================
Write to TAPS or QUARTER whose data phase ends at      The write completes. The held copy is
the edge where REQUEST rises for a load asked for      taken later and holds its value.
by the detector
Two writes of 1 to APPLY                               The second one answers ERROR if
                                                       REQUEST is still high.
A new sector while the previous one flushes            The first beat is taken at the next
                                                       period start of the grid.
A sector after the detector is empty                   Taken at once, and the grid restarts.
``llr_ready`` low                                      The output FIFO fills, then the engines
                                                       hold their next period, then
                                                       ``smp_ready`` falls. Nothing is lost,
                                                       repeated or reordered.
=====================================================  ======================================

Engine partition
================

Every port of ``det_engine`` is registered inside the engine, and every driver
of an engine input in ``det_top`` is a flop. The engine's ports are listed
below.

=================  =====  =====  ========================================================
Port               Dir    Width  Function
=================  =====  =====  ========================================================
``clk``            in     1      detector clock
``rst_n``          in     1      synchronized detector reset, synchronous, active low
``scan_en``        in     1      scan shift enable, also the clock gates' test enable
``scan_in``        in     4      scan chain inputs
``scan_out``       out    4      scan chain outputs
``lane_valid``     in     1      a lane beat for the bank write
``lane_data``      in     27     lane bits as on ``smp_data``
``lane_last``      in     1      the beat is the last of its sector quarter
``levels``         in     128    ideal levels, level i in bits 8i+7 to 8i
``llr_room``       in     1      the next period may start
``out_valid``      out    1      an LLR word for the reorder bank
``out_position``   out    6      its position in the window
``out_window``     out    1      its window parity, the reorder bank select
``out_last``       out    1      the word is the last symbol of its sector quarter
``out_data``       out    20     the LLR lane bits as on ``llr_data``
``busy``           out    1      a period runs or a symbol is in the engine's pipeline
=================  =====  =====  ========================================================

A beat presented on ``lane_valid`` is written into its bank in the next cycle,
from the engine's port register. The engine takes a beat in any cycle, so the
top presents beats only as the sample acceptance rules of the detector
specification allow. The out ports of one window carry positions 63 down to 0
in consecutive cycles, and the reorder bank takes each word in the cycle that
it is presented.
