.. ==========================================================================
.. r28_fast_corner_hold.rst
.. make signoff with hold repaired at the fast corner alone
.. ==========================================================================

==================================================
Run r28: Hold Repaired with the Fast Corner Alone
==================================================

Run r28 is ``RUN_NAME=r28 make signoff`` in a clean clone with an empty
build folder and an empty HOME, at the pinned count of 8 threads. The
clone was taken at ``75b1ab9`` and three flow commits were pulled into it
before the stages they change had started: ``0c2fcb9`` (ECO setup margin)
during placement, ``d700852`` (hold at global routing) before the tree
stage, and ``ae4a822`` (section 2) after the first global-route attempt
stopped. ``make signoff`` was then started again, and its stamps found
every stage up to the tree current, so the build equals a clean build at
``ae4a822``.

1 Cause: two corners in one session
===================================

Run r25 missed setup at ss by 0.120 ns at three axi_clk clock gate
enables, and its earlier records name two delay cells of the flow's hold
repair (``hold13433`` and ``hold13434``, 2.4 ns) on a core_clk to axi_clk
path with +3.7 ns of hold at ss. The tree and global-route stages repaired
hold with the slow and fast corners loaded in one session. In such a
session OpenSTA takes the generated clock's latency up to its source pin
from the other corner, so at the fast corner axi_clk reaches its gate
0.90 ns late, and at the slow corner early by about as much. The removal
check below, on r28's tree database, was timed in two sessions with
placement parasitics.

.. code-block:: text

   u_axi_regs.cfg_enable_reg/RESET_B, removal against axi_clk, ff_n40C_1v95
                                    ss and ff loaded   ff alone
   core_clk port buffer             0.33               0.12
   core root mux                    0.59               0.25
   axi_clk gate output (GCLK)       1.51               0.61
   slack                            -0.35              +0.58

Hold from core_clk to axi_clk read -0.80 ns at ff with both corners
loaded and +0.13 ns with ff alone (``u_axi_regs.cfg_prof_gain[41]_reg/SCD``).
The repair therefore added delay cells to core_clk to axi_clk paths that
need none, and the clock gate enables of axi_clk are such paths. The ECO
and sign-off time one corner a session and read the true figures.

The flow now leaves hold out of the tree stage and repairs it at global
routing in a session with ff_n40C_1v95 alone. Setup, the design rules and
the antennas keep their sessions with both corners (``d700852``).

2 Stages to the routed database
===============================

The first global-route attempt stopped in its antenna session:

.. code-block:: text

   [INFO GRT-0015] Inserted 133 diodes.
   [INFO GRT-0009] rerouting 45 nets.
   [ERROR EST-0104] inconsistent parasitics state

That session had taken a global-route estimate before the antenna repair,
which the original single session never did at that point. The estimate
moved into the setup and hold sessions (``ae4a822``), and ``make signoff``
was started again.

Placement took 20 minutes, the tree 5 and global routing 6 (three
sessions). The hold session found 148 endpoints and inserted 46 hold
buffers. At global routing the two-corner report reads setup at ss of
-0.29 ns on axi_clk (``_71490_/GATE``) and -0.35 ns on core_clk.
The route stage's first route went from 34,650 violations to 0 in 13
iterations. Two antenna rounds (166 and 18 diodes) each cleared in four
iterations, and the third found no violation. The stage took 21 minutes
against 72 in r25.

.. code-block:: text

   34650 15436 14606 2706 583 205 110 65 16 13 1 1 0   first route
   1646 227 242 0 | 262 14 10 0                      antenna rounds

3 ECO and sign-off
==================

The ECO's sessions on the extracted routed database read the figures
below. The functional mode met setup at ss before any edit, and hold and
removal at ff had no miss. The setup repair reached its goal in its first
round (+0.310 ns with the touched nets estimated).

=============== =============== ===================
Check           Before the ECO  After its repair
=============== =============== ===================
setup, func ss  +0.221          +0.310
hold, func ff   +0.077          +0.040
removal, ff     +0.075          +0.105
=============== =============== ===================

The reroute with kept wires stopped twice on DRT-1231 (``net11608``,
``net9611``) and converged on the third attempt (9,156 violations to 0 in
8 iterations). Its antenna rounds put 106 and 3 diodes. The ECO took 45
minutes. Its checks then read one miss:

.. code-block:: text

   ss_100C_1v60   max  setup               -0.621      1
   sym_rst_n to u_clock_reset.u_reset_sym.u_bypass.u_cell/A1, path delay group
     9.766   11.947 v input external delay
     1.169   13.131 v hold13476/X (sky130_fd_sc_hd__dlygate4sd3_1)
     0.587   13.718 v hold13420/X (sky130_fd_sc_hd__dlymetal6s4s_1)
     0.236   13.954 v input268/X (sky130_fd_sc_hd__buf_6)
    13.333            max_delay

Both delay cells come from the shift-mode sessions. The first shift session
repaired removal at the sym reset synchronizer's two reset pins with
``repair_timing -hold``, which put a dlygate4sd3_1 at the port, ahead of
the bypass mux input as well. The functional setup repair, which now aims
0.40 ns past zero, resized it to dlymetal6s4s_1. The final shift session
then found removal short again (-0.086 ns at ss) and put a second cell at
the port. The slew round split one reset net and left ``s_axi_rdata[29]``
at 1.03 ns, because it took an output port for a source and found no load
on that net.

The final stages and views took 5 minutes and the sign-off run 68 minutes.
Its main lines are given below.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 242 s
         fail slew/func/ss_100C_1v60: 1 pins over; worst s_axi_rdata[29] 1.032 ns (at most 1)
         fail slew/shift/ss_100C_1v60: 1 pins over; worst s_axi_rdata[29] 1.032 ns (at most 1)
   OPEN  slack        47 of 48 items passed, 259 s
         fail setup/func/ss_100C_1v60: -0.6226 ns (at least 0), sym_rst_n to
              u_clock_reset.u_reset_sym.u_bypass.u_cell/A1; 1 of 22833 endpoints miss
   PASS  lvs          11 of 11 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1998 s
   PASS  rtl          7 of 7 items passed, 2382 s
   SIGNOFF FAIL passaic_sctx (not signed off): 27 passed; failed: electrical; open: slack

The axi_clk clock gate enables that r25 missed read +0.298 ns
(``_71491_``) to +0.409 ns, and core_clk +0.275 ns. The worst slack of
each mode and corner, from sign-off's timing reports (hold includes
removal), is given below.

========== ============ ========= =========
Mode       Corner       Setup     Hold
========== ============ ========= =========
func       ss_100C_1v60 -0.623    +0.218
func       tt_025C_1v80 +1.376    +0.122
func       ff_n40C_1v95 +2.121    +0.051
shift      ss_100C_1v60 +12.445   +0.335
shift      tt_025C_1v80 +17.221   +0.122
shift      ff_n40C_1v95 +18.123   +0.051
========== ============ ========= =========

The own checks gave core_clk 3.944 / 0.512 ns, axi_clk 3.765 / 0.274 ns
and sym_clk 2.441 / 0.564 ns (insertion / skew at ss), idle power 13.10%,
0 mismatches in 94,637 chips of stop and restart, 40 of 40 four-state
cases, 8 scan chains shifted, and the floorplan targets met.

4 Removal cells ahead of the pins (run r29)
===========================================

Run r29 took r28's stages to the routed database, in a copy of its build
folder, through the ECO of ``42e0f9f`` and its final stages. The stamps
found every stage up to the route current, so r29's ECO is that of a clean
build at ``42e0f9f``. The shift sessions now pad removal misses ahead of
the missing pins before the hold repair, and the slew round takes an
output port as a load.

The first shift session put its cells on the reset trees and on the two
reset pins of the sym reset synchronizer (``eco_removal_1_3``), not at
``sym_rst_n``, and its hold repair then inserted 53 buffers. After the
functional sessions the bypass mux input read +0.89 ns and the
synchronizer's reset pins +0.90 ns at ss. The slew round found no pin over
the limit. The reroute met DRT-1231 twice, on the same nets as r28, and
converged. Its checks read the following.

.. code-block:: text

   ss_100C_1v60   max  setup               -0.078      1
   u_clock_reset.u_reset_sym.stage1_reg/RESET_B   13.68   14.79   -1.11 (VIOLATED)
   u_clock_reset.u_reset_sym.stage2_reg/RESET_B   13.70   14.79   -1.09 (VIOLATED)
   u_clock_reset.u_reset_sym.u_bypass.u_cell/A1   13.33   13.41   -0.08 (VIOLATED)

The cause is the same exchange between the modes. The functional setup
repair resized ``eco_removal_1_3`` from dlygate4sd3_1 to dlymetal6s4s_1,
since the two reset pins were within its 0.40 ns margin, and the final
shift session found their removal short again (-0.082 ns at ss) and put a
second dlygate4sd3_1 ahead of them. The functional sessions now leave the
shift session's cells as they are (``e81b54c``). r29's sign-off was
stopped in its first minutes, since the ECO's check had already shown the
miss.

5 Shift cells held in the functional sessions (run r30)
=======================================================

Run r30 repeated r29 in a third copy of r28's build folder with the ECO of
``e81b54c``, and its stamps again found every stage up to the route
current. The functional setup repair resized 10 cells and left the shift
session's cells alone, so the sym reset synchronizer's reset pins read
+0.16 ns and the bypass mux input +0.69 ns at ss before the reroute. The
final shift session padded four AXI address registers' reset pins and put
one hold buffer at ``axi_rst_n``, whose functional bound kept +0.70 ns.
The reroute met DRT-1231 on the same two nets and converged (9,186
violations to 0 in 9 iterations), and its antenna rounds put 106 and 1
diodes. The ECO's checks on the extracted ECO database are given below.

=============== ========= ========= ========= ========= ==========
Mode, corner    Setup     Hold      Recovery  Removal   Slew pins
=============== ========= ========= ========= ========= ==========
func, ss        +0.289    +0.367    +0.378    +0.216    0
func, ff        +5.230    +0.065    +2.364    +0.107    0
shift, ss       +16.043   +0.367    +13.577   +0.149    0
shift, ff       +18.126   +0.065    +19.575   +0.105    0
=============== ========= ========= ========= ========= ==========

The synchronizer's reset pins gained 0.22 ns in the reroute (+0.38 ns),
and the axi_clk clock gate enables read +0.29 ns.

The ECO to views took 40 minutes and the sign-off run 38. Its main lines
are given below.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 188 s
   FAIL  slack        48 of 49 items passed, 192 s
         fail pending/*: nothing fails under the pending row passaic_sctx:slack: remove the row
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  lvs          11 of 11 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  rtl          7 of 7 items passed, 2266 s
   SIGNOFF FAIL passaic_sctx (not signed off): 28 passed; failed: slack

Slack failed only on the pending row of ``e81b54c``, which no longer
matched a miss. The row was removed (``66b0ea6``), and ``signoff run
--only slack`` on the same build, from a checkout of that commit, read the
following.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 160 s
   figures: period_ns=13.333 setup_slack_ns=0.28989 hold_slack_ns=0.064311

The worst slack of each mode and corner, from sign-off's timing reports
(hold includes removal), is given below.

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

The own checks on the final database are given below. Insertion of
core_clk and axi_clk still misses 3.5 ns, so ``make signoff`` ended with an
error from the own clock report. ``runs/signoff.csv`` holds r30's
figures.

================================== ==================== ====================
Figure                             r25                  r30
================================== ==================== ====================
core_clk insertion / skew, ss      3.940 / 0.526 ns     3.944 / 0.505 ns
axi_clk insertion / skew, ss       3.758 / 0.308 ns     3.770 / 0.273 ns
sym_clk insertion / skew, ss       2.073 / 0.282 ns     2.368 / 0.490 ns
idle power over full load          12.79%               13.09%
stop and restart, mismatches       0 of 94,637 chips    0 of 94,637 chips
four-state reset                   40 of 40             40 of 40
scan shift, chains and flops       8, 11,122            8, 11,122
floorplan and scan targets         pass                 pass
================================== ==================== ====================

6 Not changed and not checked
=============================

The tree and global-route stages still repair setup with both corners in
one session. By the same fault, core_clk to axi_clk paths read about
0.9 ns pessimistic at ss there and axi_clk to core_clk paths as much
optimistic. The ECO and sign-off time one corner a session, so this costs
only repair effort.

The final shift session pads removal at 0.0 ns and then repairs hold at
0.05 ns, and the hold repair counts removal checks too, so it can still
put a cell at a reset port. In r30 it put one at ``axi_rst_n``, whose
functional bound kept +0.70 ns.

No single run from a clean checkout went through every stage with the
scripts of ``e81b54c``. r30's build equals one because the stages up to
the route hash the same inputs at ``ae4a822`` and ``e81b54c``, but no run
showed it. r29's sign-off was stopped in its first minutes.
