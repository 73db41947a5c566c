.. ==========================================================================
.. r03_scan_cts_grt.rst
.. Scan chains, first clock trees and global routing
.. ==========================================================================

===============================================
Run r03: Scan Chains, Clock Trees, Global Route
===============================================

The placed database of r02 was taken through ``scan.tcl``, ``cts.tcl`` and
``grt.tcl`` in a separate build folder, at 8 threads, one stage at a time.

**Scan.** Every scan flop and clock gate already had SCE on ``scan_en``.
The 10,905 core-root flops were stitched by location into chains 0 to 6
(1,557 or 1,558 flops each) and the 192 sym-root flops into chain 7, with
``scan_out`` moved from its tie cell to the last Q of each chain.
``check_floorplan.py`` on ``scan.odb`` passes every item, including eight
chains with no flop outside a chain. No chain flush was simulated.

**Clock trees.** The first build let the tree builder balance the gated
branches. It put chains of up to 30 clkbuf_16 on the core branches and took
axi_clk insertion to 10.9 ns at ss, so it was stopped. The second build
names only the 186 nets behind the two root muxes and every clock gate, and
hangs the SRAM clk0 pins on the nearest free-branch leaf after the build.
Its figures, from ``scripts/clock_report.py`` with one corner loaded per
session, are given below.

============== ========== =============== ========== ======
Corner         Domain     Insertion (ns)  Skew (ns)  Result
============== ========== =============== ========== ======
ss_100C_1v60   core_clk   5.709           2.607      FAIL
ss_100C_1v60   axi_clk    4.983           0.344      FAIL
ss_100C_1v60   sym_clk    3.328           0.196      PASS
ff_n40C_1v95   core_clk   2.212           0.987      FAIL
ff_n40C_1v95   axi_clk    1.916           0.141      PASS
ff_n40C_1v95   sym_clk    1.254           0.060      PASS
============== ========== =============== ========== ======

The limits are 3.5 ns and 0.6 ns. The gated branches are not balanced
against the free branch, and the latest core sink (a symbol register flop)
sees 2.6 ns more delay than the earliest (a capture flop beside a west
macro). Hold repair stopped after one buffer with RSZ-0064, where the first
build had added 597; the cause is not found.

**Global routing.** No overflow on met1 to met4 (usage 15.8%). Antenna
repair by diodes found no legal site for 175 diodes, so jumpers alone were
used: 1,055 violations fell to 722. The dont_touch on the capture nets is
lifted for the repair. 497 slew violations appear with global-route
parasitics, and no repair was run after routing.

The worst slack per clock is given below (ns).

============= ========================= ========================
Group         Setup ss, cts then grt    Hold ff, cts then grt
============= ========================= ========================
core_clk      -0.92, -1.69              -0.41, -0.46
axi_clk       -1.33, -2.92              -1.91, -2.09
sym_clk       +8.21, +8.15              +0.13, +0.14
asynchronous  -1.27, -2.37              +0.12, +0.14
path delay    -1.24, -1.69              --
============= ========================= ========================

Timing is not near enough to start detailed routing. The next runs need a
clock structure with the gated branches balanced against the free branch
(an own trunk to the gates, or fewer synthesis clock gates on the long
branches), the cause of the stalled hold repair, and repair after global
routing.
