.. ==========================================================================
.. r20_tree_repair_margin.rst
.. Setup margin after the clock tree, judged at global routing
.. ==========================================================================

=====================================
Run r20: Setup Margin After the Tree
=====================================

Run r20 is a clean rebuild of ``1840a71`` to the routed database at 8
threads, with two trials beside it that start from its tree database and
change only the settings of the tree and global routing stages. None of
them went on to the ECO or sign-off. The trials were judged at global
routing, where the flow's setup miss first shows.

1 Cause
=======

The tree stage repairs setup with placement parasitics and ends at
-0.026 ns. Global routing then starts its own repair at -2.093 ns on 2,067
endpoints (TNS -1,010 ns), and the repair, which worked on the worst fifth
of them, stopped at -0.625 ns on 668. The routed database read -0.35 ns,
so the flow handed the ECO a miss it could not absorb.

The worst path (``u_axi_regs.cfg_codes_log2[0]`` to
``u_code_gen.hop_index[6]``) was timed on the tree database with both kinds
of parasitics in one session at ss. Every stage is slower with global-route
parasitics, by about 12%, and no single net accounts for the loss:

=============================== =========== ============ =========
Part of the path                Placement   Global route Change
=============================== =========== ============ =========
launch clock (axi_clk)          3.556       3.960        +0.404
data path, 24 cells             11.748      13.095       +1.347
capture clock (core_clk)        16.509      16.737       +0.228
slack                           +0.151      -1.367       -1.518
=============================== =========== ============ =========

The data path itself is deep: a variable shift, two modulo-127 folds and
an end-around add take 24 cells and about 11.7 ns at ss before any wire
is counted. With the placement figure 1.5 ns optimistic, a repair to zero
after the tree leaves too much for global routing to recover.

2 Trials
========

Both trials start from the tree stage of the clean rebuild. Trial 1
repairs every failing endpoint at global routing instead of a fifth.
Trial 2 does the same and also repairs setup 1.0 ns past zero after the
tree, which covers most of the measured gap. The figures below are from
each stage's own report at ss with global-route parasitics, after its hold
and antenna repairs.

=============================== ============= ============= =============
Figure at global routing, ss    r20 (as was)  trial 1       trial 2
=============================== ============= ============= =============
setup repair, start             -2.093 (2067) -2.093 (2067) -1.536 (1341)
setup repair, end               -0.625 (668)  -0.576 (55)   -0.009 (1)
core_clk after the stage        -0.63         -0.33         -0.16
axi_clk after the stage         -0.75         -0.78         -0.41
recovery after the stage        -0.35         -0.69         -0.47
hold repair, end                -0.204        -0.169        -0.312
overflow                        0             0             0
wire length (um)                4,479,266     4,479,266     4,488,608
design area (um2)               3,236,233     3,237,614     3,238,280
=============================== ============= ============= =============

Trial 2 gains 0.47 ns on core_clk and 0.34 ns on axi_clk for 0.06% of
area and 0.2% of wire, with no overflow, and its settings
(``cts_setup_margin`` 1.0, ``grt_setup_tns_percent`` 100) are now the
flow's. Recovery at global routing is 0.12 ns worse than before and the hold repair
ends 0.11 ns worse. Both were repaired on the routed
database before (r20's own routed recovery is +0.32 ns), and neither has
been routed with the new settings.

3 Routed database of r20
========================

The rebuild's route stage went to zero violations (46 after its first
antenna round, then 0). Its report at ss, on the route stage's extraction,
gave the figures below, against which a routed trial 2 should be compared.

.. code-block:: text

   u_fb_ch0_buf1_b.rdata[22]_reg/RESET_B    16.63   16.31    0.32 (MET)
   u_clock_reset.u_reset_sym.stage1_reg/SCE 12.80   13.25   -0.45 (VIOLATED)
   u_axi_regs.access_data[6]_reg/SCE        27.91   28.22   -0.32 (VIOLATED)
   u_code_gen.hop_index[6]_reg/D            15.88   16.22   -0.35 (VIOLATED)

Hold at ff read -0.26 ns (``u_axi_regs.cfg_hop_seed[3]``), and the design
area was 3,236,681 um2.

4 Not run
=========

- Trial 2's detailed route, ECO and sign-off. The gain is a global-route
  figure only.
- The ECO on r20's routed database, and with it any check after the ECO.
- The configuration paths into the code generator were not given a
  register stage. Their logic alone takes about 11.7 ns of the 13.3 ns
  period at ss, so they stay the first paths to watch.
