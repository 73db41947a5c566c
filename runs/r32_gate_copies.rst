.. ==========================================================================
.. r32_gate_copies.rst
.. Fifth clock structure: Yosys gate copies in place of tree forks
.. ==========================================================================

=====================================================
Run r32: Yosys Gate Copies in Place of Tree Forks
=====================================================

Clock insertion at ss misses 3.5 ns by 0.44 ns on core_clk and 0.27 ns on
axi_clk (runs r30 and r31). Run r32 tried a fifth clock structure, judged
first at the tree stage and then in a whole run. It was not taken into the
flow. Section 4 gives the reasons, and section 5 what limits insertion.

1 Cause: trees that still fork
==============================

The latest sink of r30 and r31 is ``u_framer.profile[308]_reg``. Its clock
path on r30's final database with the hand-off SPEF is given below. The
figures are sign-off's early arrivals at ss (the capture side, with the
0.95 derate), and the late figure that the clock report reads is 1.05 /
0.95 of them.

======================================== ================= ======== ========
Stage                                    Cell              Load pF  Delay ns
======================================== ================= ======== ========
clock port                               (buf_4 in SDC)    0.016    0.059
port buffer                              buf_16            0.204    0.348
core root mux                            mux2_8            0.068    0.507
free branch buffer                       clkbuf_16         0.073    0.332
group buffer                             clkbuf_16         0.197    0.416
Yosys gate ``u_framer.u_table_gate``     sdlclkp_4         0.025    0.469
trunk buffer                             buf_16            0.330    0.488
fork below the trunk                     clkbuf_16         0.162    0.580
leaf                                     clkbuf_16         0.077    0.363
sum (early) / late                                                  3.566 / 3.941
======================================== ================= ======== ========

The fork exists because the builder splits a gate's registers into
leaves of at most 30 flops within 60 um, and a trunk drives at most 8
loads after the flow bypasses the forks it can. On r30's tree database 30
of 190 trunks still had a fork or two below them: the framer's table gate
(1,024 registers, 65 leaves), the 16 symbol register gates (128 registers
in 16 leaves each), and gates of 256 to 576 registers.

2 Structure
===========

After the trunk buffers and the fork bypass, every leaf under a trunk that
still forks is hung on a trunk directly, and the forks are removed. Where
there are more than 8 leaves, the Yosys gate is copied in the root cluster
with the same clock, enable and test enable, and each copy drives a trunk
buffer of its own to an equal share of the leaves, split by location. A
buffer that drives both registers and buffers keeps its registers and its
buffers move up as leaves. The copies take group buffers of their own, so
the original group buffers keep 16 gates.

The first attempt left those mixed buffers in place with their buffers
below them. The latest group then came out later than before (3.751 ns
against 3.672 before balancing), because the forks of 27 trees had simply
moved one level down. With the buffers moved up, the stage reported the
following on r30's placement.

.. code-block:: text

   Trees without forks: 27, gate copies 47, copy group buffers 6
   Domain core_clk  218 groups  earliest 2.481  latest 3.548  skew 1.068
   Domain axi_clk    22 groups  earliest 2.522  latest 3.268  skew 0.746

The clock report on the tree database (placement parasitics, ss) is given
below.

================================== ================ ================
Figure                             r30 tree         gate copies
================================== ================ ================
core_clk insertion / skew          3.658 / 0.458    3.553 / 0.428
axi_clk insertion / skew           3.534 / 0.237    3.401 / 0.216
delay cells from balancing         515              452
design area at the tree stage      3,214,453 um2    3,212,176 um2
================================== ================ ================

3 Whole run
===========

Run r32 is ``RUN_NAME=r32 make signoff`` in a clone that carries the copy
pass, at 8 threads. Its build folder took run r31's stages up to scan
with their stamps, since the change touches none of their inputs, and
every stage from the tree on was built. It ran beside r31, so its stage
times are longer than r31's. The route stage converged in 12 iterations
and three antenna rounds (179, 8 and 2 diodes). The ECO's reroute stopped
once on DRT-1231 and converged on its second attempt, and one slew round
followed. Its checks met setup at ss by +0.215 ns, hold at ff by
+0.040 ns and removal in shift at ff by +0.045 ns.

The own checks on the final database, against r31, are given below.

================================== ==================== ====================
Figure                             r31                  r32
================================== ==================== ====================
core_clk insertion / skew, ss      3.944 / 0.505 ns     3.899 / 0.533 ns
axi_clk insertion / skew, ss       3.770 / 0.273 ns     3.665 / 0.235 ns
sym_clk insertion / skew, ss       2.368 / 0.490 ns     2.371 / 0.557 ns
idle power over full load          13.09%               13.36%
stop and restart, mismatches       0 of 94,637 chips    0 of 94,637 chips
four-state reset                   40 of 40             40 of 40
floorplan and scan targets         pass                 pass
================================== ==================== ====================

The sign-off run failed on one antenna net and passed every other check.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 172 s
         fail nets: 1 nets break an antenna rule: net11638 on met1 at
              u_fb_ch0_buf0_b.rdata[1]_reg/RESET_B (ratio 511.96, at most 400.00)
   PASS  slack        48 of 48 items passed, 215 s
   PASS  rtl          7 of 7 items passed, 2469 s
   SIGNOFF FAIL passaic_sctx (not signed off): 28 passed; failed: antenna

The net is a reset net that the ECO's slew round split and routed again.
Each of that round's three antenna rounds put one diode on it and routed
it again, and the last route still broke the side-area rule on met1. The
ECO wrote the miss to ``reports/eco_antenna.rpt`` but did not stop. The
equivalence and RTL-to-netlist proofs passed with the copied gates. Setup
was met at ss by +0.213 ns and hold at ff by +0.039 ns, in both modes.

4 Not taken into the flow
=========================

The copies took 0.105 ns off core_clk insertion at the tree stage, but
only 0.045 ns on the final database, and both domains still miss 3.5 ns.
The run did not pass sign-off, although its one miss (an antenna net after
the slew round) has no known link to the copies.
The copies' latches run on the free branch, so idle power rose by 0.27
points. The flow at ``8d592cf`` is the one that run r31 signed off from a
clean checkout. A change that leaves the miss in place was not worth
giving that up, so the copy pass stays out of the flow, and this record
keeps its method and figures.

5 Other trials and what limits insertion
========================================

Two more ideas were judged on the copies' tree database or at the tree
stage, and neither was kept.

- An inverting mux (mux2i_4) with a clkinv_8 after it in place of the
  mux2_8 took the latest sink from 3.553 to 3.492 ns. The input slew from
  the port trunk sets most of the mux delay. mux2i_4 with clkinv_16 gave
  3.530 ns and mux2i_2 with clkinv_16 3.695 ns.
- The Yosys gates behind the enc, spread, eq0 and eq1 root gates were fed
  from the core mux, with the root enable ANDed into each gate's enable,
  so that no path passes two gates. Before balancing, the latest group
  went from 3.548 to 3.512 ns, because the free branch's gates then set
  insertion through the buffer that stands in for a root gate. Without
  that buffer, the mux drove every group buffer and the latest group came
  to 3.660 ns. The axi_clk gates cannot be merged in this way, since
  axi_clk is defined at its root gate's output.

After the copies, the latest path at the tree stage is
``u_symbol_reg.entry_q[812]_reg``, with seven cells from the port:

.. code-block:: text

   port 0.061, port buffer 0.295, mux2_8 0.561, spread root gate 0.561,
   group buffer 0.455 (16 gates), Yosys gate copy 0.400,
   trunk 0.433 (8 leaves), leaf 0.443          sum 3.209 early, 3.55 late

Each cell takes 0.40 to 0.56 ns at ss (early), and the wires of the
routed database add about 8%. The plan's budget of 1.0, 0.9 and 1.6 ns has
one gate level. The Yosys gates add a second one, with the group buffer
that feeds them, about 0.85 ns that the budget does not hold. Meeting
3.5 ns after routing needs about 3.25 ns late at the tree stage, so at
least one more whole stage must come off every path: for example the
group buffer, by root gate copies that drive up to 16 Yosys gates each,
with axi_clk defined on all copies of its gate. That was not tried.
