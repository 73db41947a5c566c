.. ==========================================================================
.. r18_release_run.rst
.. Release run from a clean checkout of 836e790
.. ==========================================================================

=============================
Run r18: Release Run for 1.0
=============================

``make signoff`` ran from a clean clone of commit ``836e790`` with an empty
build folder, at the pinned count of 8 threads, with ``RUN_NAME=r18``. The
design is that of run r16. Two flow changes follow from a reading of run
r16's sign-off reports, each judged on r16's own databases before this run
started (sections 1 and 2). Run r17, a clean run of ``fa74065`` (r16's
scripts), shared the machine at a lower priority until it was stopped
(``r17_stopped_run.rst``).

1 Functional setup after the ECO
================================

Run r16's sign-off read -0.871 ns of functional setup at ss, on the paths
from the AXI configuration registers into the hop index of the code
generator, although the ECO's repair had reached +0.022 ns before its
reroute:

.. code-block:: text

   Startpoint: u_axi_regs.cfg_codes_log2[0]_reg (clocked by axi_clk)
   Endpoint: u_code_gen.hop_index[6]_reg (clocked by core_clk)
   4.0230 ^ u_axi_regs.cfg_codes_log2[0]_reg/CLK
   16.6393   data arrival time
   15.7681   data required time
   -0.8712   slack (VIOLATED)

Two causes add up. First, the ECO timed both corners in one session, and
there axi_clk took the slow corner's latency up to its gate at the fast
corner too. Its gate enables read -0.01 ns in that session and +1.02 ns in
a session with the slow corner alone, as sign-off times it. Second, the
flow extracted one set of parasitics with the flow scripts' rules for every
corner, while sign-off extracts the slow corner with the kit's maximum
rules. The same path on r16's final database read -0.531 ns in a one-corner
session with the hand-off SPEF (the flow's rules, the slow corner's
resistances), and -0.871 ns in sign-off, whose wire capacitances on it are
about 5% larger.

The ECO now extracts each corner from the routed database with the kit's
rules for it (maximum at ss, minimum at ff), and repairs timing in
sessions of one corner: setup and hold at ss, then hold at ff, each session
replaying the edits before it. The routing session replays them all. After
the reroute, each corner is timed in a session of its own. Delay cells are
placed ahead of the hold pins that ``repair_timing`` gives up on (RSZ-0064),
as they were for removal.

Timed in this way, r16's ECO database read what sign-off read:

======================================= ============== ==============
Figure at ss                            ECO's check    sign-off
======================================= ============== ==============
functional setup                        -0.869 (317)   -0.871 (323)
slew pins                               125            125
capacitance pins                        15             15
shift hold                              -0.274 (1)     -0.274 (1)
======================================= ============== ==============

On r16's routed database the new ECO gave, before its reroute:

========================================= ================ =================
Figure                                    ECO of r16       this ECO
========================================= ================ =================
setup at ss before repair                 -0.510           -0.802
setup at ss after repair, edits estimated +0.022           -0.010
hold at ff before repair                  -0.235 (8)       +0.020
shift hold at ss after repair             -0.236 (1)       +0.369
slew pins at ss after the design repair   9 (flow rules)   127 (kit rules)
========================================= ================ =================

The ECO of r16 timed both corners in one session, and this ECO one corner
a session with the kit's extraction rules. The shift hold miss of r16's
ECO is the endpoint that RSZ-0064 left.

That trial then routed to zero violations through two antenna rounds, but
its session stopped with a Tcl error where it restores the fences, because
the script file had been edited while the session ran. Its timing after the
reroute is therefore not known.

2 Capture flops and dout0 capacitance
=====================================

Run r16 left 10 to 15 frame buffer dout0 pins over their 27.56 fF limit,
worst 44.5 fF at ``u_fb_ch0_buf0_b.u_macro/dout0[23]``. The floorplan
places each capture flop under its pin, but the tree stage's legalizations
pushed the flops along their fences to make room for the tree's buffers and
delay cells. The distance from each of the 256 frame buffer capture flops
to its dout0 pin on r16's databases was:

============ ========= ==========
Database     Mean um   Worst um
============ ========= ==========
floorplan    0.2       0.4
cts          15.8      166.9
final        15.7      166.9
============ ========= ==========

The tree stage now locks these flops (unless repair has resized them)
around each of its legalizations, and gives the tree's cells in those
fences no padding. A first attempt that also locked the tap SRAM's flops
stopped on DPL-0017 in the tap fence, which is half full, and a second
stopped on DPL-0017 in a frame buffer fence, because the gate buffers' six
sites of cluster padding found no gap between the locked flops. With the
committed change, the tree stage on r16's scan database kept the flops
within 0.7 um of their pins, with the same delay cells (258 and 231), the
same post-tree repair and the same area (3,213,625 um2).

3 Stages
========

The stage times, from the file dates, are given below. Run r17 and the trial
ECO of section 1 shared the machine until 20:27 and 21:50, and a CI run at a
lower priority from 20:41 to 22:00.

========= ========== ===================================================
Stage     Minutes    Notes
========= ========== ===================================================
place     45         3,162,880 um2, as in r16
cts       9          3,213,665 um2; capture flops within 0.7 um of their
                     pins (r16: worst 166.9 um)
grt       12         3,236,301 um2
route     63         first detailed route 35 min to zero violations,
                     antenna rounds 28 min; 3,236,776 um2
eco       116        section 4
final     3          filler, GDS, layout picture
views     6
========= ========== ===================================================

The routed database gave, by the ECO's reports on the kit's extraction,
functional setup -0.615 ns at ss on 465 endpoints, and no capacitance
violator at either corner (r16: 16 at the dout0 pins).

4 ECO
=====

The sessions of the ECO on this run's routed database are summarized
below, each report taken in its own session.

============================== ============ ============ ==============
Session                        Check        Before       After repair,
                                                         edits estimated
============================== ============ ============ ==============
shift, both corners            hold, ss     -0.142 (14)  +0.379
                               removal, ss  -0.934 (53)  +0.316
                               hold, ff     -0.175 (37)  +0.100
                               removal, ff  -0.338 (47)  +0.109
design repair, both corners    slew at ss   536 pins     201 pins
functional, ss                 setup        -0.615 (465) +0.011
                               hold         +0.293       +0.487
functional, ff                 hold         +0.062       +0.100
============================== ============ ============ ==============

The design repair resized 510 cells and added 91 buffers. Of the slew pins
left at ss, most are test enables of clock gates (SCE), on the scan_en net,
which the repair skips because the functional constraints hold scan_en by
case analysis. The setup session resized and buffered 21 cells, and the fast
corner's hold session changed none. The reroute destroyed the wires of 407
reset nets, as before, and took about an hour to reach zero violations, and
its two antenna rounds about 45 minutes more.

5 Sign-off
==========

The sign-off of this run, against that of run r16, is given below. Both read
the pending list of r16.

============== ================================= =================================
Check          r16                               r18
============== ================================= =================================
slack, func    setup -0.871 ns at ss (323 of     setup -0.965 ns at ss (333 of
               22,800), same paths               22,800), worst
                                                 ``u_axi_regs.cfg_codes_log2[0]``
                                                 to ``u_code_gen.hop_index[6]``
slack, shift   hold -0.274 ns at ss, one         hold -0.022 ns at ff, one input
               synchronizer input                (``s_axi_wdata[2]``)
electrical     125 slew pins at ss, 10 to 15     217 slew pins at ss (worst
               capacitance pins at dout0         1.256 ns at a tap SRAM input),
                                                 capacitance met
clocks         8 pins over 150 ps at tt, worst   25 pins over, worst 333 ps at
               210 ps                            ``u_axi_regs.access_data[15]``
antenna, ir    pass, 0.05%                       pass, 0.05%
bench,         pass (98.3% / 97.2%, 29 of 30,    pass (98.3% / 97.2%, 29 of 30,
coverage,      19 of 20)                         19 of 20)
mutants
equiv, gatesim pass                              pass
crossings
drc, lvs, rtl  not reached, pass, not reached    drc pass (60 min), lvs pass, rtl
                                                 pass (70 min; 301 of 34,244
                                                 points by 20,000 random cycles)
verdict        not reached                       ``SIGNOFF OPEN``: 25 pass, slack,
                                                 clocks and electrical open
============== ================================= =================================

``make signoff`` took 5 h 28 min (the flow to views 4 h 18 min) and ended
with an error, because the own clock report fails on insertion and skew.
``runs/signoff.csv`` holds this run's figures.

The own checks gave idle power 12.67% (4.905 of 38.712 mW, limit 15%),
stop/restart 42 and 42 stops with 0 mismatches in 94,637 chips, four-state
40 of 40, the floorplan targets met, scan shift through all eight chains (11,106
flops, and a netlist with chain 3 cut failed as it must), and a clock report of
core_clk 4.248 / 0.674 ns, axi_clk 4.287 / 0.450 ns and sym_clk 2.049 /
0.210 ns at ss, all within limits at ff.

6 What the run shows
====================

The ECO now sees what sign-off sees. Its checks after the reroute read
setup -0.964 ns (328 endpoints), 217 slew pins and shift hold -0.021 ns at
ff, against sign-off's -0.965 ns (333), 217 and -0.022 ns.

The capture flop fix holds: no dout0 pin is over its load at any corner.

Setup is not closed. The one-corner repair reached +0.011 ns at ss with the
edited nets estimated, and the reroute then lost about 1 ns on the
configuration paths into the hop index. At the worst endpoint the capture
clock arrives 0.26 ns earlier and the data 0.10 ns later than on the routed
database before any repair, so the repair's gain on that path did not
survive the reroute. Whether the replayed edits, their legalization in the
routing session or the rerouted wires take it back has not been analysed.
(The later analysis in ``r19_release_run.rst``, section 1, finds the capture
clock unchanged and the loss in the repair's estimates and the reroute.)
A repair on the extracted ECO database, followed by a second ECO round, is
the next step.

The slew misses are mostly the test enables of clock gates (SCE). The ECO's
design repair skipped the scan_en net because the functional constraints
hold scan_en by case analysis. With scan_en lifted for that repair as well,
the ECO on r16's routed database left 12 slew pins at ss before its reroute,
against 127 with it held; that change came after this run and has not been
in a whole run.

The clock edge misses grew from 8 to 25 pins, and axi_clk's latest sink
(``u_axi_regs.access_data[15]``) moved from 3.992 to 4.287 ns at ss. The
cause has not been analysed.
