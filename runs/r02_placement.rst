.. ==========================================================================
.. r02_placement.rst
.. Timing-driven placement of the full design
.. ==========================================================================

==========================================
Run r02: Placement at the Real Clock
==========================================

``make place`` runs synthesis, the floorplan, the power grid and
timing-driven global placement with repair at ss_100C_1v60, ideal clocks and
placement parasitics, on the full design at ``CODES_PER_CYCLE`` = 32.

The first placement, on an RTL state before the back end was integrated,
missed one group:

::

    max_delay/setup group path delay
    u_preeq1.line_i[267]_reg/SCE (sky130_fd_sc_hd__sdfrtp_1)   12.81   12.95   -0.14 (VIOLATED)

The scan enable reached every scan flop's SCE pin as one unbuffered port net
held by case analysis, which neither ``buffer_ports`` nor ``repair_design``
touches. The flow SDC now leaves ``scan_en`` free with an input delay on
core_clk, so that the enable is buffered and repaired like any other input,
and ``scan_mode`` gets an explicit buffer at its port. ``repair_timing`` runs
with buffer removal off, because removing buffers left 1.4 ns slews on the
SRAM write-data nets.

The figures before and after are given below.

================= ========== ================== ============
Figure            First run  This run           Limit
================= ========== ================== ============
WNS (ns)          -0.14      0.00               about -0.67
TNS (ns)          -6.15      0.00
core_clk slack    +0.18      +0.02
axi_clk slack     +2.52      +0.59
sym_clk slack     +8.64      +8.47
recovery slack    +3.65      +4.39
Utilization       47%        46.0% (floorplan)
================= ========== ================== ============

The worst core_clk path runs from an axi_clk register through a chain of
full-adder carry cells into a status counter. Hold is not repaired at this
stage, and the clock trees are not built, so these figures rest on ideal
clocks. The logic clusters in the centre and north of the core; the south
centre, where the plan puts the equalizers and the sym_clk domain, is nearly
empty because the plan's regions are not enforced as fences.

Not checked here: hold, clock insertion and skew, routing congestion.
