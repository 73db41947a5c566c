.. ==========================================================================
.. r21_hop_register_run.rst
.. Hop index register stage, routed and through the ECO
.. ==========================================================================

===========================================
Run r21: Hop Index Register Stage and ECO
===========================================

Run r21 is a clean build of ``99ca6d4`` at 8 threads, started as
``RUN_NAME=r21 make signoff`` once its routed database was written (the
stages up to routing ran from ``1bf9425`` with the same scripts). It is the
first run routed with the setup margin after the tree of run r20.

1 Changes
=========

The worst setup path of runs r18 to r20 ran from the code count in the AXI
registers (``u_axi_regs.cfg_codes_log2``) at the north edge to
``u_code_gen.hop_index`` in the centre: a variable shift, two modulo-127
folds and an end-around add, 24 cells and about 11.7 ns of the 13.3 ns
period at ss before wire, across about 1 mm. The code generator now
registers the shifted frame index (``hop_frame``) at the frame start and
folds it in the next cycle, so the hop phase is ready one cycle later. The
hop phase is needed once per frame, and the readout waits for it, so no
chip moves. The bench (17 of 17 runs), coverage (98.3% / 97.2%) and the
mutants (2 of 2 items, the same two survivors as before) pass on the new
RTL, and the early sign-off on its placement passes. Synthesis gives
47,439 cells.

The ECO now pads reset pins that miss removal by less than 0.10 ns in its
functional sessions (r19 left 12 AXI registers at -0.069 ns at ss), and
routes every net again along its guides, clock nets included (section 4).

2 Global routing and the routed database
=========================================

The figures below are from the stages' own reports at ss, global routing
with its own parasitics and the route stage with its extraction. r20's
columns are trial 2 at global routing and r20 itself after routing.

=================================== =============== ===============
Figure at ss                        r20             r21
=================================== =============== ===============
setup repair at global route, start -1.536 (1341)   -1.141 (1053)
setup repair at global route, end   -0.009 (1)      -0.096 (1)
core_clk after global route         -0.16           -0.26
axi_clk after global route          -0.41           -0.23
routed, core_clk                    -0.35           -0.14
routed, axi_clk                     -0.32           -0.27
routed, recovery                    +0.32           +1.27
routed, hold at ff                  -0.26           0.00
design area, routed (um2)           3,236,681       3,237,692
=================================== =============== ===============

The worst routed endpoints are now clock gate test enables
(``_71484_/SCE`` on core_clk, ``_71487_/SCE`` on axi_clk), and no path
into ``u_code_gen.hop_index`` is among them. The route stage took 67
minutes, its first detailed route 14 iterations to zero violations.

3 ECO sessions
==============

Each session was timed with the kit's extraction of the routed database
and the nets whose pins changed estimated.

============================== ============ ============ ==============
Session                        Check        Before       After repair
============================== ============ ============ ==============
shift, both corners            hold, ss     -0.202 (30)  +0.417
                               removal, ss  -0.654 (45)  +0.626
                               hold, ff     -0.202 (36)  +0.088
                               removal, ff  -0.249 (45)  +0.218
clock edges, tt                slow leaves  7            12 new leaf
                                                         drivers
functional, ss                 setup        -0.343 (6)   +0.109 (two
                                                         rounds:
                                                         -0.132, +0.109)
                               recovery     +1.026       +1.045
functional, ff                 hold         +0.045       +0.065
                               removal      +0.089       +0.114 (6
                                                         delay cells)
============================== ============ ============ ==============

At ss the functional repair starts from 6 failing endpoints where r19's
started from 465.

4 Routing in the ECO
====================

A new routing session on a routed database stops on DRT-1231 whenever
wires are kept. On r21's first route (``route_first.odb``), with no edit
at all, a new session's detailed route stopped at 10% of its first
iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_axi_regs.cfg_prof_gain\[60\]_reg/RESET_B does not have access point

at 3 and at 8 threads alike, while its own pin access had reported
``#stdCellPinNoAp = 0``. The pin is the met1 reset pin of an
``sdfrtp_1`` placed MX, on a net that no stage had touched since routing.
The cause inside the router was not found. The ECO therefore destroys the
wires of every net but power and routes them all again along their stored
guides (51,789 nets, each with a guide).

That reroute converged far more slowly than the route stage's first
route of the same design, with shorts on met1 and met2 making up most of
what was left:

.. code-block:: text

   route stage:  37394 17090 16122 3661 918 324 ...  (about 7 min an iteration)
   ECO:          46261 24845 23163 9583 5148 4074 3302 3027 2474 1700
                 1199 700 649 642 611 ...
                 (8 to 14 min an iteration, over 20 for the ninth)

The diodes that the route stage and the ECO had added after global routing
(174 of them) are not the cause. A trial on a copy of the ECO's placed
database without them, every wire destroyed, started from 45,791
violations, close to the ECO's own 46,261. The trial was stopped after its
first iteration. What else makes the first iteration 8,000 violations
worse than the route stage's on nearly the same placement (about 770 new
or resized cells) was not found. One candidate, not tested, is to replay
the ECO's edits on the global route database and route from it, as the
route stage does.

5 Not run
=========

The working session ended while the ECO's reroute was still running, at
611 violations after 15 iterations and 2 h 35 min, and the run was
stopped there. Nothing after it was reached: the ECO's antenna rounds, its
checks in both modes on the extraction of the ECO database, the final
stages, the hand-off views, the sign-off and the own checks on the final
database. r21 therefore gives no sign-off verdict, and no figure after the
ECO. Its clock insertion and skew were not read either.

The stages up to routing took 2 h 10 min from a clean checkout. With an ECO
reroute as slow as this one, a whole ``make signoff`` takes longer than a
working session.
