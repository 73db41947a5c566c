.. ==========================================================================
.. r56_hop_seed_run.rst
.. Hop setting read at one edge, rebuilt layout
.. ==========================================================================

=====================================================
Runs r55 and r56: Hop Setting Read at One Edge
=====================================================

A CHn_CFG write that clears HOP_EN and changes HOP_SEED can land after
production of the next frame has started, which specification 2.7 allows.
The code generator then spread that frame with the old HOP_EN and the new
HOP_SEED, a setting that was never written, and every chip of the frame
differed from both settings. The mend changes the RTL, so the layout was
built again from synthesis.

* r55 is ``make final views`` in a clean clone of ``aa37d5b`` (the mend
  alone), in an empty build folder at the pinned count of 12 threads. It
  was not signed off.
* r56 is ``RUN_NAME=r56 make signoff`` in a clean clone of ``f735dff``. Its
  stages up to routing were copied from r55, whose inputs to them are the
  same, and make's stamps kept them and rebuilt the ECO, the final
  database, the views and every check.

All figures are at ss_100C_1v60 unless a corner is named.

1 Defect and mend
=================

**Cause.** ``sctx_code_gen`` loaded ``hop_enable`` from ``cfg_hop_en`` on
the ``frame_start`` edge, but read ``cfg_hop_seed`` when it formed
``hop_base`` in the last step of the hop computation, eight core_clk cycles
later. A write that reached CHn_CFG between those two edges split one
register's setting.

**Mend** (``aa37d5b``). A seed register per channel (``hop_seed``) is loaded
with ``hop_enable`` on the ``frame_start`` edge and read in place of
``cfg_hop_seed`` when ``hop_base`` is formed. Synthesis gives 47,230 cells
with 11,186 flops.

**Test** (``0f2a160``). The bench case ``hop_late`` (K = 1, C = 8, about
two thirds of capacity on both channels) writes CH0_CFG from HOP_EN 1,
HOP_SEED 26 to HOP_EN 0, HOP_SEED 73 in frame 3, and CH1_CFG from HOP_EN 1,
HOP_SEED 31 to HOP_EN 0, HOP_SEED 0 in frame 5, each at chip slot 113. Each
write reaches the register 80 ns after ``frame_start`` of the next frame,
six core_clk cycles before ``hop_base`` is formed (seen with a probe on the
RTL, not committed). The case expects the next frame with the old setting
and the frame after it with the new one. The writes are marked ``late`` in
the case file, and the model then takes the later of the two frames that
section 2.7 allows. The runs of the bench built on each RTL gave:

============================= ================================================
Code generator                ``hop_late``
============================= ================================================
before the mend (``9e1e2d9``) BENCH FAIL, 279 chip mismatches: frame 4
                              channel 0 (128 of 128) and frame 5 (8, through
                              the equalizer's delay line), frame 6 channel 1
                              (127 of 128) and frame 7 (16)
after the mend                BENCH PASS
============================= ================================================

The model's self-test shows the model refusing a late write placed before
the commit point and one that changes TAP_SET. The case is an extra bench
run of the sign-off, because ``design.json`` already holds the twelve runs
that the sign-off allows there, so it counts for coverage and mutants but
is not run on the netlists. Equivalence covers the netlists.

2 Clock insertion of r55
========================

The new netlist placed the framer's mini-slot table 0.5 to 0.7 mm
north-west of the clock gate cluster, farther than in r54, and the tree
stage read core_clk 3.718 ns and axi_clk 3.632 ns with placement
parasitics. The final database gave:

.. code-block:: text

   ss_100C_1v60   core_clk   10517      3.972   3.50   0.516   0.60  FAIL
                    latest u_symbol_reg.entry_q[247]_reg/CLK, earliest u_fb_ch0_buf1_b.rdata[22]_reg/CLK
   ss_100C_1v60   axi_clk      483      3.877   3.50   0.568   0.60  FAIL
                    latest u_axi_regs.cfg_prof_seed[110]_reg/CLK, earliest u_axi_regs.s_axi_rdata[22]_reg/CLK

Both figures lie above those of run r31 (3.944 and 3.770 ns), which the
design must not exceed. Two causes were read from the paths.

* The tree stage balanced six axi_clk trees with a clkdlybuf4s25_1 as the
  last cell of the chain ahead of them (0.60 ns on the latest one). The
  ECO took the last clkbuf_2 off each chain, but left these cells.
* The two latest core_clk trees each hang on one loaded fork. Below Yosys
  gate ``_70812_`` the fork ``clkbuf_0__34893_`` drives 16 leaf buffers of
  the symbol register (0.343 pF, 0.623 ns). The framer table's trunk buffer
  ``clock_trunk_1`` drives eight forks 0.5 to 0.7 mm away (0.350 pF, 0.540
  ns edge, and the forks behind it take 0.60 ns). The next tree, below
  ``_70876_``, came 0.10 ns earlier.

Moving the trunk buffer toward its forks made the tree later on the
estimate (3.843 ns for a quarter of the way), because the gate then drives
the wire. Copies of the gate buffers above the Yosys gates gained nothing
on the latest sink.

3 ECO change
============

The clock edge session (``f735dff``) now steps down the last cell of each
axi_clk chain: a clkbuf_2 is removed as before, and a clkdlybuf4s25_1
becomes a clkbuf_2. It also splits a fork buffer of core_clk that drives at
least four buffers, has an edge above 0.25 ns at typical, and has a sink
within 0.05 ns of core_clk's latest sink: a copy beside it, from the same
net, takes half of its buffers along the wider axis. On r55's routed
database the session picked exactly the two forks above. Estimated on
r55's final database, with placement estimates for the changed nets and the
extraction for the rest:

========================================= ============== ==============
Change                                    core_clk       axi_clk
========================================= ============== ==============
r55 final database                        3.972 / 0.516  3.877 / 0.568
axi_clk chains stepped down               3.972 / 0.516  3.601 / 0.333
and the symbol register fork split        3.952 / 0.496  3.601 / 0.333
and the framer trunk split                3.876 / 0.420  3.601 / 0.333
========================================= ============== ==============

Figures are insertion / skew in ns.

4 Run r56
=========

``RUN_NAME=r56 make signoff`` read ``SIGNOFF PASS``, 29 checks passed
(frozen, rebuilt, levels, faults and record not applicable), with setup
+0.122 ns and hold +0.050 ns as sign-off's worst figures, DRC 3 of 3, LVS
11 of 11 and IR 2 of 2. The session split the same two forks and stepped
down the same six cells as on r55. Every own check passed but the clock
report: scan shift (8 chains), four-state (40 of 40), stop/restart (54
runs, longest 46,116 core_clk periods), idle power and the floorplan
check. The clock report of the final database with the hand-off SPEF:

.. code-block:: text

   ss_100C_1v60   core_clk   10517      3.928   3.50   0.476   0.60  FAIL
                    latest u_framer.profile[414]_reg/CLK, earliest u_fb_ch0_buf1_b.rdata[22]_reg/CLK
   ss_100C_1v60   axi_clk      483      3.598   3.50   0.329   0.60  FAIL
   ss_100C_1v60   sym_clk      195      2.461   3.50   0.473   0.60  PASS

core_clk (3.928 ns) and axi_clk (3.598 ns) stay within r31's 3.944 and
3.770 ns but above the specification's 3.5 ns, which stays in
``signoff/pending``. The framer table tree is latest again, 0.05 ns later
than the estimate. Not done: the integration notes' pin, phase and power
figures were not measured again on r56.
