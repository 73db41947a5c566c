.. ==========================================================================
.. r22_cluster_reserve.rst
.. ECO reroute with kept wires, and the crowded clock root
.. ==========================================================================

===================================================
Run r22: ECO Reroute with Kept Wires, Root Reserve
===================================================

Run r22 continued run r21 from its routed database with ``ed56518``
(``RUN_NAME=r22 make signoff``, 8 threads), in which the ECO keeps the wires
of untouched nets again. Its reroute was still converging after eight
iterations and was stopped. The DRC markers showed why: both the route
stage and the ECO spend their iterations on the clock root at the core
centre, which the tree stage packs into placed logic. A partial placement
blockage now keeps room for it, judged on a rebuild to global routing
(section 4).

1 ECO routing with kept wires
=============================

The ECO's sessions gave the same placed database as in r21 (same checksum,
the same figures as in section 3 of ``runs/r21_hop_register_run.rst``).
The reroute now keeps the wires of every net whose pins did not change. A
session stopped by DRT-1231 would add the net of the pin to a list whose
wires the next session destroys, up to 8 times, with a reroute of every
net as the last attempt. Neither this run nor a trial on a copy of the same
database met DRT-1231, so no net was destroyed beyond those that the ECO
changed.

The violations after each iteration are given below for the three routes
of r21's design.

.. code-block:: text

   route stage, from global route:  37394 17090 16122 3661 918 ... 0 after 14
   ECO, every net destroyed (r21):  46261 24845 23163 9583 5148 4074 3302 3027 ... 611 after 15
   ECO, wires kept (r22):           24442 10410 9546 6930 5517 4964 4568 4352 ...

Keeping wires starts about one iteration ahead, but converges no faster,
and the iterations took 6 to 19 minutes (the run shared the machine with a
trial and a CI run for part of the time). It was stopped at 01:40 after
more than eight iterations, 2 h 20 min into the ECO, when it was plain
that the ECO, final stages and sign-off would not end within the working
session. r22 therefore has no figure after the ECO.

2 Where the router works
========================

A route of the same placed database with wires kept, stopped after two
iterations, wrote its 10,410 markers. Binned by 40 um, they lie in one
window of about 280 by 240 um around the core centre (x 1440 to 1720 um,
y 1000 to 1240 um), with 1,092 markers in the worst bin. Most are met1
shorts (6,735) and met2 shorts (1,798).

The cell area in that window, by stage, is given below.

=============== =========== ==================================================
Database        Utilization Added since the stage before
=============== =========== ==================================================
place, scan     48.3%       logic of the RS encoder, readout, spreader and
                            code generator
cts             67.6%       186 trunk buffers (7.6 points), 130 clock gates
                            (4.4), 247 delay cells and balancing buffers
                            (2.6), group and leaf buffers
grt, route      70.7%       repair buffers and sizing
ECO, placed     71.4%       ECO edits
=============== =========== ==================================================

The root cluster is placed by the tree stage after the logic, with six
free sites beside each cell (run r14), so the legalizer pushes it into
logic at 48% and its cells spread over about 500 um. The window stays
above 67% in every stage after the tree.

3 Fix
=====

Global placement now sees a partial placement blockage of 300 by 260 um
at the core centre, with a maximum density of 30%
(``place_cluster_reserve``, ``place_cluster_density``). It is removed
after the timing-driven global placement, so legalization, the repairs and
the tree stage may use the room. The placer honours it: its fixed area rose
by 53,968 um2, which is 70% of the window.

4 Rebuild to global routing
===========================

The stages from placement to global routing were run again at 8 threads
with the blockage, on the same netlist, into the project's build folder.
The figures below come from the stages' own logs and reports and from
``scripts/clock_report.py`` on the tree database at ss with placement
parasitics.

================================== =============== ===============
Figure                             r21             r22 (reserve)
================================== =============== ===============
window utilization, placement      48.3%           18.1%
window utilization, tree           67.6%           36.9%
setup after the tree repair, ss    +0.598          +0.503
core_clk insertion / skew, tree    3.716 / 0.403   3.658 / 0.458
axi_clk insertion / skew, tree     3.615 / 0.244   3.533 / 0.236
design area after the tree (um2)   3,218,635       3,218,356
global route usage, overflow       16.85%, 0       16.70%, 0
setup repair at global route,      -0.096 (1 of    -0.417 (17 of
end (start: failing endpoints)     1,053)          1,633)
core_clk after global route        -0.26           -0.12
axi_clk after global route         -0.23           -0.61
design area after global route     3,237,257       3,237,289
================================== =============== ===============

The window is half as full after the tree, its cluster is more compact
(9,417 um2 of clock cells within a 190 by 150 um window, against 7,620),
and both axi_clk and core_clk insertion fall by 0.06 to 0.08 ns, while core_clk
skew rises by 0.055 ns, still within 0.6 ns. Setup at global routing is
worse on axi_clk. Its worst endpoint is the enable of an axi_clk clock gate
in the cluster (``_71492_/GATE``, -0.61 ns), and 17 endpoints are left
after the repair against one in r21. The path was not read in detail,
because a session that tried to report it did not finish within 15
minutes. The blockage is kept, because the crowding it removes is what held
up both detailed routes, and the ECO repairs setup on extracted parasitics.
Whether that holds is open until the next whole run.

The placement of r22 passes the constraint, placement, macro and supply
checks with each SDC, the floorplan and scan targets, and the early
sign-off (5 of 5 checks).

5 Not run
=========

No detailed route, ECO, sign-off or own check on a final database was run
with the blockage. Whether the route stage and the ECO's reroute converge
faster, and what setup they leave, is for the next whole run, which starts
from this global route database.
