.. ==========================================================================
.. r08_first_whole_run.rst
.. First make signoff from a clean checkout
.. ==========================================================================

===============================
Run r08: First Whole Sign-off
===============================

``make signoff`` ran on a clean clone of commit ``3b0bc23`` with an empty
build folder at 8 threads. The flow from synthesis to GDS and views took
79 minutes: placement 19, clock trees 4, global routing 6, detailed routing
26 (zero violations after 13 passes, zero antenna violations, so no diode
round), filler, stream and views 5. The design holds 47,172 synthesized
cells, and 3,221,941 um2 of design area at 47% of the core after routing.

The sign-off run was the first with every check. Its main results are given
below.

============== ==========================================================
Check          Result
============== ==========================================================
design, size,  pass
bench,
coverage,
mutants
placement,     pass
routing, grid,
corners, sdc,
constrained,
exceptions
antenna        pass (0 nets)
lvs            pass (17 minutes, SRAMs as black boxes)
drc            26 ``npc.2`` markers (36 minutes), every one where and2_0
               abuts o21ai_1, buf_1 or a21boi_0
rtl, equiv,    error: the final netlist names 708 clock buffers and their
structure,     nets alike (``clock_leafN``, ``clock_delayN``), which Yosys
crossings,     refuses (``Cannot add cell ... a signal with the same name``)
gatesim
(final),
power, ir
parasitics     fail: 63 clock nets of those names without parasitics at ss
slack          func: setup -0.53 ns at ss (5 endpoints, equalizer 0
               multiplier stage), recovery -0.25 ns at ss (2 endpoints,
               ``sym_rst_n`` to the link synchronizer); hold met at every
               corner. shift: removal -0.86 ns at the reset synchronizers
               (23 endpoints) and hold -0.59 ns on 31 to 37 synchronizer
               inputs, timed there on one scan clock
clocks         fail: 1,391 clock pins over the 150 ps edge limit at tt
               (0.58 ns), behind synthesis gates that drove up to 40
               registers without a tree
electrical     fail: 282 slew violators at ss, worst the ``scan_mode`` net
               at the root and bypass muxes (1.44 ns)
============== ==========================================================

The verdict was ``SIGNOFF FAIL``. Besides the faults above, four checks
failed only because their pending rows had nothing under them (antenna,
macros, goals and record), and the goals were met: chip rate 10.24 Mchip/s, strobe to first chip 2 cycles, spread 0.
The whole sign-off run took 36 minutes, most of it in drc.

The own checks were started beside the sign-off run as parallel make
targets. Three of them raced on the flow's stamps, so one of them remade
the SRAM views and the floorplan database (with the same content) and they
stopped. They were run again by hand on the same database, as given in the
table below.

============== ==========================================================
Check          Result
============== ==========================================================
four-state     pass, 40 of 40
stop/restart   pass, 0 mismatches
floorplan      pass, after the check was taught to skip filler, decap and
               diode cells
scan shift     pass on all eight chains (11,097 flops), on a copy of the
               netlist with the 708 buffers renamed, because Icarus refuses
               the original for the same reason as Yosys
idle power     fail: 8.296 mW idle against 41.693 mW at full load, 19.9%
               (limit 15%), with the extracted parasitics
clock report   fail: with the extracted parasitics, core_clk 4.239 ns
               insertion and 0.699 ns skew at ss, axi_clk 4.229 / 0.474,
               sym_clk 2.163 / 0.229; every domain passes at ff (core_clk
               1.690 / 0.297). With placement estimates, as make signoff
               then measured it, core_clk read 3.883 / 0.298
============== ==========================================================

Idle power fell from 26.8% (run r04) to 19.9%. Sequential power in idle
fell from 6.25 to 2.53 mW with the table gate of run r05. Clock power in
idle rose from 4.66 to 5.69 mW, because the free-branch tree now carries
balancing delay cells and extra leaf buffers, and it is now most of the
idle figure.

The fixes that followed went into the next whole run (r09): distinct names
for buffers and nets in the clock stage, small synthesis gates limited to
8 registers within 60 um (clock pins over the edge limit fell from 1,509 to
17 at placement estimates, with insertion unchanged), ``scan_mode`` lifted
from case analysis for ``repair_design`` after the tree, check targets
without file prerequisites, and a floorplan check that skips physical-only
cells. The shift-mode removal and hold misses, the equalizer setup miss,
and idle clock power were not addressed. and2_0 was left out of synthesis
only after run r09 had started, so r09 still carries it.
