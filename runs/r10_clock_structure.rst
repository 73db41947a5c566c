.. ==========================================================================
.. r10_clock_structure.rst
.. Gate cluster, trunk buffers and fence joins
.. ==========================================================================

=========================================
Run r10: Gate Cluster and Trunk Buffers
=========================================

Run r09 closed with the clock insertion delay over its 3.5 ns limit at
ss_100C_1v60 with extracted parasitics (core_clk 4.280 ns, axi_clk
4.103 ns), idle power at 19.94% of full load against 15%, and 58 clock pins
over sign-off's 150 ps edge at tt. In the r06 structure a root-gated
register sat behind nine stages: port buffer, core mux, root gate, the
two-level tree of the branch's gate buffer, the Yosys gate, and the gate's
own tree. The free branch, shallower by the root gate, was raised to the
gated branches by delay cells at its gates and leaves, and its gate tree
spread over the whole core, so that tree and its delay cells switched in
every idle cycle.

Placement estimates read about 10% below extraction (3.89 against
4.28 ns), so the aim at the tree stage was 3.15 ns at ss on ``cts.odb``
with at most 0.5 ns of skew in every domain, measured from the clock port.

1. Stage Budget
===============

The budget was set before the build. Delays are at ss with the flow's 5%
late derate and placement-estimated wires, the figures that
``scripts/clock_report.py`` reads. Each line is one stage from the clock
port to the deepest sink of core_clk, which is a register behind a root
gate and a Yosys gate. The axi_clk path has the same stages through the
axi root gate.

===================== ================= ================================ =========
Stage                 Cell              Load                             Aim (ns)
===================== ================= ================================ =========
Clock port            buf_4 (SDC)       port buffer pin                  0.07
Port buffer           buf_16            1,000 um trunk to the cluster,   0.31
                                        0.15 pF
Core mux              mux2_8            5 root gates and 2 buffers,      0.55
                                        0.07 pF
Root gate             sdlclkp_4         up to 4 group buffers and the    0.55
                                        register root, 0.06 pF
Group buffer          clkbuf_16         16 Yosys gates in the cluster,   0.45
                                        0.12 pF
Yosys gate            sdlclkp_4         its trunk buffer, 0.02 pF        0.40
Trunk buffer          buf_16            net to the tree and up to 8      0.42
                                        leaf buffers, 0.13 pF
Leaf buffer           clkbuf_16         up to 30 flops within 60 um      0.35
Wire and slew margin                                                     0.05
Total                                                                    3.15
===================== ================= ================================ =========

The free branch has the same stages with one buffer beside the mux in
place of the root gate, so it needs no delay behind its gates. Its
register tree (port, mux, register root, one level, leaf, about 2.1 ns)
is raised by a chain at its root alone. The sym_clk path runs port buffer
0.33, sym mux 0.52, group buffer 0.25, Yosys gate 0.35, trunk 0.25 and
leaf 0.30 ns, to 2.0 ns. A tree with more than eight leaf clusters (about
240 flops) needs one level between trunk and leaves, which the budget has
no room for.

2. Structure
============

``flow/scripts/clock_tree.tcl`` was rewritten. The steps are:

1. The root cluster stays at the core centre, (1552, 1112) um. The core
   mux, the root gates (sdlclkp_4) and their enable flops are placed there.
2. Every branch root drives one buffer for its registers and one
   clkbuf_16 for each group of 16 Yosys gates. The free branch reaches its
   group buffers through one more clkbuf_16 beside the mux. Every Yosys
   gate, including the framer's table gate and any ``sctx_clock_gate`` of
   the RTL, is upsized to sdlclkp_4 and placed in the cluster beside its
   group buffer. No path has two gates in series with a tree between them.
3. The builder makes a tree on each register net and each gate output
   (187 nets). A buf_16 trunk buffer is placed beside each gate in front of
   its tree. A tree buffer that drives only buffers is bypassed where its
   driver then keeps to 8 loads, which takes out the builder's root behind
   the trunk and most single forks (188 buffers).
4. Flops on a tree net that also drives buffers, or straight on a gate,
   get a clkbuf_8 at the middle of those flops (18).
5. Balancing first delays the input of each tree (the trunk buffer of a
   gate tree, the root of a register tree) and then the leaves. The
   target is held for a whole pass, so a cell slower than its step cannot
   raise it, and the steps (1.05, 0.65 and 0.30 ns) are the cells' late
   delays at ss. A delay cell behind a Yosys gate stops with the gate.
6. Cells put inside a capture fence join the fence before each
   legalization (45 in the tree stage).

The port buffers became buf_16, which is 0.05 ns faster than clkbuf_16 on
the 0.15 pF trunk. mux2_8 was kept, as the library gives mux2_4 0.51 ns
against 0.42 ns at 0.05 pF.

3. Ideas Judged and Dropped
===========================

Each step was judged at the clock report or at the group summary that
the tree stage prints before balancing. The figures are the latest natural
arrival (before any delay cell) at ss, given below.

===================================================== ============= ==========
Step                                                  core_clk (ns) Result
===================================================== ============= ==========
r09 structure                                         3.928         start
Gates in the cluster, driven straight from the root   5.051         dropped
gate, gate driving its own tree
With a group buffer and a trunk buffer                4.203         kept
Groups of 16 gates, fork bypass up to 8 loads, buf_16 3.899         kept
port and trunk buffers
One buffer between the mux and the free groups        3.807         kept
Fork bypass up to 12 loads                            3.909 (gate   dropped
                                                      trees), 4.211
                                                      (free tree)
No leaf delay in the free-running register trees      skew 0.627    dropped
===================================================== ============= ==========

Three later steps were judged on the whole tree stage, with the clock
report at ss after balancing, as given below.

===================================================== ============= ==========
Step                                                  core_clk /    Result
                                                      axi_clk (ns)
===================================================== ============= ==========
Cluster at the mean location of the 11,106 sinks,     3.782 / 3.687 dropped
(1624, 1260) um
Cluster at the core centre                            3.726 / 3.653 kept
Gates of more than 200 registers on the branch root,  3.745 / 3.657 not taken
without a group buffer (cluster at the sink centre)
===================================================== ============= ==========

The sink centre lies only 150 um above the core centre, and the tree built
there was 0.06 ns later on core_clk. The direct drive of the ten largest
gates gained 0.04 ns, within the spread of the balancing, and it was not
combined with the core centre for lack of time. A cluster diameter of 100
um, which would give the builder fewer leaves per tree, was started and
stopped unmeasured.

A root gate driving 61 Yosys gates took 1.36 ns, and a Yosys gate driving
the 700 um net to its tree took 1.09 ns, so both needed buffers. Without
leaf delay in the free and sym register trees, 124 instead of 219 leaf
cells were placed, but core_clk skew rose to 0.627 ns (read-capture flops
of ``u_fb_ch0_buf0_b`` arriving early).

4. Results
==========

The clock report on the tree database is given below against r09's tree
database, both with placement estimates.

============= ========= =============== ===============
Corner        Domain    r09 cts.odb     r10 cts.odb
                        (ns) insertion  (ns) insertion
                        / skew          / skew
============= ========= =============== ===============
ss_100C_1v60  core_clk  3.862 / 0.306   3.726 / 0.390
ss_100C_1v60  axi_clk   3.783 / 0.168   3.653 / 0.325
ss_100C_1v60  sym_clk   2.353 / 0.205   2.069 / 0.304
ff_n40C_1v95  core_clk  1.556 / 0.181   1.475 / 0.194
ff_n40C_1v95  axi_clk   1.492 / 0.123   1.406 / 0.074
ff_n40C_1v95  sym_clk   0.948 / 0.103   0.837 / 0.088
============= ========= =============== ===============

The other figures of the tree stage are given below. Idle power is from
``scripts/idle_power.py`` at tt_025C_1v80 with placement-estimated wires,
and the edge count is every register clock pin at tt with the same wires.

=================================== =================== ===================
Figure                              r09 cts.odb         r10 cts.odb
=================================== =================== ===================
Idle / full load (mW)               6.280 / 36.360      5.419 / 35.036
Idle ratio                          17.27%              15.47%
Idle clock power (mW)               3.682               2.811
Clock pins over 150 ps at tt        5, worst 0.213 ns   0, worst 0.146 ns
Balancing delay cells               728                 463 (225 trees,
                                                        238 leaves)
Hold buffers                        343                 138
Setup at ss, worst group            -0.29 ns (path      -0.00 ns (axi_clk),
                                    delay), core_clk    core_clk +0.04,
                                    -0.05               path delay +0.05
Hold at ff, worst group             +0.04 ns            +0.05 ns
Largest move in tree legalization   543.6 um            61.1 um (before
                                                        the tree), 42.7 um
                                                        after it
=================================== =================== ===================

The 556 um move noted in r06 (543.6 um in r09) was a leaf buffer of the
free register tree, ``clkbuf_leaf_46_clk_free_registers_net12374``, which
the builder placed at (2896, 1569) um among the read-capture flops of
``u_fb_ch1_buf0_b``. The capture fences are exclusive regions, and a
buffer outside their group is moved out of the channel, here to x = 2353 um
at the edge of the SRAM column, 540 um from its flops. Nine more leaf
buffers moved 480 to 540 um the same way, which is the likely cause of
slow capture-flop edges in sign-off (``u_fb_ch1_buf1_a.rdata[13]_reg`` at
0.26 ns). Cells placed inside a fence now join it before legalization. The
worst sign-off edge, ``u_ingress.framing_error_reg``, hung on a split leaf
buffer placed at its driver, 580 um from the flop. Split leaf buffers now
go to the middle of their flops.

Insertion fell by 0.14 ns on core_clk, 0.13 ns on axi_clk and 0.28 ns on
sym_clk, and skew stays within 0.4 ns in every domain at both corners.
Balancing placed 463 delay cells, against 728 in r09, and those behind a
gate stop in idle. Idle clock power fell from 3.682 to 2.811 mW (24%), and
the idle ratio from 17.27% to 15.47%, still over 15%. The report lines
below are from ``scripts/clock_report.py`` and ``scripts/idle_power.py``
on ``build/cts_dev5/cts.odb``.

::

  ss_100C_1v60   core_clk   10468      3.726   3.50   0.390   0.60  FAIL
  ss_100C_1v60   axi_clk      446      3.653   3.50   0.325   0.60  FAIL
  ss_100C_1v60   sym_clk      192      2.069   3.50   0.304   0.60  PASS
  idle       idle            5       2.523       0.086       2.811       5.419      99.5%
  load       workload        8      14.632      11.480       8.925      35.036      99.5%

The repair after the tree still runs. It resized 141 cells and added 118
buffers for slew, and hold repair added 138 buffers. Setup at ss meets in
every group (axi_clk at -0.00 ns on an SCE pin), and the r09 miss on the
sym link bypass path (-0.29 ns) is now +0.05 ns. Hold at ff meets by
0.05 ns or more. The SCE pins of two Yosys gates sit at the 1.0 ns slew
limit (-0.00 ns), as the scan enable now reaches all 180 gates in the
cluster.

5. Not Reached or Not Checked
=============================

Insertion misses the 3.15 ns aim and the 3.5 ns limit. The limit is the
nine Yosys gates with more than 200 registers (three each behind the enc,
eq0 and eq1 root gates) and the framer's table gate with 1,024, whose
trees need a level between trunk and leaves. The builder also splits a
128-register tree into 16 leaves of about 8 flops, so those trees keep a
fork below the trunk. The latest
``u_rs_enc`` path runs port 0.07, port buffer 0.32, mux 0.58, root gate
0.48, group buffer 0.41, gate 0.43, trunk 0.43, level 0.60 and leaf
0.38 ns, to 3.71 ns, and every other group is balanced up to it. Every
stage but the level is within 0.03 ns of the budget, so the level is the
0.55 ns that is missing.

Non-default rules on the trunk nets were not tried, as placement estimates
do not model them and the builder's own rule stopped repair (ODB-0445).
Nothing was routed or extracted, so the 10% gap to extraction and the tt
edges after routing are taken from r09. Two Yosys gate SCE pins sit at the
1.0 ns slew limit (-0.00 ns) after repair, because the scan enable now
reaches 180 gates in one place. Post-repair legalization still moves one
cell 170 um, as in r09, and it was not identified. A clock gate driven by
another Yosys gate would be left where it is and its registers would not
be balanced. The netlist has none.

6. Recommendation
=================

The structure is recommended for the next whole run. It is faster on
every domain, meets setup and hold after repair, removes the fence moves
and the far split buffers behind sign-off's worst clock edges, and lowers
idle clock power by a quarter. It
does not meet the insertion limit, and the worst tt clock edge at the tree
stage is 0.146 ns, so routing may still put a few pins over 150 ps.
