.. ==========================================================================
.. interface.rst
.. Passaic-SCTX ports and registers
.. ==========================================================================

=================================
Passaic-SCTX Ports and Registers
=================================

1 Ports
=======

The ports are given by interface in the table below. Inputs are driven by
sky130_fd_sc_hd__buf_4 and outputs load 20 fF.

=================== ===== ====== ========= ================================
Port                Dir   Width  Clock     Function
=================== ===== ====== ========= ================================
core_clk            in    1                75 MHz core clock
core_rst_n          in    1                core reset, asynchronous
axi_rst_n           in    1                AXI reset, asynchronous
sym_clk             in    1                40.96 MHz symbol clock
sym_rst_n           in    1                sym reset, asynchronous
mac_tdata           in    32     core_clk  segment words
mac_tuser           in    1      core_clk  descriptor word 0
mac_tlast           in    1      core_clk  last word of a segment
mac_tvalid          in    1      core_clk  word valid
mac_tready          out   1      core_clk  word accepted
s_axi_awaddr        in    12     axi_clk   write address
s_axi_awvalid       in    1      axi_clk
s_axi_awready       out   1      axi_clk
s_axi_wdata         in    32     axi_clk   write data
s_axi_wstrb         in    4      axi_clk   byte strobes
s_axi_wvalid        in    1      axi_clk
s_axi_wready        out   1      axi_clk
s_axi_bresp         out   2      axi_clk   write response
s_axi_bvalid        out   1      axi_clk
s_axi_bready        in    1      axi_clk
s_axi_araddr        in    12     axi_clk   read address
s_axi_arvalid       in    1      axi_clk
s_axi_arready       out   1      axi_clk
s_axi_rdata         out   32     axi_clk   read data
s_axi_rresp         out   2      axi_clk   read response
s_axi_rvalid        out   1      axi_clk
s_axi_rready        in    1      axi_clk
axi_clk_out         out   1                axi_clk, forwarded
frame_strobe        in    1      sym_clk   frame start, one cycle
frame_minislot      in    16     sym_clk   frame number at the strobe
chip0_i, chip0_q    out   12     sym_clk   channel 0 chip, two's complement
chip0_valid         out   1      sym_clk   channel 0 chip valid
chip1_i, chip1_q    out   12     sym_clk   channel 1 chip
chip1_valid         out   1      sym_clk   channel 1 chip valid
scan_clk            in    1                scan shift clock
scan_mode           in    1                selects scan_clk at the roots
scan_en             in    1                scan shift enable
scan_in             in    8      scan_clk  chain inputs
scan_out            out   8      scan_clk  chain outputs
=================== ===== ====== ========= ================================

1.1 MAC stream
--------------

A word moves when ``mac_tvalid`` and ``mac_tready`` are both high at a
rising edge of core_clk. ``mac_tready`` is low while the ingress skid buffer
(four words) is full, while ``core_rst_n`` is low, and on the first three
rising edges of core_clk after ``core_rst_n`` rises (two for the reset
synchronizer and one for the registered ready), so no word is taken on those
edges. It is high by the fifth edge when the skid buffer has room, which it
always has after a core reset. The segment format and the acceptance rules
are in the specification, sections 2.1 and 2.2.

1.2 AXI4-Lite slave
-------------------

The slave is clocked by axi_clk, which is forwarded on ``axi_clk_out``; the
master must be clocked by it. It handles one access at a time. A write needs
both address and data, which may come in either order or together, and it
is waiting only once both are valid. ``awready`` and ``wready`` rise
together for one cycle when the write is taken, and ``arready`` for one
cycle when the read is taken. The response follows at the earliest in the
next cycle and is held until accepted. Section 2.2 gives the order when a
read and a write are waiting together.

axi_clk stops while ``axi_rst_n`` is low and restarts after it rises. It
can give one more rising edge after ``axi_rst_n`` falls, because the reset
stops it on a core_clk edge. The AXI master must be reset by ``axi_rst_n``
as well. An access that is presented when axi_clk restarts is taken
(``awready`` and ``wready``, or ``arready``, high) by the fifth rising edge
of axi_clk after ``axi_rst_n`` rises.

The responses are OKAY (0), SLVERR (2) and DECERR (3). An access to an
unmapped address gets DECERR, with read data 0. A write with SLVERR or
DECERR changes nothing, except a tap window write cut by a core reset
(section 2.2). Read-only fields ignore writes, which get OKAY.

1.3 Frame timing and chip outputs
---------------------------------

``frame_strobe`` is high for one sym_clk cycle, and ``frame_minislot`` is
read in that cycle. When a frame is sent, chip n of a channel is on its
``chipN_i`` and ``chipN_q`` ports with ``chipN_valid`` high for exactly one
sym_clk cycle, and is sampled by the receiver at the rising edge
2 + 8n cycles after the edge that sampled the strobe. ``chipN_i`` and
``chipN_q`` are 0 while valid is low.

1.4 Scan
--------

In shift mode (``scan_mode`` and ``scan_en`` high) the eight chains shift
on scan_clk from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 hold the
core_clk and axi_clk flip-flops and chain 7 the sym_clk ones. In
functional mode ``scan_mode``, ``scan_en`` and ``scan_in`` must be 0.

2 Registers
===========

Byte addresses are given in the table below. Every register is 32 bits;
writes honour ``wstrb``. Address bits 1 and 0 are ignored, so an access
always covers the whole word. The configuration registers are clocked by axi_clk
and cleared by the core reset. Accesses to registers of the core domain
(column Domain) and to the tap window get SLVERR while the core domain is in
reset, with read data 0. An access whose address is taken while
``core_rst_n`` is low, or on the first rising edge of core_clk after it
rises, gets SLVERR. One taken on the second edge is answered as outside the
reset, or with SLVERR if the synchronizer goes metastable, and one taken
later is answered as outside the reset.

======= =============== ===== ====== ====== ===============================
Address Name            Type  Domain Reset  Fields
======= =============== ===== ====== ====== ===============================
0x000   ID              RO    axi    fixed  0x53435458
0x004   CTRL            RW    core   0      0 ENABLE
0x008   FRAME           RW    core   see    5:0 K, 10:8 CODES_LOG2
0x00C   CH0_CFG         RW    core   0      3:0 TAP_SET, 8 HOP_EN,
                                            22:16 HOP_SEED
0x010   CH1_CFG         RW    core   0      as CH0_CFG
0x020   PROFILE_A(p)    RW    core   0      2:0 MOD, 3 TCM, 8:4 T,
+8p                                         23:16 KBYTES
0x024   PROFILE_B(p)    RW    core   0      14:0 SEED, 23:16 GAIN
+8p
0x060   STAT_LATE       RO    core   0      15:0 channel 0, 31:16 channel 1
0x064   STAT_ERR        RO    core   0      7:0 DESC, 15:8 FRAMING,
                                            23:16 OVERFLOW, 31:24 RESYNC
0x068   STATE           RO    core   0      0 TRACKING, 1 LOADED0,
                                            2 LOADED1
0x800   TAP(w)          RW    core   none   word w of the tap SRAM,
+4w                                         w = 0 to 255
======= =============== ===== ====== ====== ===============================

FRAME resets to K = 4 and CODES_LOG2 = 2 (C = 4, M = 32). Counters
saturate at their all-ones value. Reserved bits read 0. ``STATE.TRACKING``
is 1 while the core knows its fill frame. It is set at the first frame count
change that the core sees with ``CTRL.ENABLE`` set, and cleared when
``CTRL.ENABLE`` is cleared and by a core or sym reset.

2.1 Write checks
----------------

Some writes are refused with SLVERR and change nothing:

* ``FRAME`` with K outside 1 to 32 or CODES_LOG2 outside 1 to 5;
* ``CHn_CFG`` with TAP_SET above 9 or HOP_SEED above 126;
* ``PROFILE_A(p)`` with MOD above 5, T above 16, KBYTES of 0 or
  KBYTES + 2T above 255;
* ``TAP(w)`` where w / 24 is the set selected by either channel, whether
  already loaded or still pending, or the set that a tap copy is reading.

A write to ``FRAME`` while ``CTRL.ENABLE`` is 1 is refused with SLVERR.
Each check uses the register's value after the byte strobes are applied.

2.2 Where requests meet
-----------------------

The outcomes where two requests meet on one address or resource are given
below. Where the table says that the order is free, either outcome is
correct.

============================== ============================================
Case                           Outcome
============================== ============================================
Read and write waiting at one  The write is taken first. The read is taken
edge                           after the write's response is accepted, so a
                               read of the same register returns the value
                               after the write. The order is decided at the
                               edge at which the slave is idle. A read that
                               waits alone at that edge is taken on the
                               next edge, even if the write is then
                               complete.
Write address without its data The read is taken. The write waits until its
and a read                     data is valid.
AXI tap window and tap loader  The loader is served first. The AXI access
on SRAM port 0 in one cycle    waits one or more cycles and then completes.
Write to a tap set that either SLVERR, the SRAM is unchanged, whether the
channel selects                set is loaded or its copy is still pending.
Write to the set that a copy   SLVERR until the copy ends.
is reading, after its channel
has selected another
Write to a set that a channel  Accepted. The channel's tap registers keep
has left                       the copy already made.
Read of a set during its copy  OKAY with the SRAM word.
Write to ``TAP_SET`` while its The loader copies the set that is selected
channel is loading             when its copy starts; a later change clears
                               the flag and is loaded at the next frame.
Descriptor while the previous  Taken. The segment is encoded after the
segment of either channel is   previous one, whose parity, padding and
still being encoded            context are complete first.
Segment for a frame before     Consumed, not written, counted in
the fill frame (late)          ``STAT_LATE``.
Segment for a frame after the  Stalls the stream until the fill frame
fill frame                     reaches it.
Segment still being written at Not granted, counted in ``STAT_LATE``.
its frame's commit
Overlapping segments in one    The later one's symbols and profile win.
frame                          If the later one is cut at the commit and
                               not granted, the overlapped mini-slots keep
                               the earlier one's grant and profile, and
                               their symbols are free.
Status event and a read of its Order free: the read returns the count
counter in one cycle           before or after the event.
Frame strobe during a          The strobe is checked as usual and valid
resynchronization              stays low in its frame. A fault found at it
                               is served by the handshake in progress or by
                               one more after it, and output resumes at the
                               first frame committed after the last
                               handshake.
Strobe during a sym reset      Ignored; valid low.
Strobe on the edge on which    Order free: ignored, so that tracking starts
``sym_rst_n`` rises or the     at the next strobe, or taken as the first
four edges after it (five if   strobe after the reset. The frame check
a synchronizer goes            leaves reset two sym_clk edges after the
metastable, and up to two      timebase, so a strobe on the third or fourth
more after a sym reset         edge can be taken by the timebase and the
shorter than two sym_clk       core but not checked, and that frame is then
cycles)                        dropped with a resynchronization.
Strobe in the first two        Order free in the same way: the frame check
sym_clk edges after the core   leaves reset two sym_clk edges after the
domain leaves a core reset     core domain does, so the first frame can be
(three if a synchronizer goes  dropped with a resynchronization.
metastable)
Access during a core reset     Core registers and the tap window: SLVERR,
                               read data 0. ``ID``: OKAY. An access to a
                               core register that is in progress when the
                               reset starts answers SLVERR, or OKAY if the
                               reset starts in the last core_clk cycle
                               before the answer. A tap window access that
                               is waiting for the SRAM when the reset
                               starts answers SLVERR, and a write then
                               changes nothing. A write that had reached
                               the SRAM but was not yet answered when the
                               reset started can answer SLVERR with its
                               word written, and so can a write whose turn
                               on the SRAM falls on the edge on which the
                               reset starts. Software therefore writes a
                               tap word again after a cut write.
Access during an AXI reset     No handshake; ``awready``, ``wready``,
                               ``arready``, ``bvalid`` and ``rvalid`` are
                               low. An access in progress is abandoned
                               without a response. A write in progress may
                               or may not have been applied, so software
                               writes it again.
First access after a core      Completes normally. Core registers and the
reset                          tap window answer as outside the reset from
                               the edge given in section 2.
First access after an AXI      Taken within the bound of section 1.2, and
reset                          completes normally.
First access after a sym reset AXI accesses are not affected. A segment is
                               accepted into the skid buffer and stalls
                               until the first strobe after the reset makes
                               the fill frame known.
MAC word during a core reset   Not accepted (``mac_tready`` low).
MAC word on the first edges    Not accepted until ``mac_tready`` rises
after a core reset             (section 1.1). Words before the next one
                               with ``mac_tuser`` high are then discarded.
============================== ============================================
