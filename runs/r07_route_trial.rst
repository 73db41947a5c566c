.. ==========================================================================
.. r07_route_trial.rst
.. First detailed route, GDS and deck checks
.. ==========================================================================

======================================
Run r07: First Detailed Route and GDS
======================================

The global-route database of run r03 (old clock trees, 47,091 cells) was
taken through the new routing, filler, stream and hand-off stages, to find
the faults of those stages before a whole run. The router reached zero
violations after thirteen passes in 26 minutes at 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 31272.
   [INFO DRT-0199]   Number of violations = 13305.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The three diode rounds after it took antenna violations from 527 nets to
37, 2 and 1 in 30 minutes, with zero router violations. That session then
stopped at the last placement check (DPL-0033), because a diode had been
legalized against a conb_1 whose padding the legalizer applies only to the
cell that it moves. The padding is no longer set in the routing stage, and
the routed database is written before the check. A later session could not
take the diode rounds up from the saved database before the diodes, since
the router then found reset pins without access points (DRT-1231), so the
deck checks below ran on the route before any diode.

Sign-off on that database gave the results below (drc 31 minutes, lvs 16
minutes, SRAMs as black boxes).

============= ========================================================
Check         Result
============= ========================================================
routing       pass: 0 router violations, no open or short
placement     pass, 47.4% utilization with filler excluded
lvs           pass: 382,167 instances, 55,618 nets and 236 ports compared
drc           84 ``npc.2`` markers, each where o21ai_0 abuts and2_0 or
              or3_1
antenna       527 nets (the database before any diode)
crossings     8 unlisted groups, since listed with their schemes
structure     address bits 1 and 0 of both AXI channels unread, since
              allowed
electrical    624 slew violators at ss, most at diode pins
============= ========================================================

Three faults were fixed for the whole run. o21ai_0 is left out of synthesis
and repair, so it can no longer abut the cells that break ``npc.2``. The
diodes placed during global routing sat on long nets close to the 1 ns
transition limit, so the design rules are repaired again after them. On the
current netlist (47,172 cells, with the table gate of run r05 and the clock
trees of run r06) that stage then ended as given below.

=============================== ============= ==============
After global routing            Before fix    After fix
=============================== ============= ==============
slew violators (report lines)   923           25
antenna nets                    13            17
setup at ss, core_clk (ns)      -0.91         -0.91
setup at ss, axi_clk (ns)       -0.30         -0.30
hold at ff, worst (ns)          +0.02         +0.02
stage run time (min)            6.6           7.0
=============================== ============= ==============

The remaining slew violators are the ``scan_mode`` net, which reaches the
root muxes and reset bypass muxes across the die, and one output port
buffer. The routing, filler, stream and view stages were checked only on
the r03 database here. The whole run on the current netlist is run r08.
