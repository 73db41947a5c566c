.. ==========================================================================
.. r19_release_run.rst
.. ECO rework and release run from a clean checkout
.. ==========================================================================

==========================
Run r19: ECO Rework
==========================

Run r18's ECO met setup at ss before its reroute and sign-off then read
-0.965 ns. This record finds the cause on r18's own databases, gives the
changes to the ECO stage that follow from it and from r18's other misses,
and reports run r19, which took r18's routed database through the reworked
ECO, the final stages and the whole sign-off.

1 Setup lost in r18's ECO
=========================

The worst path of r18's sign-off (``u_axi_regs.cfg_codes_log2[0]`` to
``u_code_gen.hop_index[6]``) was timed at ss on three states of r18's
databases, each in a session of one corner with the kit's maximum
extraction rules:

========================================= ========= ========= =========
State                                     Arrival   Required  Slack
========================================= ========= ========= =========
routed database                           16.719    16.107    -0.612
routed database with the ECO's edits,     16.281    15.860    -0.421
extraction kept on nets whose pins did
not change, new nets estimated
ECO database, extracted                   16.819    15.855    -0.964
========================================= ========= ========= =========

Two causes add up.

The repair's own figure (+0.011 ns) was not what its edits give. The
repair estimates every net that it touches from placement, a resized
driver's nets too, and those estimates lie well below the extraction of
the routed wires. Its edits, replayed on the routed database with the
extraction kept wherever a net's pins did not change, give -0.421 ns.

The reroute then lengthened wires well away from the edits. To get past
DRT-1231 the ECO destroyed the wires of all 407 reset nets, and their
reroute started from 20,493 violations. Between the extractions of the
routed and the ECO database, 1,721 nets gained more than 1 fF, clock trunk
nets up to 22 fF, and every stage of the path above arrived later (0.54 ns
in all). The capture clock arrived at the same time (16.887 and 16.905 ns).
The required time fell by 0.25 ns only because the path now ends on a
falling data edge, whose setup time is 0.759 ns against 0.490 ns for the
rising edge of the routed database. r18's record put this down to the
capture clock, which is wrong.

2 Changes to the ECO
====================

Each change is in ``flow/scripts/eco*.tcl`` and ``flow/config.tcl``.

- Setup is repaired in up to four rounds. After each round, the nets whose
  pins did not change take the extraction back and the rest keep their
  estimates, and the next round starts from there. The repair aims 0.10 ns
  past zero and stops once 0.05 ns is reached with the extraction.
- Routing runs in a session of its own on a checkpoint of the placed edits
  (``eco_placed.odb``). It destroys the wires of every signal net and
  routes them again along their stored guides, keeping the clock wires,
  and a second attempt, should the first stop, destroys the clock wires
  too. A first attempt that keeps every untouched wire can be named in the
  settings, but is not tried (section 3).
- A last shift-mode session repairs hold and removal on all the functional
  edits. In r18 the design repair took delay out of a shift path after the
  shift session had met it (``s_axi_wdata[2]``, -0.022 ns at ff).
- Nets that the design repair leaves over the slew limit get a buffer
  halfway between driver and loads. They are long nets whose driver is
  already large, mostly the AXI write data into the tap SRAM, which runs
  450 um from the north pins around the macro to its data face.
- The design repair may size the scan_clk buffers ahead of the root muxes
  (a buf_2 drove the sym root mux at 1.10 ns in r18). The timing repairs
  still keep them.
- A session at tt, with the kit's nominal rules, finds clock pins over
  0.140 ns and gives each group of them within 100 um a leaf driver of its
  own, of the leaf driver's cell and from the same net. Where the group is
  the whole leaf, the driver moves to it. In r18 the 25 slow clock pins sat
  on three leaves whose drivers were 200 to 750 um from their sinks (the
  sym reset synchronizer, which is placed at its pin, among them).

3 Trials on r18's routed database
=================================

The changes were tried on copies of r18's routed database, each trial at 4
threads from a copy of the scripts. Before routing, with the nets whose
pins changed estimated and the rest extracted, they gave:

======================================== ============ =============
Figure at ss                             r18's ECO    reworked ECO
======================================== ============ =============
setup after the repair                   -0.421       +0.076 (three
                                         (+0.011 as   rounds: -0.290,
                                         it read)     -0.169, +0.076)
slew pins after the design repair        201          0 (9 nets split)
shift removal on the functional edits    not timed    -0.155 (2 pins),
                                                      then +0.287
======================================== ============ =============

A trial route that kept every untouched wire stopped after 2 minutes on
DRT-1231, at ``u_symbol_reg.entry_q[919]_reg/RESET_B`` and
``u_preeq0.m0_sample_q[13]_reg/RESET_B``, cells and nets that the ECO had
not touched and whose neighbours had not moved, although its own pin
access, like a pin access run on the routed database alone, had found
every standard cell pin accessible (``#stdCellPinNoAp = 0``). Keeping
wires is therefore not tried, and the ECO routes every signal net again
along its stored guides.

4 Run r19
=========

A clean clone of ``8b5580c`` was started with ``make route`` at 02:20 and
stopped in global routing at 03:13, because a whole run from a clean
checkout (5.5 hours in r18) could not finish its sign-off within the
working day. Run r19 instead copied r18's build folder into a clone of
``ee570c7`` and ran ``RUN_NAME=r19 make signoff`` there. Every stage up to
routing found its inputs unchanged and kept r18's databases, so r19 is r18
continued from its routed database with the reworked ECO, at 8 threads.

The sessions of the ECO are summarized below, each report taken in its own
session, with the extraction of the routed database and the nets whose
pins changed estimated.

============================== ============ ============ ==============
Session                        Check        Before       After repair
============================== ============ ============ ==============
shift, both corners            hold, ss     -0.142 (14)  +0.379
                               removal, ss  -0.934 (53)  +0.316
                               hold, ff     -0.175 (37)  +0.100
                               removal, ff  -0.338 (47)  +0.109
clock edges, tt                slow leaves  4            two drivers
                                                         moved, two
                                                         added
design repair, both corners    slew at ss   536 pins     0 pins (534
                                                         resized, 103
                                                         buffers, 9
                                                         nets split)
functional, ss                 setup        -0.615 (465) +0.076
                               hold         +0.293       +0.489
functional, ff                 hold         +0.062       +0.100
shift on all edits             removal, ss  +0.287       +0.287
                               hold, ff     +0.040       +0.051 (one
                                                         delay cell)
============================== ============ ============ ==============

The routing session destroyed the wires of 50,702 signal nets, every one
with a stored guide, and kept the clock wires. Its detailed route took
1 h 42 min to zero violations, against 30 min for the route stage's first
route of the whole design:

.. code-block:: text

   route stage (r18):  36529 14214 12625 2137 429 131 54 12 11 ... 0
   ECO route (r19):    40375 13430 10194 3732 2306 1654 1211 1034 831
                       601 357 83 29 25 25 23 14 14 1 1 1 0

The first antenna round found 77 violations and put 191 diodes (one net
with diodes already was left, GRT-0243), and its reroute went 3972, 1047,
826, 532, 446, 348, 332, 305, 168, 166, 124, 33, 28, 21, 21, 21, 8, 8, 6,
6, 6 and 0, in 55 minutes. The second round put 4 diodes and its reroute
went from 497 violations to 0 in 32 minutes, and no antenna violation was
left. The route stage's first round had cleared 178 diodes in 7
iterations. The ECO ran two repair iterations a round, for which the
repair warns that a detailed route allows one (GRT-0121). The ECO now runs
one a round, as the route stage does, and writes a checkpoint after its
first route (``7dcfdb1``). Neither has been run yet. The whole ECO took
3 h 47 min (r18: 1 h 56 min).

A second routing trial, which also destroyed the clock wires (52,555 nets),
ran beside r19 at 7 threads from 04:48 and was stopped at 05:15, in its
first iteration (41,648 violations), once r19's route was clean.

The ECO's checks after its reroute, each corner in its own session with
the kit's extraction of the ECO database, are given below against r18's.

=========================== ====================== ======================
Check                       r18 ECO database       r19 ECO database
=========================== ====================== ======================
func setup, ss              -0.964 (328)           -0.858 (401)
func removal, ss            +0.041                 -0.069 (12)
func hold, ss / ff          +0.381 / met           +0.403 / +0.093
slew pins, ss               217                    8
shift hold, ss / ff         +0.042 / -0.021 (1)    +0.094 / +0.002
shift removal, ss / ff      met                    +0.311 / +0.100
design area (um2)           3,240,844              3,241,612
=========================== ====================== ======================

The worst path still ends at ``u_code_gen.hop_index[6]``, now from
``u_axi_regs.cfg_codes_log2[2]``:

.. code-block:: text

   4.058 ^ u_axi_regs.cfg_codes_log2[2]_reg/CLK
   5.420 ^ u_axi_regs.cfg_codes_log2[2]_reg/Q   (0.175 pF, slew 0.740)
   7.236 ^ place8942/X                          (three rebuffers, buf_12,
                                                 0.190 pF)
  16.676 v u_code_gen.hop_index[6]_reg/D
  -0.858   slack (VIOLATED)

The repair's rounds met this endpoint with the routed database's
extraction, and the reroute of every signal net lost about 0.9 ns on it,
as the reroute of the reset nets did in r18. Most of the loss therefore
comes with rerouting itself, whichever nets are rerouted. The
configuration registers sit by the AXI pins at the north edge and the code
generator in the centre, so these paths cross about 1 mm. The 12 removal misses are AXI data and address registers
(``u_axi_regs.access_data[6]`` and others), whose clock leaves the clock
edge session moved, so their clock now arrives later than their reset at
ss. The functional session repairs hold but does not pad removal pins.

The run then went on through the final stages (3 and 8 minutes) and its
sign-off, which had given no verdict when this record was written. Its
setup report at ss reads -0.8594 ns, as the ECO's check does. The clock
pins' edges at tt were read by the project's own script on r19's final
database with sign-off's typical-corner SPEF: none is over 150 ps, the
worst 141 ps (``u_framer.profile`` registers), where r18 had 25 over, the
worst 333 ps. That reading is not sign-off's verdict.

The own checks beside the sign-off gave:

========================== ============================== =================
Check                      r19                            r18
========================== ============================== =================
clock report, ss           core_clk 4.267 / 0.704,        4.248 / 0.674,
(insertion / skew, ns)     axi_clk 4.195 / 0.445,         4.287 / 0.450,
                           sym_clk 2.092 / 0.262          2.049 / 0.210
idle power                 12.68% (4.909 of 38.700 mW)    12.67%
stop/restart               42 + 42 stops, 0 mismatches    same
                           in 94,637 chips
four-state                 40 of 40                       40 of 40
scan shift                 8 chains, 11,106 flops, pass;  same
                           a cut chain fails
floorplan targets          pass                           pass
========================== ============================== =================

5 What the runs show
====================

The setup loss of r18 is explained in part. The repair's estimates are
taken out of the ECO (+0.076 ns with the extraction before the reroute),
but routing every signal net again loses about as much as r18's reroute
did, so setup at ss is still missed (-0.858 ns). A repair after the
reroute, on the extraction of the ECO database, is the next step, and the
configuration paths into the code generator need a register stage or
registers nearer their loads if they are to close with margin. Slew pins
fell from 217 to 8, the shift mode now meets hold at both corners, and no
clock pin is over the edge limit at tt by the project's own reading. The
clock edge session's moves cost 12 removal misses at ss, and core_clk's
skew rose from 0.674 to 0.704 ns.

Not run or not known:

- the verdict of run r19's sign-off (it was still running when this
  record was written), and with it DRC, LVS, antennas and the
  RTL-to-netlist check of its final database;
- the one-iteration antenna rounds and the checkpoint of ``7dcfdb1``;
- the reworked ECO in a whole run from a clean checkout.
