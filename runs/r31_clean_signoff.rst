.. ==========================================================================
.. r31_clean_signoff.rst
.. make signoff from a clean clone of 8d592cf
.. ==========================================================================

======================================================
Run r31: Sign-off Pass from a Clean Checkout
======================================================

Run r31 is ``RUN_NAME=r31 make signoff`` in a clean clone of ``8d592cf``
with an empty build folder, at the pinned count of 8 threads. No commit
was pulled into the clone while it ran. It shows, in one run from the
checkout, what run r30 showed by continuing the routed database of r28
(``runs/r28_fast_corner_hold.rst``).

1 Stages
========

The stages to GDS and views took 97 minutes and the sign-off run 37. Part
of the route stage shared the machine with the tree trials of run r32, so
its time is longer than r28's.

=========================== ========= ==========================================
Stage                       Minutes   Notes
=========================== ========= ==========================================
synthesis to power grid     1         47,430 cells
placement and scan          17        8 chains
tree                        4
global route                7         three sessions, hold at ff alone
detailed route              31        13 iterations to 0, two antenna rounds
ECO                         32        reroute converged on its third attempt
final, GDS and views        5
sign-off and own checks     37        ``signoff run -j 8 --record`` beside them
=========================== ========= ==========================================

The route and the ECO's reroute went through the same counts as in r28 and
r30.

.. code-block:: text

   34650 15436 14606 2706 583 205 110 65 16 13 1 1 0   first route
   1646 227 242 0 | 262 14 10 0                      antenna rounds
   9186 1673 1338 150 45 18 16 16 0                  ECO reroute, third attempt

2 Sign-off
==========

Every check passed.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 151 s
   PASS  slack        48 of 48 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  lvs          11 of 11 items passed, 899 s
   PASS  drc          3 of 3 items passed, 1663 s
   PASS  rtl          7 of 7 items passed, 2213 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that sign-off wrote to ``runs/signoff.csv`` equals run r30's,
so the file was left unchanged. The worst slack of each mode and corner
(hold includes removal) is given below, in ns.

========== ============ ========= =========
Mode       Corner       Setup     Hold
========== ============ ========= =========
func       ss_100C_1v60 +0.290    +0.217
func       tt_025C_1v80 +1.805    +0.145
func       ff_n40C_1v95 +2.363    +0.064
shift      ss_100C_1v60 +13.577   +0.148
shift      tt_025C_1v80 +17.806   +0.127
shift      ff_n40C_1v95 +18.126   +0.064
========== ============ ========= =========

3 Own checks
============

The own checks gave the figures below. The clock report failed on
insertion, the only row of ``signoff/pending``, so ``make signoff`` ended
with an error.

================================== ======================================
Check                              Result
================================== ======================================
clock insertion / skew, ss         core_clk 3.944 / 0.505 ns, axi_clk
                                   3.770 / 0.273 ns (insertion fails),
                                   sym_clk 2.368 / 0.490 ns
idle power over full load          13.09% (limit 15%)
stop and restart                   0 mismatches in 94,637 chips
four-state reset                   40 of 40
scan shift                         8 chains, 11,122 flops; the cut
                                   netlist fails on chain 3
floorplan and scan targets         pass
hand-off results and manifest      pass
================================== ======================================

4 CI
====

The whole CI (``.ci/run`` on a clean clone of ``e564186``, with an empty
HOME) passed 9 of 9, its flow step in 1,313 seconds. The commits after it
change only run records, the README, the review table and the pending
list, and the lock check passes on the last of them.
