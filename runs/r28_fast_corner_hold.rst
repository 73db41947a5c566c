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
