.. ==========================================================================
.. r12_rtl_after_freeze.rst
.. Link resets and read-capture gates after the freeze
.. ==========================================================================

=====================================
Run r12: RTL Changes after the Freeze
=====================================

Two changes were made to the frozen RTL. Each has the reason given below.

================================ ============================================
Change                           Reason
================================ ============================================
Link synchronizers cleared from  sign-off timing of run r09: functional
the synchronized resets          setup -0.57 ns and recovery -0.39 ns at ss
                                 from ``sym_rst_n`` into the link
                                 synchronizers
Read-capture flops behind a      idle power of runs r05 and r09: 19.94% of
clock gate in each SRAM wrapper  full load against 15%, with 1.044 mW in the
                                 288 read-capture flops (run r05)
================================ ============================================

The runs went as far as synthesis and the floorplan. No placement, timing
or power run was made, so the r09 misses are not yet shown to be closed.

Link resets
===========

In run r09 ``sym_rst_n`` fed both link synchronizers through an and2 and an
o21a. With its input delay of 9.77 ns (40% of the sym_clk period) under the
13.33 ns bound on reset ports, those gates and the wire to the synchronizers
did not fit. Each link synchronizer is now cleared from the other domain's
synchronized reset instead of its port. The core link synchronizer takes
``core_rst_n`` and ``sym_rst_n_sync``, and the sym link synchronizer takes
``sym_rst_n_sync``, ``core_rst_n_sync`` and the sym hold. ``sym_rst_n``
reaches only ``u_reset_sym``, and ``core_rst_n`` only ``u_reset_core`` and
``u_reset_core_link``. The new paths start at a synchronizer flop and are
held to one core_clk period by the existing bound on crossings between
sym_clk and the core clocks. Neither SDC was changed.

Timing of the synthesized netlist at ss with ideal clocks and no wires
shows the change at the port, as given below.

=================== ============================== =========================
Netlist             Endpoints of ``sym_rst_n``     Worst slack (no wires)
=================== ============================== =========================
frozen RTL          4, in both link synchronizers  2.84 ns
                    through and2 and o21a
this change         3, in ``u_reset_sym`` only     3.53 ns
=================== ============================== =========================

The same run puts 77 ns on the path from ``u_reset_core`` into the sym link
synchronizer, because the synthesized core reset net drives 3,335 pins with
no buffer. The link synchronizer now hangs on that tree, so after the tree
is built its delay to the sym link synchronizer must stay inside the 13.33
ns crossing bound.

The crossings check found the four new crossings and asked for an entry::

   fail unlisted/func: 4 crossings with no [[crossing]] entry:
   u_clock_reset.u_reset_core.stage2_reg (core_clk) to
   u_clock_reset.u_reset_sym_link.stage2_reg (sym_clk),
   u_clock_reset.u_reset_sym.stage2_reg (sym_clk) to
   u_clock_reset.u_reset_core_link.stage2_reg (core_clk)

A ``reset`` entry for the two synchronizer outputs was added, and the check
then passed 9 of 9 items.

Read capture
============

Each SRAM wrapper registers its macro's read (``enable && !write``) in a
flop that drives a clock gate of its own (``u_capture_gate``, with
``scan_en`` as its test enable), so the 32 capture flops are clocked exactly
on the cycle after a read and hold their data until the next one. The
capture flops keep their names and ``dout0`` as their only D input. The
floorplan script found all of them as loads of ``dout0``::

   Scan flops: 11106 swapped, 179 clock gate test enables joined to scan_en
   Capture fences: 288 flops

Two assertions in each wrapper check the gate. With the gate enable tied low
in both wrappers the bench failed in every run with the first, and tied high
it failed with the second::

   [99484000] %Error: sctx_sram_256x32.sv:97: Assertion failed in passaic_sctx_tb.dut.u_tap_sram: 'assert' failed.
   [247000] %Error: sctx_sram_256x32.sv:84: Assertion failed in passaic_sctx_tb.dut.u_tap_sram: 'assert' failed.

The same edits in the frame buffer wrapper alone gave::

   [199495000] %Error: sctx_sram_512x32.sv:97: Assertion failed in passaic_sctx_tb.dut.u_fb_ch0_buf0_a: 'assert' failed.
   [247000] %Error: sctx_sram_512x32.sv:84: Assertion failed in passaic_sctx_tb.dut.u_fb_ch0_buf0_a: 'assert' failed.

Each edit was reverted before the runs below.

From run r05 (3.6 uW per capture flop at tt), the closed gates should save
about 1.0 mW of idle power less about 0.06 mW for the nine gates and enable
flops, with fewer sinks on the free-branch tree besides. That would give
roughly 18% against run r09's figures, still above the 15% limit. This is
an estimate, and the idle power check has not been run.

SRAM clock pins
===============

The macros' ``clk0`` pins were left ungated, because a gate there gives no
gain in standard-cell power. A ``clk0`` pin is 6.89 fF, which costs about
1.7 uW at 75 MHz and 1.8 V, plus its wire. A closed sdlclkp_1 still draws
2.85 uW of internal power from its clock and adds a 3.6 fF clock pin to the
tree (OpenSTA at tt, clock at 75 MHz). The power that gating would save is
the macro's own clock power (13.8 pJ per edge in the kit's Liberty, in every
state of ``csb0``), which is not part of the standard-cell figure. A gate
would also put a cell into the macro clock path, which counts in the skew
limit, and its enable would have to settle from the same-cycle read and
write selects before the rising edge.

Results
=======

The results are given below against run r09, or against synthesis of the
frozen RTL with the same flow settings.

================== ============================= ===========================
Check              Before                        After
================== ============================= ===========================
bench              10 of 10 runs (r09)           12 of 12 runs, with the
                                                 new cases ``meet`` and
                                                 ``reset_release``
chip rate          10.240026 Mchip/s             10.240026 Mchip/s
strobe to chip     2 / 0                         2 / 0
coverage           98.3% lines, 97.2% branches   98.3% lines, 97.2% branches
mutants            29 of 30, 19 of 20            29 of 30, 19 of 20
synthesis          47,172 cells, 11,097 flops,   47,382 cells, 11,106 flops,
                   185 clock gates               194 clock gates
size               pass                          pass, 47,373 cells
capture fences     288 flops                     288 flops
crossings          pass (r09, final netlist)     pass, 9 of 9, on the
                                                 floorplan database
equiv              pass (r09, final netlist)     pass, 6 of 6, floorplan
                                                 database against synthesis
four-state         40 of 40                      40 of 40
stop/restart       42 / 42 stops, 0 of 94,637    42 / 42 stops, 0 of 94,637
                   chips, 45,882 periods         chips, 45,882 periods
================== ============================= ===========================

Of the 210 added cells, 18 are the nine enable flops and gates. The rest
is ABC mapping, which moves by a few hundred cells of small kinds whenever
the flat netlist changes. The area grew by 19 um2. The surviving mutants
are the two of run r09: ``u_clock_reset.u_reset_core_link.stage1`` never
reset, and ``u_frame_timing.heartbeat_bin[0]`` stuck at 1.

Not checked
===========

Crossings and equivalence need the final database, so they were run on the
floorplan database of this synthesis, and they give no sign-off figure.
Gate-level simulation, the shift mode and every layout, timing and power
check were not run. The ``slack`` and ``idle_power`` rows stay in
``signoff/pending`` until a whole run measures them.

The testbench and the cases were being revised while these runs were made.
A first coverage build failed in every run with ``mac_tready is high for
edge 3 after core_rst_n rises`` at 681.0 ns, on a testbench that was later
changed, and the bench passed on every later build. Mutant 15
(``u_tap_loader.load_busy`` cleared on the last tap read) is no longer
caught by ``hop_idle``, which caught it on the frozen RTL with SLVERR
responses to tap window writes. It still escapes that case with the capture
gates held open, so the link reset change hides it there. The regenerated
``reset_release`` case catches it. The figures in the table come from the
final RTL, and the testbench and cases did not change during those runs.
