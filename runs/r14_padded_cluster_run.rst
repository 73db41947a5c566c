.. ==========================================================================
.. r14_padded_cluster_run.rst
.. Whole run from a clean checkout of c206ba8
.. ==========================================================================

==========================================
Run r14: Whole Run with the Padded Cluster
==========================================

``make signoff`` ran from a clean clone of commit ``c206ba8`` with an empty
build folder, at the pinned count of 8 threads, with ``RUN_NAME=r14``. It
is run r13 with six free sites beside each cell of the clock gate cluster
(``cts_cluster_padding``), which run r13 judged only at the tree stage. A
second run at 6 threads, with the clock trees of run r09 on the same
netlist, was started beside it as a fallback and stopped at global routing
once r14's global route had shown that the padding works.

1 Stages
========

The stage times, from the file dates, are given below against run r13.

========= ========== ========== ==============================================
Stage     r13 (min)  r14 (min)  Notes
========= ========== ========== ==============================================
place     22         30         a second run shared the machine
cts       5          6          3,216,499 um2, core_clk 3.795 ns at ss
grt       40         9          five diode rounds
route     93         79         first detailed route 39 min, then diode rounds
eco       not        see below  reroute after the repair
          finished
========= ========== ========== ==============================================

Global routing is back near run r09's time (6 minutes), and the first
detailed route reached zero violations in 39 minutes (r09: 38). The padding
therefore removed the congestion at the core centre that run r13 found.

2 Routed database
=================

The ECO stage's reports on the routed database, with OpenROAD's extraction,
are given below against run r13.

======================== ================== ==================
Figure                   r13                r14
======================== ================== ==================
func setup at ss (ns)    -1.390 (328)       -0.573 (90)
func hold at ss / ff     -0.373 / -0.136    +0.035 / -0.057
func recovery at ss      +1.89              +0.951
shift removal at ss / ff -0.734 / -0.281    -0.617 / -0.237
shift hold at ss / ff    -0.276 / -0.271    -0.401 / -0.280
slew violators           525                307
======================== ================== ==================

The worst functional setup path after the ECO's repair is the enable of an
axi_clk clock gate (``_71092_/GATE``, -0.255 ns). In a session with only the
slow corner loaded the same enable has +0.45 ns on the routed database, so
the miss comes from the ECO's session, which loads both corners and mixes
their latencies on the generated clock. The worst core_clk paths there run
from ``u_readout`` into ``u_symbol_reg`` (-0.25 ns before repair). After the
shift-mode repair two hold misses remain at synchronizer inputs
(``u_framer.u_sync_position.stage1[9]_reg/D``, -0.25 ns at ff).

3 ECO reroute
=============

The ECO destroys the wires of all 364 reset nets to get past DRT-1231, so
its detailed route is nearly a whole route again. It started at 29,342
violations and fell to 2,553 after ten iterations and to 7 after about two
hours, with only about three of the eight threads busy in the later
iterations. The run had not reached its diode rounds or its sign-off step
when the work was landed, and run r16 superseded it as the release
candidate.

The ECO's reroute is now the longest stage of a whole run (r11 on the r09
database took 27 minutes for the whole ECO). Destroying only the nets that
the edits touch, and those that a first route reports with DRT-1231, would
shorten it, and has not been tried.
