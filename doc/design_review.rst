.. ==========================================================================
.. design_review.rst
.. Findings against the plan and their coverage
.. ==========================================================================

==========================
Passaic-SCTX Design Review
==========================

1 Review of the plan
====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show. Each finding below is fixed in the
specification, and each is covered by a bench run (named after its
``+case`` plusarg) or a flow run. The bench runs are listed in the
testbench's README.

The findings of the first round are given in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
O1, L1 high     A channel 0 burst over two or     Bursts are sent as frame          ``workload`` (bursts over
                four frames stalls the stream,    segments in frame order, and the  two and four frames on
                so channel 1 data for the next    encoder keeps each channel's      both channels)
                frame arrives too late.           context between segments.
O2     high     Idle frames cost one FIFO marker, Frame F+1 is committed at a fixed ``late_commit``
                so the core commits frames far    point, 64 chips before the end
                ahead and a burst for a later     of F, for idle and active frames.
                frame is never sent.
O3     high     The hopping state on a gated      Hop phase computed from the       ``hop_idle``
                branch does not step through an   frame number on the free branch.
                idle frame.
O4     medium   The equalizer delay line keeps    Delay line cleared before the     ``hop_idle``
                the tail of an unrelated burst.   first chip after an idle, tail
                                                  or dropped frame.
O5     medium   A tap rewrite during a copy mixes Copy on a change of selection     ``taps``
                old and new taps; two ports read  only; writes to a selected or
                and write one word.               loaded set are refused; one port,
                                                  loader first.
O6     low      A FIFO entry cannot tell an idle  Each entry carries a kind.        ``late_commit``,
                marker from a first chip.                                           ``hop_idle``
L2     high     A core reset alone clears the     A core or sym reset resets both   ``reset_core``,
                write pointer while the read      FIFO ends, each released by its   ``reset_sym``
                pointer is 7.                     own synchronizer.
L3     high     After a core reset in mid-burst   ``mac_tuser`` marks descriptor    ``reset_core`` (reset
                a payload word is taken as a      word 0; the ingress discards      inside a segment)
                descriptor.                       words until it.
L4     medium   An asynchronous reset of a        axi_clk comes from a root gate    ``reset_axi``,
                divider flop cuts an axi_clk      whose enable the AXI reset clears ``reset_core``; enable
                pulse short.                      on a core_clk edge through a      assertion in every run;
                                                  core_clk synchronizer.            pulse width in timing
L5     medium   A stopped clock misses two toggle Gray counts and a four-phase      ``frame_errors`` (stops
                events, so output resumes two     level handshake, no toggles.      over one and two
                frames late.                                                        strobes)
B1     high     axi_clk through a divider and a   axi_clk on the same gated tree as insertion and skew script
                second mux arrives 5.3 ns late.   the other branches.               after the clock tree
B2     high     Half the macro clock pins face    Port 0 only, control face toward  ``scripts/check_floorplan.py``,
                the die edge, far from the root.  the centre, columns 20 um in.     insertion script
B3     medium   Capture flops far from the dout   Capture flops fenced in each data electrical check in
                pins exceed the pin load limit.   channel under the dout0 pins,     sign-off,
                                                  and locked there through the      ``scripts/check_floorplan.py``,
                                                  tree stage's legalizations.       runs r18, r26, r30, r31
B4     medium   The throughput table left out     Latency added; 32-chip batch      ``workload``
                read, load and switch latency.    below 26 codes per cycle.         (``chip_rate_mcps``)
B5     low      The derated macro read delay is   Budget corrected to about 5.4 ns. timing at ss, macro read
                0.58 ns, not 0.53 ns.                                               paths
====== ======== ================================= ================================= ==========================

2 Second review
===============

A second reading of the plan against the requirements gave the cases below.
Each held for the plan and is fixed in the specification.

====== ======== ================================= ================================= ==========================
Case   Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
R1     high     sym_clk stops for two frame times Strobes are checked for timing    ``frame_errors``
                while core_clk runs; the held     and frame number; a core-side
                chips leave two frames late with  heartbeat watchdog holds the sym
                matching tags.                    side in reset at once.
R2     high     Descriptors carry no frame, so a  The descriptor carries the frame  ``late_commit``
                late or early segment lands in    number: equal is written, earlier
                the wrong frame.                  is dropped and counted, later
                                                  stalls.
R3     high     The equalizer tail of the last    A tail frame of 23 chips follows  ``hop_idle``
                interval is lost when an idle     an active frame when the channel
                frame follows.                    is idle.
R4     medium   Frame count and chip position     Chip position ignored for four    assertion in
                cross apart, so a commit can use  core_clk cycles after each frame  ``sctx_framer``, every run
                the old position with the new     count change.
                count.
R5     medium   A tap set selected while its      Loaded flag per channel, cleared  ``taps``
                channel is idle is never loaded;  by a core reset or a new
                a core reset leaves zero taps.    selection; the eq clock is opened
                                                  for the copy.
R6     medium   After a core reset the hopping    Hop phase defined from the frame  ``reset_core``,
                state restarts out of step with   number at each frame.             ``hop_idle``
                the timebase.
====== ======== ================================= ================================= ==========================

3 Where requests meet
=====================

A reading of the interface as a bench author gave the cases below, where two
requests meet on one address or resource, or a request falls on the first
cycles after a reset. Their outcomes are given in section 2.2 of the
interface. The runs and bench checks that cover each case are given in the
table below. The checks are described in the testbench's README.

================================== ==========================================
Case                               Covered by
================================== ==========================================
Read and write of one register     ``meet`` (paired accesses to profile,
waiting at one edge                status, unmapped, tap, ``ID``,
                                   ``CH1_CFG``, ``FRAME`` and ``CTRL``
                                   registers, refused and partial writes),
                                   paired-access check
Write address without its data and ``meet`` (profile and ``CH1_CFG``),
a read                             paired-access check
Tap window and tap loader on SRAM  ``meet`` (window reads and writes across
port 0                             the copies of frames 3 and 5)
Write to a selected or pending tap ``meet``, ``taps``
set
Write to a set that a channel has  ``meet`` (after three copies),
left, read of a set during its     ``reset_release`` (after the copies
copy                               that follow a core reset)
Descriptor while the previous      ``meet`` (segments of channel 0 back to
segment is still being encoded     back in frame 2, the first closing with a
                                   shortened codeword), ``workload``
Frame strobe during a              ``reset_release`` (core_clk stop that
resynchronization                  leaves the chip FIFOs dry in frame 11)
Strobe on the edge on which        ``reset_release`` (frame 4)
``sym_rst_n`` rises
First access after a core reset    ``CTRL`` read first after every core
                                   reset, ``mac_tready`` check in every run,
                                   ``reset_release``, ``reset_core``
First access after an AXI reset    first-access check in ``reset_axi`` and
                                   ``reset_release``
First access after a sym reset     ``reset_release`` (segments and reads on
                                   the edge that ends the reset)
================================== ==========================================

A write to a set whose copy is running after its channel has moved to
another set, and a tap window access cut by a core reset, depend on the
exact cycle of the other request, so their runs sweep that cycle.
``tap_left`` moves channel 0 off a set at an offset that steps half a chip
slot per frame from the commit point to the strobe, and passes. Three of its
moves fall in a copy, the writes that follow them in the copy are refused,
and no copy takes a written word. ``tap_reset`` starts a core reset at an
offset that steps across the tap copies after the commit point, two sym_clk
cycles per frame and then one per frame inside the first copy, and passes.
A status read that meets a counted event is free in its order, and the case
generator keeps reads clear of it.

``tap_reset`` found a fault in ``sctx_axi_regs``. The core reset clears the
core_clk side of the window's SRAM handshake (``tap_issued`` and
``tap_done``) but not ``tap_pending``, which is on axi_clk. A write still
waiting behind the loader when the reset started was therefore issued to the
SRAM during the reset and answered SLVERR. The window's turn on the SRAM
(now ``tap_go``) also waits for the core domain to leave reset. A write that has reached the SRAM but is not
yet answered when the reset starts still answers SLVERR with its word
written, which section 2.2 of the interface now allows. Where the model
cannot rule that out, the run accepts either word when the write is read
back. With the fix taken out, the run fails in the five frames where the
reset falls inside the first copy.

4 Review of the changes after the freeze
========================================

Two changes after the RTL freeze, the link resets taken from the other
domain's synchronized reset and the read-capture clock gates, were reviewed
in the same way by a reviewer who had only the requirements, the
specification and the interface. No fault was shown in the capture gates.
The findings on the link resets are given in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
F1     medium   The frame check on the sym link   Specification: the strobes on the ``strobe_sym`` (strobe on
                leaves reset two sym_clk edges    edge on which ``sym_rst_n`` rises each edge from one before
                after the timebase. A strobe on   and the four after it, and in the the rise to six after it),
                the third or fourth edge after    first two sym_clk edges after a   ``strobe_core`` (core
                ``sym_rst_n`` rises is taken by   core reset ends, are free in      release stepped across the
                the timebase and the core but not their order, and the first frame  strobe), ``reset_release``
                checked, so the first frame is    may be dropped with a             (strobe on the rising
                dropped.                          resynchronization.                edge)
F2     medium   The specification named the sym   Sections 2.12 and 6 name the sym  stop/restart test (sym_clk
                reset synchronizer for the hold's link synchronizer; the hold never stops)
                release, which would clear the    reaches the sym reset
                heartbeat and never release.      synchronizer.
F3     medium   Read as written, a link           The other domain's reset is taken scan shift script through
                synchronizer's clear could come   at its synchronizer's scan bypass every chain
                from a shifting flop in shift.    output, which is the port in
                                                  shift.
F4     low      "Asserts within two core_clk      Bound restated with two           reset-port and crossing
                periods" left out two             clear-to-output delays and the    bounds in timing
                clear-to-output delays and the    tree.
                link tree.
====== ======== ================================= ================================= ==========================

5 Review of the reset crossing changes
======================================

The changes that isolate reset assertions between domains (specification,
sections 2.13, 5 and 6.1), the commit-time read of the frame number
(section 2.10) and the AXI answers around a core reset (interface,
section 2) were reviewed in the same way by a reviewer who had only the
requirements, the specification and the interface. The findings are given
in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
G1     high     A sym reset that asserts and      A catch flop, cleared by the sym  ``stop_reset`` (sym reset
                releases while core_clk is        reset at once and set on a        inside a core_clk stop of
                stopped is never sampled by the   core_clk edge, feeds the core_clk 17 frames, with chips of
                core_clk synchronizer, so the     synchronizer. The sym link stays  the next frame queued)
                core link keeps its fill frame,   in reset until the sym reset has
                and the sym end reads the core    reached the core link.
                end's entries from before the
                stop.
G2     high     The core reset clears the chip    The FIFO entries have no reset,   ``scripts/reset_crossings.py``
                FIFO entries before it reaches    so an entry read before the sym   (entries allowed with this
                the sym link, so the sym side can link clears holds a whole chip.   reason); no simulation, which
                send a cleared entry with valid                                     has no tree delay
                high.
G3     medium   axi_clk can give one more edge    Interface: the master is reset    ``reset_axi``,
                after ``axi_rst_n`` falls, so a   with ``axi_rst_n``, and the extra ``reset_release`` (the
                master that is not reset can      edge is stated.                   bench master drops its
                split its write channels.                                           valids at each AXI reset)
G4     medium   A core_clk stop inside the        Specification: the                ``stop_commit`` (the stop
                four-cycle commit wait commits    resynchronization that such a     three sym_clk cycles after
                from the read taken before the    stop causes drops that frame.     the commit point commits
                stop.                                                               from the old read, and no
                                                                                    chip is wrong)
G5     medium   A waiting tap write whose turn    Interface: such a write can be    ``tap_reset``
                falls on the edge on which the    written and answer SLVERR.
                core reset starts can be written.
G6     low      A metastable synchronizer adds    Interface: the free strobe edges  ``strobe_sym``,
                one sym_clk edge to the strobes   count one more edge with a        ``strobe_core`` (no
                that are free after a reset.      metastable synchronizer.          synchronizer goes
                                                                                    metastable in simulation)
G7     low      An AXI reset at the decision of a Specification and interface: a    ``reset_axi``
                configuration write can apply it  write in progress at an AXI reset
                without a response.               may or may not be applied.
====== ======== ================================= ================================= ==========================

6 Review of the sym link release
================================

The change that holds the sym link until a sym reset has reached the core
link (specification, section 2.13) was reviewed by a reviewer who had only
the specification, the interface, the integration notes and the RTL of the
clock and reset unit. The findings against its first form, which took the
catch flop or its synchronizer's low output, are given in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
R1     low      A sym reset whose release a       The sym link waits on the catch   reasoning only: no bench
                core_clk stop cuts short leaves   flop alone, which is set only     run stops core_clk between
                the synchronizer low. A second    once its synchronizer shows the   two sym resets
                sym reset during the stop then    reset.
                releases the sym link before it
                reaches the core link.
R2     low      At the restart after R1 the       The same fix: a single flop       reasoning only (the pulse
                catch flop rises and the          drives the term.                  was seen in a short
                synchronizer's output falls on                                      simulation with assumed
                one edge, so the OR can pulse                                       delays)
                the running sym link's clear.
====== ======== ================================= ================================= ==========================

The review found the release timing with core_clk running unchanged over a
sweep of sym resets from 1 to 79 ns at 13 phases each, and no hazard in
the shift mode, with a core reset, or with both resets together.

7 Review of the sym link wait on the core link reset
====================================================

The form of ``3a6bd7c`` failed sign-off's crossing check, because its catch
flop also cleared the sym link synchronizer. In ``7baba38`` the catch flop is
a plain first stage again, and a wait flop on sym_clk holds the sym link
synchronizer's first stage until a sym_clk synchronizer of the core link
reset shows the core link in reset. This form was reviewed by a reviewer
who had the specification, the interface, the integration notes and the
RTL, with a standalone testbench of the clock and reset unit under Icarus
and the top-level bench. The findings are given in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
W1     high     After a sym reset during a        A core_clk synchronizer of the    ``stop_reset_sym`` and
                core_clk stop, the core link's    wait flop holds the core link in  ``stop_reset_sym_after``,
                reset after the restart is a      reset until the sym side has      which fail on ``631fe8b``
                pulse of three core_clk cycles.   seen it. The hold is applied
                If sym_clk is stopped over all of after the last stage of the core
                it, the sym link stays in reset   link synchronizer, so the release
                until the next core reset or sym  with both clocks running is
                reset. In the review's unit       unchanged. Applied at that
                testbench, random stops and       synchronizer's clear, it delayed
                resets locked up in 7 of 1,800    the release, and ``strobe_sym``
                rounds.                           lost frame 28 (302 chip
                                                  mismatches).
W2     low      A sym reset shorter than two      Specification and interface: the  simulation of the unit (the
                sym_clk cycles can release the    free strobe edges count up to two release is unchanged for
                sym link up to two sym_clk edges  more after such a reset.          sym resets of 26 ns or more
                later than before.                                                  in 2,772 runs)
W3     low      The specification and the         With W1 fixed the core link       reasoning
                integration notes said that the   stays in reset until the
                synchronizer always sees the core synchronizer has seen it, and
                link's reset.                     neither document states an
                                                  exception.
====== ======== ================================= ================================= ==========================

The review found no release of the sym link onto a write pointer or
entries from before a sym reset, with core_clk stopped before, during or
after the sym reset, restarted inside it, with short sym resets, a second
sym reset soon after the first, a core reset during the wait, or the sym
hold. It found no new path into a clear pin, no shifting flop on a clear pin
in the shift mode, and no X on the link resets after power-up. Metastability
was not simulated, and no gate-level run was made.

W1 was fixed after this review, in ``97990f6``.

8 Review of the core link hold
==============================

The hold of ``97990f6`` was reviewed by a reviewer who had the
requirements, the specification, the interface, the integration notes and
the RTL of the clock and reset unit. The review used a standalone
testbench of the unit under Icarus with random resets and whole-pulse
stops of either clock (15,000 rounds, 7,000 of them with first stages that
take the old or new value near an edge), release comparisons against
``631fe8b`` over sym resets of 0.05 to 200 ns at random phases, and the
shift mode. The findings are given in the table below.

====== ======== ================================= ================================= ==========================
ID     Severity Failing case                      Fix                               Covered by
====== ======== ================================= ================================= ==========================
V1     low      A sym reset shorter than about    Specification 2.13 gives the      unit comparison only: bench
                26 ns ends before the core link   delay. The core link still        resets last whole sym_clk
                enters reset, so the wait clears  leaves reset no later after the   cycles
                later and the core link leaves    sym link than before.
                reset up to three core_clk
                cycles later than before.
V2     low      ``core_rst_n`` asserted while the Open. Taking the hold into the    unit testbench only
                hold is active clears the wait's  core link synchronizer's last
                synchronizer ahead of the core    stage removes it, but sign-off's
                link synchronizer, so the core    crossing check failed on that
                link reset can rise for the       form, taking the held stage for
                difference of the two clear       the first of a chain of its own.
                paths (0.2 ns in the model).      The pulse comes only as the core
                                                  link enters reset, and every
                                                  flop on it is cleared again.
V3     low      The wait's synchronizer falls on  Open, as V2. The pulse follows    unit testbench only
                the core_clk edge on which a      the edge and ends before the
                second sym reset clears the core  next one.
                link synchronizer, giving a
                pulse of the same kind (4 of
                15,000 rounds).
V4     low      The integration notes and the     Both are updated.                 reasoning
                README still described the
                lock-up of W1.
====== ======== ================================= ================================= ==========================

The review found no lock-up of either link (both released at most 147.2 ns
after the last event) and no release of the sym link without a core link
reset after the sym reset began. Its monitors caught a lock-up with the
hold removed and 20 early releases with the wait removed. With sym resets
of 26 ns or more both links released on the same edges as in ``631fe8b``.
In shift both link resets followed the reset ports. Gate-level timing,
metastability of the catch and wait flops, and the top-level bench were not
part of the review.
