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
