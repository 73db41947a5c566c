.. ==========================================================================
.. r47_root_mux_run.rst
.. Inverting core root mux in the ECO
.. ==========================================================================

================================================
Run r47: Inverting Core Root Mux in the ECO
================================================

Run r47 is ``RUN_NAME=r47 make signoff`` in a clean clone of ``90b0f8d``,
at the pinned count of 12 threads, with its build folder started from
run r44's. Between ``97990f6`` (r44) and ``90b0f8d`` only the ECO stage's
script and settings changed, besides documents and one RTL comment. Make's
stamps therefore reran synthesis, which wrote the same netlist, kept every
stage up to routing, and rebuilt the ECO, the final database, the views
and every check.

1 Cause
=======

The core root mux is a mux2_8, set by the tree stage. On r44's routed tree
it took 0.59 ns at ss, with a 0.31 ns input edge from the port buffer's
1.1 mm net and 0.095 pF of root cells to drive, and it was the slowest
cell on every core_clk and axi_clk path. Its output edge (0.27 ns) also
slowed the root buffers and gates behind it. The trials of runs r45 and
r46 (``runs/r45_insertion_trials.rst``) found no change of the tree stage
or the routing that lowered insertion.

2 Change
========

The ECO's clock edge session (``flow/scripts/eco_clock.tcl``) now replaces
the mux with an inverting mux2i_4 and a clkinv_8 beside it, on the same
nets, before it looks for slow clock pins. Its edits are replayed by every
later session of the ECO, so the functional repairs and the last
shift-mode repair time the new root. As an estimate on r44's final
database with the hand-off SPEF, the root net's extracted wire
capacitance kept as a lumped load, the swap alone gave:

========================================= ========= ==========
Sink (ss, ns)                             r44       with swap
========================================= ========= ==========
free root buffer output                   1.450     1.297
framer table tree, latest sink            4.027     3.873
axi_clk, latest sink                      3.889     3.738
========================================= ========= ==========

3 Result
========

The ECO took 83 minutes, and its reroute again needed its third attempt
after DRT-1231 on the first two, as in r44. The clock edge session made
the same leaf drivers as in r44. After the ECO, its own report read
+0.311 ns of setup at ss and +0.060 ns of hold at ff in the functional
mode. The clock report on the final database with the hand-off SPEF
compares with r44 as follows.

============================== ================= =================
Clock report at ss (ns)        r44               r47
============================== ================= =================
core_clk latest / skew         4.045 / 0.541     3.925 / 0.512
axi_clk latest / skew          3.889 / 0.337     3.782 / 0.331
sym_clk latest / skew          2.185 / 0.351     2.185 / 0.351
core_clk mean                  3.772             3.660
framer table tree, latest      4.027             3.909
============================== ================= =================

core_clk is now below r31's 3.944 ns, and axi_clk misses r31's 3.770 ns by
0.012 ns. Both stay above the specification's 3.5 ns, so the clock report
still fails. The latest core_clk sink is again the one behind the fork
that the clock edge session loads (``u_chip_fifo0.u_sync_read.stage2[0]``).
On the same paths the gain is 0.12 to 0.14 ns, less than the 0.15 ns of
the estimate, because the port buffer now drives the larger input of the
mux2i_4 (0.346 against 0.337 ns) and the new cells' nets were routed.

**Sign-off.** The stages from synthesis to the views took 104 minutes,
and sign-off 90 minutes.

.. code-block:: text

   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================= ================== ==================
Figure                                  r44                r47
======================================= ================== ==================
setup, functional, ss (ns)              +0.366             +0.309
hold, functional, ff (ns)               +0.057             +0.061
hold, shift, ff (ns)                    +0.051             +0.049
static IR drop, vccd1 / vssd1           0.048% / 0.048%    0.048% / 0.048%
RTL proof, points on random cycles      301 of 34,436      2,284 of 34,436
design area after the ECO (um2)         3,240,296          3,240,217
======================================= ================== ==================

More of the RTL proof's compare points rest on its random runs than in
r44, the equalizer multiplier registers among them. The ECO's timing
repair changed other paths than in r44, which is the likely reason, and
it was not looked into further. The check passes, with no difference in
64 runs of 20,000 cycles.

================================== ======================================
Own check                          Result
================================== ======================================
clock insertion / skew, ss         core_clk 3.925 / 0.512 ns, axi_clk
                                   3.782 / 0.331 ns (both fail
                                   insertion), sym_clk 2.185 / 0.351 ns
idle power over full load          13.27% (5.275 of 39.764 mW)
stop and restart                   42 core and 42 sym stops, 0 of 94,935
                                   chips mismatch
four-state reset                   40 of 40
scan shift                         8 chains, 11,172 flops; the cut
                                   netlist fails
floorplan and scan targets         pass
================================== ======================================

Not run: ``90b0f8d`` from an empty build folder, which would also
rebuild the stages up to routing.
