.. ==========================================================================
.. r45_insertion_trials.rst
.. Clock insertion trials on run r44's databases
.. ==========================================================================

==================================================
Runs r45 and r46: Clock Insertion Trials on r44
==================================================

Run r44 misses the insertion delay limit with core_clk at 4.045 ns and
axi_clk at 3.889 ns at ss, above the 3.944 and 3.770 ns that run r31 gave
before the reset and frame-alias mends. Runs r45 and r46 started from
r44's tree and scan databases with the flow at ``b723076`` and one change
each. None of these changes was taken into the flow. All figures are at
ss_100C_1v60.

1 Where the routed delay comes from
===================================

The clock report was run on r44's tree database with placement
parasitics and on its routed and final databases with extracted
parasitics. Each sink's arrival moved as follows between the tree stage
and the final database.

=========== ====== ============ ============ =============
Domain      Sinks  Mean (ns)    Spread (ns)  Range (ns)
=========== ====== ============ ============ =============
core_clk    10,503 +0.324       0.048 (sd)   +0.081 to +0.619
axi_clk     483    +0.315       0.027 (sd)   +0.236 to +0.394
=========== ====== ============ ============ =============

Every stage with a long net slows. On the latest path of the framer
table tree (1,024 flops), the port buffer, the core mux, the free root,
the gate group buffer, the Yosys gate, the trunk buffer, the fork and the
leaf each gained 0.03 to 0.12 ns on the routed database, and the fork
most, since it sees the trunk's slower edge (0.528 ns against 0.402 ns). The trunk net of that
tree is 1,308 um long once routed. Its extracted wire capacitance is
0.267 pF, of which 0.139 pF is to ground and 0.129 pF is coupling, which
is 0.204 fF/um against the 0.148 fF/um (met4) that the tree stage
estimates with. Scaling the estimate's clock capacitance by 1.3 or 1.5
still leaves 0.216 or 0.144 ns of the mean unexplained, so resistance,
vias and pin access add the rest.

On r44's routed database (route stage extraction) the framer table tree
is the latest at 4.045 ns. The next trees reach 3.961 ns (128 flops),
3.931 ns and 3.926 ns, and 28 trees lie within 0.2 ns of the latest.
Before balancing, the tree stage had already put five trees within
0.06 ns of each other (clock_trunk_148 3.693 ns, clock_trunk_147 and the
framer table 3.665 ns, clock_trunk_138 and clock_trunk_81 3.635 ns), so
speeding up one tree lowers the figure little. axi_clk is balanced to the
core_clk target, and its latest group carries three balancing cells.

The final figure for core_clk comes from the ECO's clock edge session.
It gave three far sink groups of leaf ``clkbuf_leaf_45`` their own
drivers, fed from the fork net above, as it is written to do. That fork
net grew from 1,381 um to 2,181 um and from 0.265 pF to 0.436 pF, and its
clkbuf_16 slowed by about 0.1 ns. Its other sinks, among them
``u_chip_fifo0.u_sync_read.stage2[0]_reg`` at 4.045 ns, became the
latest of the domain. Without that session's change the final figure
would be the framer table tree's 4.027 ns.

2 Wider spacing on clock nets (r45)
===================================

A non-default rule of twice the minimum spacing was put on the 1,044
clock nets that feed further clock cells (trunks, forks, root and group
nets), before the first global route of the global-route stage. Leaf
nets kept the default rule. The aim was to cut the coupling half of the
wire capacitance.

In r44 the same global route needed 17 extra iterations and ended with no
overflow after 2 min 14 s. With the rule on met1 to met4 (r45a), it ran
its 50 extra iterations, dropped the rule from 33 nets, most of them
trunk nets leaving the root cluster, and began the iterations again:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_net_163
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_free_registers_net12718

It was stopped after 43 minutes in its third round of iterations. With
the rule on met3 and met4 only (r45b), where the clock nets are routed,
it again ran 50 extra iterations and dropped the rule from the first
three trunk nets. It was stopped after 22 minutes. The trunks of all 191
gate trees start in the root cluster, and the router gave up the rule on
exactly those nets, which carry the longest clock wires. The congestion
map of the trials was not written, as both were stopped before the
report.

3 Tree stage changes (r46)
==========================

Two changes were built to the tree stage from r44's scan database, at 4
threads each, and judged by the clock report with placement parasitics.
r44's tree stage gives 3.634 ns (core_clk) and 3.497 ns (axi_clk).

========================================== ================== ============
Trial                                      core_clk / axi_clk Area (um2)
========================================== ================== ============
r44 tree stage                             3.634 / 3.497      3,215,187
r46a: gate groups of 8 (``cts_gate_group``  3.675 / 3.575      3,216,394
8, from 16)
r46b: a second trunk buffer on each trunk  3.715 / 3.637      3,216,450
with 6 forks or more, the forks split
across their wider spread (23 trunks)
========================================== ================== ============

Smaller gate groups put the latest natural trees (before balancing) at
3.696 ns, and the shared trunks put two of the 256-flop trees at 3.759
and 3.729 ns. The likely causes are the free root driving twice the group
buffers, and each Yosys gate driving two trunk buffers whose halves keep
most of the wire. Neither was measured further.

4 Core mux
==========

The core mux (mux2_8) takes 0.54 ns at the tree stage and 0.59 ns once
routed, the slowest cell on every core_clk and axi_clk path. As an
estimate on r44's tree database, an inverting mux (mux2i_4) followed by a
clkinv_8 reached the framer table's Yosys gate 0.097 ns earlier, and a
pair of nand2_8 gates 0.05 ns earlier. Run r47 puts the first pair into
the ECO (``runs/r47_root_mux_run.rst``).

5 Result
========

No change of runs r45 and r46 lowered the figures. Neither run reached
routing, and no sign-off was run on them.
