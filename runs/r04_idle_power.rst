.. ==========================================================================
.. r04_idle_power.rst
.. Idle against full-load standard-cell power
.. ==========================================================================

======================================
Run r04: Idle Power Against Full Load
======================================

``scripts/idle_power.py`` simulates the ``idle`` case (configuration
written, strobes running, no segments, so no grant) and the ``workload``
case (both channels at 128 codes) on a flow netlist, writes SAIF over whole
frames after the setup, and reports standard-cell power at tt_025C_1v80
with placement-estimated wire load. The SRAM macros are excluded. Every
figure is an estimate, because no parasitics are extracted and the SRAMs
have a typical view only.

The script was run on two databases. The results are given below.

=================== ========= ========= ======== ============ ======
Database            Idle (mW) Load (mW) Ratio    Clock group  Result
                                                 idle / load
=================== ========= ========= ======== ============ ======
place.odb (r02)     3.624     28.773    12.6%    0.64 / 2.44  PASS
cts.odb (r03)       10.937    40.782    26.8%    4.66 / 10.86 FAIL
=================== ========= ========= ======== ============ ======

The placed database has no clock tree, so its pass says little. With the
trees of r03 the idle power more than doubles: 4.66 mW in the clock group
and 6.25 mW of sequential power, most of it in flops whose clock pins
toggle while nothing is granted. Those are the flops of the free branch
(ingress, framer and its mini-slot tables, tap loader, production
scheduler, chip FIFO write side), the axi_clk branch, which runs at half
rate for the configuration registers, and the sym_clk domain, together with
the tree buffers that feed the root gates.

The limit is 15%. The fix is in the design of the clock structure: gate the
mini-slot tables and the production scheduler behind their own enables at
the root, and keep the trees to the gated branches short, so that only the
timebase, the frame tracking and the ingress run in idle. It has not been
made. Both gate-level runs ended with BENCH PASS, and 99.5% of the pins
were annotated (the rest are SRAM pins).
