.. ==========================================================================
.. integration.rst
.. Hand-off views and chip integration notes
.. ==========================================================================

===============================
Passaic-SCTX Integration Notes
===============================

1 Views
=======

``make signoff`` builds the block from the RTL to GDS and writes the
hand-off views into ``build/flow/`` and ``build/flow/handoff/``. The views
are given in the table below. Every view is generated, and none is
committed.

========================================== ============================================
File                                       Contents
========================================== ============================================
``final.gds``                              layout, kit cells and SRAM macros merged,
                                           top cell ``passaic_sctx``
``handoff/passaic_sctx.lef``               abstract: outline, signal pins on met2 and
                                           met3, obstructions on li1 to met5, supply
                                           pins ``vccd1`` and ``vssd1`` on met5
``handoff/passaic_sctx.v``                 final netlist, power pins left out
``handoff/passaic_sctx.spef``              extracted parasitics, one nominal corner
``handoff/passaic_sctx_ss_100C_1v60.lib``  timing model at the slow corner
``handoff/passaic_sctx_ff_n40C_1v95.lib``  timing model at the fast corner
``handoff/func.sdc``                       constraints of the functional mode
``handoff/shift.sdc``                      constraints of the scan shift mode
========================================== ============================================

The timing models are written with propagated clocks from the routed
block, one corner per session, without the port drivers of the block's own
constraints, so that the chip's drivers are counted once. Every figure that
passes through an SRAM rests on the macros' typical view and is an
estimate. The abstract carries no antenna values, so the chip's antenna
check must look at the nets into the block's input pins. The SPEF is
extracted with the OpenROAD extraction rules for sky130hd at their nominal
corner.

2 Clocks and Resets
===================

The block takes ``core_clk`` and ``sym_clk`` at the north and south edge
centres, and forwards axi_clk on ``axi_clk_out``, which the AXI master must
use. The chip's clock tree must meet the port at the latencies that the
timing models give. In the shift mode ``scan_clk`` drives all three domains
through the root muxes, which ``scan_mode`` selects. ``scan_mode`` must be
static in the functional mode.

Each reset port is asynchronous and may be asserted at any time. Its
release is synchronized inside the block in its own domain, so the chip
need not align it with a clock. In the shift mode the synchronizers are
bypassed and the reset ports drive the trees directly, so the tester must
hold them released while it shifts.

3 Power
=======

The supplies are ``vccd1`` and ``vssd1``. The block's grid ends on met5
horizontal straps at a 54.4 um pitch, which the chip grid joins from above.
The SRAMs' power in the drop analysis is the specification's estimate
(4 mW per 512x32 macro and 3 mW for the 256x32), so the block's share of
the static drop rests on those figures. Signals never use met5.
