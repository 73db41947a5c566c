.. ==========================================================================
.. plan.rst
.. Passaic-SCTX specification, floorplan and clocking
.. ==========================================================================

==========================================
Passaic-SCTX S-CDMA Burst Transmitter
==========================================

1 Design
========

Passaic-SCTX is the S-CDMA upstream burst transmitter of the cable modem
chip. One instance serves two upstream channels (0 and 1), and the chip
carries two instances. Granted bursts arrive from the upstream MAC on a
32-bit stream as frame segments. They are Reed-Solomon coded, scrambled,
trellis coded where the profile asks for it, and mapped to constellation
level indices. The framer writes the symbols into per-channel frame buffers
in mini-slot order. At each frame the readout loads one spreading interval at
a time into a 128-entry symbol register, the spreader sums the spread codes
into chips, and a 24-tap complex pre-equalizer per channel shapes them. The
chips cross to the symbol clock through one small FIFO per channel and leave
as 12-bit I and Q at 5.12 Mchip/s per channel.

The block is flat, in sky130hd, with nine SRAM macros. Its single level and
top module are named ``passaic_sctx``.

1.1 Terms
---------

The terms below are used throughout.

=================== ========================================================
Term                Meaning
=================== ========================================================
K                   Spreading intervals per frame, 1 to 32 (``FRAME.K``)
C                   Codes per mini-slot, 2 to 32 in powers of two
M                   Mini-slots per frame, 128 / C
frame number        The mini-slot number of the first mini-slot of a frame,
                    as given by ``frame_minislot`` at its strobe (16 bits,
                    modulo 65,536); consecutive frames differ by M
frame index         frame number / M, so consecutive frames differ by 1
chip position       Chips since the frame's strobe on the sym_clk side
segment             The part of one burst that lies in one frame
profile             One of eight burst profiles (modulation, coding, gain)
=================== ========================================================

2 Function
==========

2.1 Segments
------------

The MAC splits every burst at frame boundaries and sends one segment per
frame that the burst occupies. All segments of both channels for frame F+1
are sent before any segment for F+2. A segment is a descriptor of two words
followed by its payload bytes, packed four to a word with the first byte in
bits 31:24. ``mac_tuser`` is high on descriptor word 0 and ``mac_tlast`` is
high on the last word of the segment (descriptor word 1 when the payload is
empty).

The descriptor fields are given in the table below.

======== ======= ===========================================================
Word     Bits    Field
======== ======= ===========================================================
0        31:16   frame number of the frame that the segment fills
0        15      channel
0        14      open: first segment of a burst
0        13      close: last segment of a burst
0        12:10   profile, 0 to 7
0        9:0     reserved, written as 0
1        31:20   payload bytes, 0 to 4,095
1        19:13   reserved, written as 0
1        12:6    mini-slot count, 1 to 64
1        5:0     first mini-slot within the frame, 0 to 63
======== ======= ===========================================================

The segment's mini-slots are ``first`` to ``first + count - 1``. A
descriptor whose mini-slots run past M - 1, or whose count is 0, is an error:
the segment is consumed, nothing is written, and ``STAT_ERR.DESC`` counts it.
A descriptor error is found before the frame number is compared, so the
segment is consumed and counted in ``STAT_ERR.DESC`` alone, whatever its
frame number, also while the fill frame is unknown.

The ingress frames segments by the payload byte count. A word whose
``mac_tuser`` or ``mac_tlast`` disagrees with that framing is counted in
``STAT_ERR.FRAMING`` and otherwise handled by the byte count. After a core
reset the ingress discards words until one with ``mac_tuser`` high. Words
discarded after a core reset are not counted in ``STAT_ERR.FRAMING``.

2.2 Acceptance by frame number
------------------------------

The core keeps a fill frame, the frame number whose buffers the framer is
writing. A segment is compared with it when its descriptor reaches the
framer:

* equal: the segment is encoded and written;
* earlier (the 16-bit difference, segment minus fill, is negative): the
  segment is late, is consumed without touching the encoder, and
  ``STAT_LATE`` counts it for its channel;
* later: the stream stalls (``mac_tready`` low once the skid buffer is full)
  until the fill frame reaches it.

Until the core has seen its first strobe after a core or sym reset, the fill
frame is unknown and segments stall. While ``CTRL.ENABLE`` is 0 the fill frame
is held unknown as well, so segments stall and no frame is committed. The sym
side then finds no FIFO entry at each strobe and requests a
resynchronization, so valid stays low and ``STAT_ERR.RESYNC`` counts once per
frame. A change of ``CTRL.ENABLE`` to 1 takes effect at the next frame count
change that the core sees. Clearing ``CTRL.ENABLE`` stops commits. Frames
already committed are still sent.

A segment is granted when its last symbol has been written while its frame is
still the fill frame. Its mini-slots are then marked in the frame's mini-slot
table with their profile. A segment that is still being written when its
frame is committed (section 2.7) is not granted and counts as late, although
it has passed through the encoder.

2.3 Encoding
------------

Each channel has an encoder context: Reed-Solomon codeword position and
parity, scrambler state, trellis state and the leftover bits that did not
fill a symbol. A segment with ``open`` set clears its channel's context
first and loads the scrambler seed of its profile. The context otherwise
carries over from the channel's previous segment, so a burst's codewords
run on across frames. Segments of the two channels may interleave.

The steps below are applied to the payload bytes in order.

**Reed-Solomon.** GF(256) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 and alpha = 0x02. The generator of a profile with
T correctable bytes is g(x) = (x - alpha^0)(x - alpha^1) ... (x - alpha^(2T-1)),
with coefficients g[0] to g[2T-1] below the leading 1. The encoder is
systematic: for each data byte d, f = d xor r[2T-1], then
r[j] = r[j-1] xor f*g[j] for j = 2T-1 down to 1 and r[0] = f*g[0]. Data
bytes pass through. After ``PROFILE.KBYTES`` data bytes of a codeword the
parity bytes r[2T-1], r[2T-2], ... r[0] follow, and the register is cleared.
When a segment with ``close`` set ends with a partly filled codeword, its
parity follows as well (shortened last codeword). With T = 0 no parity is
added.

**Scrambler.** Every byte out of the Reed-Solomon encoder, data and parity,
is scrambled bit by bit from bit 7 to bit 0 with the 15-bit state s:
r = s[14] xor s[13], the output bit is the input bit xor r, and s becomes
{s[13:0], r}. The state is loaded with ``PROFILE.SEED`` at an open segment.

**Bit grouping.** The scrambled bits form one stream, most significant bit
of each byte first. Each symbol takes the next n bits, where n is the
modulation's bits per symbol b, or b - 1 with trellis coding. The first bit
taken is the most significant bit u[n-1] of the group.

**Trellis.** With ``PROFILE.TCM`` set, the group u is coded by an eight-state
systematic feedback encoder with state t[2:0]. The coded bit is y = t[0];
the symbol's b bits are {u[n-1:0], y}. The state then becomes
t[0] = t[1], t[1] = t[2] xor u[0], t[2] = t[0] (old values on the right),
which has the parity-check polynomials h0 = 1 + D^3 and h1 = D^2, with D a
delay of one symbol.

**Mapping.** The b bits split into bi bits for I (the upper bits) and bq
bits for Q (the lower bits). Each part is a Gray code of its level index l
(l = g xor g>>1 xor g>>2 xor g>>3). The symbol is stored as one byte with the
I level in bits 7:4 and the Q level in bits 3:0.

The modulations are given in the table below.

====== ========== ==== ==== ==== ========
Code   Modulation b    bi   bq   Levels
====== ========== ==== ==== ==== ========
0      QPSK       2    1    1    2 x 2
1      8QAM       3    2    1    4 x 2
2      16QAM      4    2    2    4 x 4
3      32QAM      5    3    2    8 x 4
4      64QAM      6    3    3    8 x 8
5      128QAM     7    4    3    16 x 8
====== ========== ==== ==== ==== ========

**Segment end.** When a segment with ``close`` set ends, the parity of a
partly filled codeword is emitted, and any leftover bits are padded with
zeros to one last symbol. The trellis state is not flushed. A segment
without ``close`` keeps its leftover bits for the channel's next segment.

2.4 Payload bytes of a segment
------------------------------

The MAC chooses each segment's payload bytes so that its symbols fit its
mini-slots. The capacity is count x C x K symbols. For a segment without
``close`` the MAC sends the largest number of bytes whose symbols,
including the parity bytes emitted inside the segment, fit the capacity.
For a closing segment it sends the rest of the burst, which must fit. The
reference model computes both.

Symbols beyond a segment's capacity are dropped, and ``STAT_ERR.OVERFLOW``
counts the segment once.

2.5 Frame buffers and symbol order
----------------------------------

Each channel has two frame buffers, selected by the least significant bit of
the frame index. A buffer is two 512x32 macros: macro A holds codes 0 to 63
and macro B codes 64 to 127. The symbol of code c and interval j is byte
c mod 4 (byte 0 in bits 7:0) of word j x 16 + (c mod 64) / 4.

Symbols fill a segment's mini-slots in order, and each mini-slot code first:
symbol s of mini-slot m (within the frame) goes to code m x C + (s mod C) and
interval s / C. After the segment's last symbol the framer writes the byte
0x00 into every remaining position of its mini-slots, so that a granted
mini-slot is always fully written.

Each buffer has a mini-slot table with a granted bit and a profile for each
of its 64 mini-slots. The table is cleared when the buffer becomes the fill
buffer. A later segment that overlaps mini-slots of an earlier one in the
same frame overwrites them.

2.6 Readout and gain
--------------------

For interval j of a frame, the readout reads the 32 words of the interval,
two per cycle (A and B), and loads eight symbol register entries per cycle.
The entry of code c is the value pair (vI, vQ):

* if the mini-slot c / C is not granted, vI = vQ = 0;
* otherwise, with the mini-slot's profile, levels LI = 2^bi and LQ = 2^bq,
  amplitudes aI = 2 lI - (LI - 1) and aQ = 2 lQ - (LQ - 1), and
  vI = clamp((aI x G) >> 4), vQ = clamp((aQ x G) >> 4), where G is
  ``PROFILE.GAIN`` (0 to 255), >> is an arithmetic shift and clamp limits
  to -127 to 127.

The profile's modulation and gain are read for each batch of chips
(section 2.11), so a change takes effect at a batch inside an interval.
Change a profile only while no committed frame uses it.

2.7 Codes and spreading
-----------------------

The base sequence b[0] to b[126] is the output of a seven-bit register r,
started at all ones: b[i] = r[6], then r becomes {r[5:0], r[6] xor r[5]}.
Its first bits are 1111111000000100. Code 0 has all 128 chips +1. Code p,
1 to 127, has chip t = +1 if b[(t + p - 1) mod 127] = 0 and -1 otherwise,
for t = 0 to 126, and chip 127 = +1.

With hopping, logical code c (1 to 127) of interval j is sent as physical
code ((c - 1 + h) mod 127) + 1, and code 0 is not moved. The hop phase h of
a channel is

    h = ((frame index) x K + j + HOP_SEED) mod 127

with the frame index taken as (frame number) >> log2(M), so that it follows
the timebase alone and is restored from the frame number after any reset or
clock stop. Without hopping h = 0. ``HOP_EN`` and ``HOP_SEED`` of both
channels are read on one core_clk edge, when production of a frame starts. A change written during frame F before its
commit point is used from frame F+1, and one written after it from F+1 or
F+2.

Chip t of interval j is the sum over the 128 codes of the entry's value
times the code chip, for I and Q apart. The spreader passes
(sumI >> 3, sumQ >> 3), 12 bits each with an arithmetic shift, to the
equalizer. The sums lie within +-16,256.

2.8 Pre-equalizer
-----------------

Each channel has a 24-tap T-spaced complex FIR. With input chips x[n] in
the channel's order and taps w[0] to w[23],

    yI[n] = sat12((sum wI[k] xI[n-k] - wQ[k] xQ[n-k]) >> 11)
    yQ[n] = sat12((sum wI[k] xQ[n-k] + wQ[k] xI[n-k]) >> 11)

where sat12 limits to -2,048 to 2,047. Tap k of set S is word S x 24 + k of
the tap SRAM, with wI in bits 27:16 and wQ in bits 11:0, each 12-bit
signed (2,047 is just under unity). Bits 31:28 and 15:12 are ignored.

The delay line runs on across consecutive active frames of a channel. It is
cleared before the first chip of a frame that follows an idle, tail or
dropped frame of that channel, and after any reset.

When an active frame of a channel is followed by a frame in which the
channel has no granted mini-slot, that next frame is a tail frame: the
equalizer runs for 23 more chips with zero input, and those 23 chips leave
at the start of the frame as its chips 0 to 22. A frame that follows a
tail, idle or dropped frame with no granted mini-slot is idle and sends
nothing.

2.9 Tap sets
------------

The tap SRAM holds ten sets of 24 words (words 240 to 255 are free). Each
channel selects a set with ``CHn_CFG.TAP_SET``. Each channel keeps a loaded
flag, which a core reset or a write of a different set to ``TAP_SET``
clears. Before the equalizer handles the first chip of a frame (active,
tail or idle), the tap loader copies the selected set into the channel's tap
registers if the flag is clear, and then sets it. The channel's equalizer
clock is opened for the copy, so that an idle channel loads as well.

A selection written during frame F before its commit point is used from
frame F+1. One written between the commit point and the end of F is used
from F+1 or F+2.

2.10 Frame timing and commit
----------------------------

``frame_strobe`` is high for one sym_clk cycle at the start of every frame,
K x 1,024 sym_clk cycles apart, with ``frame_minislot`` giving the frame
number in the same cycle. The sym side passes three counts to the core
through Gray-coded synchronizers: the frame count (4 bits, one step per
strobe), the chip position (12 bits, cleared at each strobe, one step every
8 sym_clk cycles) and a heartbeat (2 bits, one step every sym_clk cycle).
It holds the frame number of the last strobe in a register, which the core
reads after the frame count changes and again before each commit.

The frame count and chip position change on the same sym_clk edge at a
strobe but pass through separate synchronizers, so for some cycles the core
can see one without the other. For four core_clk cycles after each change
of the synchronized frame count the core ignores the chip position.

When the core sees a frame count change, it reads the frame number N of the
current frame. If the fill frame is not N + M, the core is out of step: the
fill frame becomes N + M, its table is cleared, and production is dropped as
in a resynchronization.

The core commits the fill frame when the chip position of the frame before
it reaches K x 128 - 64, the same point for idle and active frames. It
first reads the frame number N again and waits four core_clk cycles, in
which a strobe that met the read would show as a frame count change, and
commits only if the fill frame is N + M. Otherwise it is out of step as
above. The frame count has four bits, so a core_clk stop of a multiple of
16 frames shows no count change and is found by this read. The fill frame
then advances by M. Its new buffer is the one that the frame
being produced is using, so the framer stalls until production of that frame
ends. The MAC therefore has about one frame less 64 chips to deliver a
frame's segments, and each segment must be written by the commit point.

The framer writes the segments of a frame one after another. It spends one
core_clk cycle on each symbol that the encoder yields, dropped ones
included, and on each padding byte, so a segment takes count x C x K
cycles plus those of its dropped symbols, and about four cycles more from
the cycle that its descriptor is loaded. The encoder can be slower. Its
Reed-Solomon stage takes 2T cycles at the start of each segment to build the
generator and two cycles per data byte, so a symbol of n coded bits takes
at least n / 4 cycles, and above four bits per symbol the encoder sets the
pace.

2.11 Production
---------------

Production takes committed frames in order. For each frame and each channel
it writes the channel's chip FIFO with one of:

* an active frame: K x 128 chips;
* a tail frame: 23 chips (section 2.8);
* an idle frame: one idle marker.

The spreader serves both channels in batches of 16 chips (32 chips when
CODES_PER_CYCLE is below 26): it reads one interval of one channel, computes
a batch, then does the same for the other channel. Each chip FIFO entry
holds a kind, a tag (bits 3:0 of the frame index) and 12-bit I and Q. The
kinds are first chip (0), chip (1), last chip (2) and idle marker (3). A
frame of one chip is not possible, since K is at least 1. A frame is
committed only as the frame after the one whose number was read at the
commit. A core_clk stop inside the four-cycle wait can commit from a read
taken before it, but a stop that spans a strobe always empties a FIFO and
ends in a resynchronization, which drops that frame. A tag therefore never
names a frame from before a stop.

2.12 Chip output
----------------

The sym side checks every strobe. A strobe is good when the sym side is
tracking, the strobe comes exactly K x 1,024 cycles after the previous one,
and its frame number is the previous one plus M. At a good strobe each
channel looks at the head of its FIFO:

* a first chip with the frame's tag: chip n of the frame leaves
  2 + 8n sym_clk cycles after the strobe is sampled, with valid high for one
  cycle, until the last chip has left;
* an idle marker with the frame's tag: it is removed and valid stays low for
  the frame;
* anything else, or no entry: valid stays low until the next strobe and the
  sym side requests a resynchronization.

A chip that is due while its FIFO is empty, or a strobe that comes while a
channel is still sending, also leads to valid low until the next strobe and
a resynchronization request. A strobe that is not good starts tracking anew
from itself, keeps valid low for that frame, and requests a
resynchronization. At a strobe that comes while a channel is still sending,
or one that is not good, the chip of the frame in progress that is due on
the edge after the strobe edge still leaves, and valid is low from the next
edge.

Resynchronization is a four-phase level handshake. The sym side raises its
request. The core drops everything it has committed or is producing, stops
writing the FIFOs and raises its acknowledge. The sym side empties both
FIFOs and lowers its request, and the core lowers its acknowledge. The core
then produces again from the first frame that it commits after the
handshake. A stop of either clock therefore ends in dropped frames, never in
a wrong or late chip.

While sym_clk is stopped the core sees the heartbeat stand still. After
eight core_clk cycles without a step it drops production and holds the sym
side of both FIFOs and the frame check in reset, which takes effect at once,
with sym_clk stopped, because the reset is asserted asynchronously. When the
heartbeat moves again the hold is released through the sym link
synchronizer, and the sym side of the link restarts as after a reset. The
hold never reaches the sym reset synchronizer, so the timebase and its
heartbeat run on through it. A stop of sym_clk
must last at least eight sym_clk cycles to be detected; a shorter one is seen
only at the next strobe, and that frame's remaining chips may leave up to
that many cycles late.

2.13 Resets
-----------

Each domain has an asynchronous reset port, asserted at once and released
through a two-flop synchronizer in its domain. What each reset alone does
is given in the table below.

=========== ===============================================================
Reset       Effect
=========== ===============================================================
core_rst_n  Clears the whole core_clk domain, the configuration registers,
            the status counters, the encoder contexts, the tap registers
            and loaded flags, both ends of the chip FIFOs, the sym-side
            frame check and the resynchronization handshake. ``mac_tready``
            is low. AXI accesses to configuration and status registers
            and the tap window complete with SLVERR. The sym-side timebase
            counts run on. The tap SRAM keeps its contents.
axi_rst_n   Clears the AXI slave's handshake state. An access in progress
            is abandoned without a response, and a write in progress may
            or may not be applied. axi_clk stops for the reset and
            restarts with whole pulses. Configuration and traffic are
            otherwise not affected.
sym_rst_n   Clears the sym_clk domain, including the timebase counts, and
            both ends of the chip FIFOs, the core's production, committed
            frames and fill frame, and the resynchronization handshake.
            Valid is low and strobes are ignored. Encoder contexts and
            configuration are kept.
=========== ===============================================================

After a core reset the configuration must be written again. After a core or
sym reset output resumes at the first frame committed after the first strobe
following the reset, and a burst that was cut must be sent again from an
open segment.

The logic that either reset must clear is on two link resets, one in each
domain. It holds both ends of the chip FIFOs, production, the fill frame and
mini-slot tables, the frame check and the resynchronization handshake. Each
link reset has a two-flop synchronizer of its own, which is cleared by the
inputs in the table below and released two cycles of its own clock after the
last of them rises and its first stage is allowed to load.

=========== ======== ====================================================
Link reset  Clock    Cleared by
=========== ======== ====================================================
core link   core_clk ``core_rst_n`` at once, synchronized sym reset
                     through a catch flop and a two-flop synchronizer
                     on core_clk; after its release it is held in reset
                     while the sym link's wait flop shows set through a
                     two-flop synchronizer on core_clk
sym link    sym_clk  synchronized core reset and synchronized sym reset
                     at once, sym hold; after a sym reset its first stage
                     loads only once the core link has been seen in reset
=========== ======== ====================================================

The other domain's reset is taken at the output of its synchronizer's scan
bypass, never from its port, so ``sym_rst_n`` reaches only the sym reset
synchronizer and ``core_rst_n`` only synchronizers on core_clk. In shift
that output is the other reset port itself, and the core link takes it
without the extra synchronizer, so no shifting flop drives a clear pin.

The core link feeds logic that only the core reset clears, so a sym reset
must reach it on a core_clk edge (section 6). The core link therefore
asserts just after the second or third core_clk edge after the sym reset
synchronizer's output falls, and only while core_clk runs. The catch flop
ahead of that synchronizer is cleared by the sym reset at once and set on
the next core_clk edge, so it holds a sym reset that comes and goes while
core_clk is stopped, and the core link then asserts after the second edge
once core_clk restarts. It stays low for at least three core_clk cycles.

Until the core link has been in reset, the sym link must stay in reset,
because the core end of the link still holds its write pointer and entries
from before the stop. A wait flop on sym_clk is set by the sym reset, and
a two-flop synchronizer on sym_clk takes the core link reset. While the
wait flop is set and that synchronizer shows the core link out of reset,
the sym link synchronizer's first stage keeps loading 0. Once the core
link shows in reset, the wait flop clears and the sym link is released two
sym_clk cycles later. A two-flop synchronizer on core_clk takes the wait
flop, and while it shows the wait set the core link is held in reset after
its own synchronizer has released it. The core link therefore stays in
reset until the sym side has seen it there. A stop of either clock at any
point of this exchange lengthens it but cannot end it early or lose it,
and once both clocks run valid stays low until output resumes at the first
frame committed after both links leave reset. The hold is off in shift.

With both clocks running and a sym reset of two sym_clk cycles or more, the
core link is in reset before the sym reset synchronizer releases. The wait
flop then clears one sym_clk cycle after that release, and its core_clk
synchronizer shows this by the fourth core_clk edge after it, before the
core link's own synchronizer releases on the fifth. Neither link's release
is then delayed, except the core link's by one core_clk cycle when that
synchronizer goes metastable. A shorter sym reset can delay the sym link's
release by up to two sym_clk cycles and the core link's by up to three
core_clk cycles, and the core link still leaves reset no later after the
sym link than without the hold. A sym reset therefore always clears both
ends of the link before the sym end leaves reset.

The sym link feeds no logic that the core reset leaves running,
so the core reset clears it at once, with no clock, because a synchronizer
clears both its flops asynchronously. Two bounds hold that path: the path
from a reset port to its synchronizers is held to one core_clk period, and
the path from a synchronizer's output to the other domain's link
synchronizer is held to one core_clk period by the bound on crossings
between sym_clk and the core clocks (section 6). The sym link therefore
asserts within two core_clk periods, two clear-to-output delays and its
tree's insertion delay of ``core_rst_n``. The frame check on the sym link
leaves reset two sym_clk cycles after the sym timebase, and the interface
gives the strobes that this makes free in their order.

3 Throughput
============

The spreader is shared by both channels and computes chips in batches per
channel. A batch costs one interval read (16 cycles of addresses, 3 cycles
of read and load latency, 2 cycles to switch channel) and then
ceil(128 / CODES_PER_CYCLE) cycles per chip. The required rate is
2 x 5.12 = 10.24 Mchip/s, which is one chip pair per 14.65 core_clk cycles.

The sustained rate across the accepted sizing range is given below.

=============== ========= ====== ======================== ========= =========
CODES_PER_CYCLE Cycles    Batch  Cycles per batch pair    Available Mchip/s
                per chip
=============== ========= ====== ======================== ========= =========
24 to 25        6         32     2 x (21 + 192) = 426     469       11.3
26 to 31        5         16     2 x (21 + 80) = 202      234       11.9
32 to 42        4         16     2 x (21 + 64) = 170      234       14.1
64              2         16     2 x (21 + 32) = 106      234       22.6
=============== ========= ====== ======================== ========= =========

Each equalizer needs 96 real multiplies per chip and has eight multipliers,
so it takes 12 cycles per chip against the 14.65 available. A tap load costs
about 30 cycles at a frame boundary, which the chip FIFO and chip buffer
cover.

4 Memories
==========

Eight sky130_sram_2kbyte_1rw1r_32x512_8 macros hold two frames per channel,
and one sky130_sram_1kbyte_1rw1r_32x256_8 holds the tap sets. A frame buffer
is either being written or being read, never both, so every macro uses port
0 alone and port 1 is tied off. The tap SRAM's port 0 serves the tap loader
and the AXI window, the loader first.

Read data leaves port 0 0.38 to 0.53 ns after the falling edge in the
typical view, 0.58 ns with the 10% derate for a typical-only view. It is
registered at the next rising edge with no logic in between. The macros
have a typical view only, so every timing figure through them is an
estimate.

5 Clocks and Resets
===================

The clocks are given in the table below.

=========== ======================================= ======= ============== ======
Clock       Source                                  Period  Uncertainty    Modes
                                                    (ns)    setup / hold
                                                            (ns)
=========== ======================================= ======= ============== ======
core_clk    port ``core_clk``                       13.333  0.400 / 0.050  func
axi_clk     generated, edges 1 2 5 of core_clk at   26.667  0.800 / 0.050  func
            the axi_clk gate output
sym_clk     port ``sym_clk``                        24.414  0.733 / 0.050  func
scan_clk    port ``scan_clk``                       40.000  1.200 / 0.050  shift
=========== ======================================= ======= ============== ======

core_clk feeds a free branch and the root clock gates ``enc``, ``spread``,
``eq0``, ``eq1`` and ``axi``. Each gate opens on its grant event and closes
when its logic is idle. The grant events are an accepted segment descriptor
(``enc``), the start of production of a frame with any granted mini-slot of
either channel (``spread``), and the start of an active or tail frame of the
channel or a tap load (``eq0``, ``eq1``). The gated branch is clocking
within four core_clk cycles of its grant, which an assertion in the clock
control checks in every bench run. Each enable flop sits beside its gate at
the clock root, so the enable has 13.3 - 3.5 ns against the tree behind the
gate.

On the free branch, synthesis gates every register group of four or more
flops that shares an enable. The framer's mini-slot tables (1,024 flops)
load one slot at a time, so their enables are too narrow for that, and they
sit behind a gate of their own that opens only on a grant or a table clear.
An assertion checks in every bench run that the tables are clocked on no
other cycle.

The read-capture register of each SRAM wrapper (32 flops, 288 in all) sits
behind a gate of its own as well. A flop beside the gate registers the
macro's read (enabled and not writing), so the gate opens exactly on the
cycle after a read, and the register holds its data until the next read.
The flops keep ``dout0`` as their only D input. Two assertions check in
every bench run that the capture clock pulses on every cycle after a read
and on no other cycle. The macros' ``clk0`` pins stay on the free branch.

axi_clk is core_clk divided by two with a root clock gate whose enable flop
toggles every cycle, so the branch has the same tree and insertion delay as
the other gated branches, and every pulse is a whole core_clk high phase.
The AXI reset reaches the enable flop through a core_clk synchronizer and
clears it on a core_clk edge, never through a clear pin, so the enable
changes only while core_clk is high and the gate's latch is closed. An
assertion checks this in every bench run.
axi_clk is forwarded on ``axi_clk_out``, and the AXI port budgets count from
the mean arrival of axi_clk at the block's registers. The configuration
registers are clocked by axi_clk and reset by the core reset.

There are two modes, ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1, the clock muxes at the core and sym roots select
scan_clk, and every clock gate passes the clock through its test enable
(``scan_en``). Every reset synchronizer is bypassed, the link synchronizers
included, so each reset port drives its domain's trees directly. The core
and sym link trees then follow ``core_rst_n`` and ``sym_rst_n`` together,
and the sym hold and the wait flop are kept off the sym link tree because
they are functional flops. In this mode the reset ports are timed as ordinary inputs
against scan_clk, with the port budgets of ``constraints/shift.sdc``.

6 Crossings
===========

core_clk and axi_clk are synchronous and their paths are timed. Every other
crossing is listed below. Bounds on asynchronous paths are
``set_max_delay -ignore_clock_latency`` of at most one core_clk period with
``set_false_path -hold``.

================================ ============ ==================================
Crossing                         From / to    Scheme
================================ ============ ==================================
Frame count, chip position,      sym to core  Gray counts through two-flop
heartbeat                                     synchronizers
Frame number of the last strobe  sym to core  held register, read after the
                                              synchronized frame count changes
                                              and before each commit, each
                                              read followed by four cycles
                                              without a count change
Chip FIFO pointers               both ways    Gray pointers through two-flop
                                              synchronizers
Chip FIFO entries                core to sym  flop array, read behind the
                                              synchronized write pointer
Resynchronization request and    both ways    four-phase levels through
acknowledge                                   two-flop synchronizers
Sym hold                         core to sym  asynchronous assertion, release
                                              through the sym link synchronizer
Frame configuration (K, C)       axi to sym   static: written only while
                                              ``CTRL.ENABLE`` is 0
Reset ports                      outside      reset synchronizers of their own
                                              domain
Synchronized sym reset           sym to core  catch flop and two-flop
                                              synchronizer into the core link
                                              synchronizer
Core link reset                  core to sym  two-flop synchronizer into the
                                              sym link's wait after a sym reset
Sym link wait                    sym to core  two-flop synchronizer, holding
                                              the core link in reset
Synchronized core reset          core to sym  asynchronous assertion, release
                                              through the sym link synchronizer
================================ ============ ==================================

No crossing uses a toggle, because a stopped clock would miss an even number
of events.

6.1 Reset assertion
-------------------

A reset clears its flops at a moment unrelated to any clock. Logic that the
same reset does not clear, and whose clock runs, must not take those flops'
outputs on that moment, or two receivers of one event can disagree. Every
such path is isolated as given in the table below, and
``scripts/reset_crossings.py`` checks the RTL for any other.

=========== ================================= ================================
Reset       Running logic that it does not    Isolation
            clear
=========== ================================= ================================
sym_rst_n   core logic on the core reset      The core link takes the sym
            alone (ingress, encoder, segment  reset through a core_clk
            writer, root gate enables, status synchronizer and changes on
            counters), fed by the core link   core_clk edges.
core_rst_n  AXI slave                         One flop on core_clk takes the
                                              core reset. Each access is
                                              decided in registers and
                                              answered one axi_clk cycle
                                              later, with SLVERR for core
                                              registers once that flop shows
                                              the reset.
core_rst_n  tap SRAM port                     The window's turn on port 0 is
and                                           one flop without reset, which
axi_rst_n                                     also selects the address. The
                                              address, data and mask come
                                              from registers without reset.
                                              The raw core reset stops a turn
                                              on the next edge.
axi_rst_n   configuration registers (core     A write is decided in one flop
            reset)                            on the core reset and applied
                                              on the next edge from the held
                                              access.
axi_rst_n   axi_clk gate                      The enable is cleared on a
                                              core_clk edge (section 5).
core_rst_n  sym side of the chip FIFOs,       The entries have no reset, so
            until the sym link clears         an entry read before the sym
                                              link clears holds a whole chip.
                                              The cleared write pointer shows
                                              on the sym side two sym_clk
                                              edges later at the earliest,
                                              after the sym link has cleared.
=========== ================================= ================================

A flop that takes a changing input alone has at least half a core_clk cycle to
settle before its output is used. The window's turn, the held access and
the axi_clk gate enable have no reset for this reason, and each follows its
inputs within one core_clk edge of a reset. The chip FIFO entries have no
reset either, and are read only behind the write pointer. The frame
buffers are written by logic on the core and core link resets, and a write
that a reset cuts can leave a word mixed. No frame reads it, because either
reset drops every frame and clears the mini-slot tables.

7 Sizing
========

``CODES_PER_CYCLE`` sets the spreader's lanes and the symbol register's
columns. It is set once, after the first synthesis, to bring the cell count
nearest 38,000 within the accepted 24 to 64.

The first synthesis gave the counts below. Every value lies above 38,000,
because the equalizers (about 7,400 cells each), the 2,048-bit symbol
register and the mini-slot tables do not scale with the parameter.

=============== ======== ================ ====================================
CODES_PER_CYCLE Cells    Cycles per chip  Bench
=============== ======== ================ ====================================
24              48,412   6                not run
26              46,695   5                chip FIFO runs dry after a tap load
28              46,976   5                not run
30              47,251   5                not run
32              47,091   4                every run passes
=============== ======== ================ ====================================

At five cycles per chip, a batch of the other channel takes 101 cycles,
which the eight-entry chip FIFO and a one-batch chip buffer do not cover once
a tap load falls at the frame boundary, although the average rate of
section 3 is met. ``CODES_PER_CYCLE`` is therefore 32, 0.8% above the
smallest count.

8 Floorplan
===========

The outline is a 1.4:1 landscape rectangle at 46% starting utilization
(standard cells, taps and macros over the core). The macros cover
2.467 mm2, the synthesized cells with scan flops 0.595 mm2 and the tap
cells 0.064 mm2, so the core is (2.467 + 0.595 + 0.064) / 0.46 = 6.80 mm2,
3084.3 um by 2203.2 um. With a 10 um margin the die is 3104.5 um by
2225.0 um.

The regions below follow the data flow from the north edge to the south
edge.

============= ==============================================================
Region        Contents
============= ==============================================================
West column   Channel 0 frame buffers, four 512x32 macros stacked 20 um in
              from the core edge, mirrored so that the port-0 control face
              (clk0, csb0, web0, addr0) faces the centre. The two macros of a
              frame turn their data faces toward one shared channel of at
              least 80 um, which holds the fenced read-capture flops.
East column   Channel 1 frame buffers, the mirror image.
North centre  Tap SRAM (data face south), AXI registers, ingress, RS
              encoder, scrambler, trellis and mapper.
Centre        Framer, symbol register, code generator, spreader, chip
              buffers, clock roots and root gates.
South centre  Equalizers (eq0 west, eq1 east), chip FIFOs, the sym_clk
              domain and the output registers beside their pins.
============= ==============================================================

Every macro keeps a halo that the placer does not fill, except where a
capture fence lies. Signals route on met1 to met4, and met5 carries power
only. The grid is met1 rails, met4 vertical straps and met5 horizontal
straps, joined to each macro's met4 supply pins.

9 Budgets
=========

The main timing budgets at ss_100C_1v60 with 5% OCV are given below.

======================== ===================================================
Path                     Budget
======================== ===================================================
core_clk register to     13.333 - 0.400 uncertainty; at most one adder tree
register                 level group or one 12x12 multiply per stage
Frame buffer read to     6.667 - 0.58 macro (derated) - 0.40 uncertainty -
capture flop             setup, about 5.4 ns
Root gate enable         13.333 - 3.5 tree - 0.4, flop beside the gate
Insertion delay          port and trunk to the root 1.0, root mux and gate
                         0.9, distribution 1.6; at most 3.5 ns
Skew per functional      at most 0.6 ns, macro clock pins included
domain
Reset release            recovery at ss, removal at ff, against the trees
Strobe to first chip     2 sym_clk cycles, fixed
Grant to gated clock     at most 4 core_clk cycles
======================== ===================================================

The farthest clock sinks are the macros' clk0 pins at the inner faces of the
columns, about 1.3 mm from the centre, so the clock root sits at the centre
of the core and the core_clk pin at the north centre.
Global placement keeps a window of 300 by 260 um at the core centre at most
30% full, so that the root cluster of clock gates and trunk buffers, about
13,000 um2, finds room there without packing the logic around it.
