.. ==========================================================================
.. r06_clock_structure.rst
.. Clock roots at the centre and branch balancing
.. ==========================================================================

=====================================
Run r06: Clock Structure and Balance
=====================================

Run r03 built a tree on each clock net by itself. The root gates hung on
leaves of the core tree, so a gated sink sat behind three trees in series
(core tree, branch tree, subtree of a synthesis gate), and nothing balanced
the gated branches against the free branch. The traced path to a symbol
register flop at ss ran port 0.39, mux 0.57, three core-tree levels 1.35,
root gate 0.44, three branch levels 1.05, synthesis gate 0.33 and three
subtree levels 1.03 ns, to 5.16 ns, while free-branch flops arrived at
3.2 ns. The sym mux (mux2_2) took 0.99 ns driving its output wire.

The clock-tree stage was rewritten (``flow/scripts/clock_tree.tcl``,
sourced by ``cts.tcl``) in five steps, each judged at the clock report:

1. A clkbuf_16 at each clock pin. Both root muxes become mux2_8. The core
   mux, the five root gates and their enable flops are placed together at
   the core centre, so the mux output drives the gates directly.
2. Each root drives one buffer for its synthesis gates and one for its
   registers. Trees are built on those nets and on the outputs of the
   large synthesis gates. Where a root drives two buffers at most, its
   buffer is bypassed.
3. A synthesis gate with at most 40 registers within 300 um (100 of 179)
   becomes an sdlclkp_4 placed among its registers, with no tree of its
   own.
4. A clock buffer that drives both buffers and sinks gets a leaf buffer in
   front of the sinks, so that balancing can reach them (22 nets).
5. Arrivals are measured at ss and the early group roots and leaves get
   delay cells (0.22, 0.55 or 1.00 ns) until each domain is balanced. The
   SRAM clk0 pins hang on the nearest leaf of the free-branch register
   tree.

The figures come from ``scripts/clock_report.py`` on the r03 netlist, one
corner loaded per session. They are given in the table below.

============= ========= ============= ============= =============
Corner        Domain    r03 (ns)      Round one     r06 (ns)
                        insertion /   (ns)          insertion /
                        skew                        skew
============= ========= ============= ============= =============
ss_100C_1v60  core_clk  5.709 / 2.607 4.052 / 0.779 3.751 / 0.296
ss_100C_1v60  axi_clk   4.983 / 0.344 4.040 / 0.256 3.667 / 0.190
ss_100C_1v60  sym_clk   3.328 / 0.196 2.377 / 0.229 2.182 / 0.202
ff_n40C_1v95  core_clk  2.212 / 0.987 1.627 / 0.336 1.538 / 0.203
ff_n40C_1v95  axi_clk   1.916 / 0.141 1.585 / 0.144 1.440 / 0.118
ff_n40C_1v95  sym_clk   1.254 / 0.060 0.975 / 0.108 0.891 / 0.120
============= ========= ============= ============= =============

Skew now meets 0.6 ns in every domain at both corners. Insertion misses
3.5 ns at ss for core_clk and axi_clk. The deepest path is a 256-register
group of the RS encoder, nine stages: port buffer 0.41, mux 0.55, root gate
0.37, branch root and one level 0.78, synthesis gate 0.37, and its own
root, level and leaf 1.18 ns, to 3.72 ns. Each clock stage costs 0.3 to
0.45 ns at ss, so 3.5 ns allows about eight. The remedies not yet tried are
one level fewer in the large gated groups, or a copy of each large
synthesis gate per register cluster.

A third attempt, on the netlist with the framer's table gate (47,172
cells), split every synthesis gate whose registers did not fit one group of
24 within 200 um into copies, each an sdlclkp_4 among its registers with the
same enable, so that no gated group kept a tree of its own. The figures are
given below. The gain was 0.28 ns at the cost of 716 gate copies and 969
delay cells, and insertion still missed at ss, because a copy driving 24
registers takes 0.7 to 0.87 ns at ss and smaller groups deepen the tree in
front of the copies by as much. The change was not taken into the flow.

============= ========= ============== ==============
Corner        Domain    Flow scripts   Gate copies
                        (ns)           (ns)
============= ========= ============== ==============
ss_100C_1v60  core_clk  3.891 / 0.349  3.609 / 0.299
ss_100C_1v60  axi_clk   3.803 / 0.163  3.500 / 0.173
ss_100C_1v60  sym_clk   2.165 / 0.197  1.962 / 0.186
============= ========= ============== ==============

Balancing added 485 delay cells (924 in round one) and hold repair 71
buffers (315). After the repair, setup at ss was -0.00 ns on core_clk and
-0.14 ns on the sym reset bypass path, and hold at ff was +0.04 ns or
better. The axi_clk setup figure of -0.11 ns is read with both corners
loaded, where the generated clock's latency mixes the corners; timed at ss
alone, every synthesis-gate enable has 0.75 ns or more. For the same reason
hold repair at ff adds delay on core-to-axi gate-enable paths that a
one-corner analysis does not need. A cell moved 556 um in the legalization
after the tree, and it has not been identified.
