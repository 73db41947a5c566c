.. ==========================================================================
.. r44_core_link_hold_run.rst
.. Core link hold, gate clock latency at placement
.. ==========================================================================

==============================================================
Run r44: Core Link Hold and Gate Clock Latency at Placement
==============================================================

Run r44 is ``RUN_NAME=r44 make signoff`` in a clean clone of ``97990f6``
with an empty build folder, at the pinned count of 12 threads. It lays out
the core link hold of section 1 and the placement change of section 2.

1 Core link hold
================

**Defect.** After a sym reset during a core_clk stop, the sym link waited
for a sym_clk synchronizer of the core link reset to show the core link in
reset. That reset came after core_clk restarted, as a pulse of three
core_clk cycles, and a sym_clk stop over the whole pulse left the wait set
and the sym link in reset for good (review finding W1). ``stop_reset_sym``
(sym_clk stopped from just after the sym reset until 1 us after core_clk
restarts) and the new ``stop_reset_sym_after`` (sym_clk stopped for 28 us
from 8.5 ns after core_clk's first rising edge at its restart) both fail
on ``631fe8b``:

.. code-block:: text

   BENCH case stop_reset_sym: 27 frames, 510 chips checked, 1024 chip mismatches, 0 other errors
   BENCH case stop_reset_sym_after: 29 frames, 510 chips checked, 1070 chip mismatches, 0 other errors

**Mend** (``97990f6``). A two-flop synchronizer on core_clk takes the wait
flop and holds the core link reset low after the core link synchronizer
has released it, so the core link stays in reset until the sym side has
seen it. The hold acts after the synchronizer's last stage. Applied at
the synchronizer's clear, it released the core link one or two core_clk
cycles later with both clocks running, and ``strobe_sym`` lost frame 28
(302 chip mismatches). Applied after the last stage, the twenty-one bench
runs pass, both runs above among them, and both now run in sign-off's
coverage and mutant checks. Stop/restart (54 runs, 0 of 94,935 chips),
the four-state run (40 of 40), the reset crossing check (280 crossings)
and sign-off's crossing check on the synthesized netlist (12 of 12) pass.

**Review.** An independent review with a testbench of the clock and reset
unit (``doc/design_review.rst``, section 8) found no lock-up and no early
release in 15,000 random rounds. It found a release delay of up to three
core_clk cycles after sym resets shorter than about 26 ns (V1, now in the
specification) and two release pulses of a fraction of a nanosecond on the
core link reset as it enters reset (V2, V3). These stay open. Taking the
hold into the synchronizer's last stage removes them, but sign-off's
crossing check failed on that form on the synthesized netlist:

.. code-block:: text

   fail reset/core_rst_n: core_rst_n to u_clock_reset.u_reset_core_link.stage2_reg: stage 1 of 2
   (u_clock_reset.u_reset_core_link.stage2_reg) must feed one flip-flop of its own clock and nothing else

2 Setup into clock gate enables
===============================

Run r43 missed setup at ss by 0.910 ns on paths from the frame
configuration registers on axi_clk into clock gate enables and the
framer's mini-slot table. Placement met them with ideal clocks (+0.07 ns on
core_clk), and the tree stage's repair started from -2.434 ns on 2,253
endpoints (r38: -0.819 ns on 1,618) and ended at -0.598 ns. The tree puts
every clock gate near the root: at ss on r43's tree stage the gates' clock
pins read 0.6 to 1.4 ns and the leaves 3.5 to 3.9 ns. Placement timed all
clock pins alike, so a path into a gate enable lost 2.3 to 3.3 ns at the
tree stage that placement had not seen. In r38 the same paths happened to
be short enough.

Placement now gives the gate clock pins 1.2 ns and the register and SRAM
clock pins 3.7 ns of ideal latency (``place_gate_latency``,
``place_leaf_latency``). On r43's placed database this shows the worst
path at -1.68 ns, so timing-driven placement and its repair work on these
paths. The ECO also takes the reset port pads in name order, so that its
trim repeats.

3 Results
=========

The stages to views took 200 minutes at 12 threads. The tree stage read
+0.83 ns on core_clk and +0.65 ns on axi_clk at ss after its repair, which
started from -1.891 ns on 1,564 endpoints (r43: -0.60 ns after repair).
Global routing read -0.28 ns on core_clk, on a pre-equalizer multiplier
path, and the routed database +0.09 ns. The ECO's functional repair left
+0.368 ns of setup at ss and +0.056 ns of hold at ff, and the shift mode
+0.052 ns of hold at ff. Its final shift session kept the reset port pads
at dlygate4sd3 twice and took one to dlygate4sd1 (0.104 to 0.166 ns of
removal slack).

The results of run r44 are given in the table below, against run r43.

================================== ======================= =======================
Figure                             r43 (``c333fe7``)       r44 (``97990f6``)
================================== ======================= =======================
Synthesized cells                  47,146                  47,233
Setup at ss, tree stage            -0.598 ns               +0.674 ns
Setup at ss, routed database       -1.149 ns (1,045)       +0.09 ns
Setup, sign-off                    -0.910 ns (1,043)       +0.366 ns
Hold, sign-off                     met                     +0.051 ns (shift, ff)
Insertion core_clk / axi_clk (ss)  4.016 / 3.850 ns        4.045 / 3.889 ns
Skew core_clk / axi_clk / sym_clk  0.578 / 0.314 / 0.221   0.541 / 0.337 / 0.351
Idle power over full load          13.00%                  13.24%
Sign-off                           stopped after 18        ``SIGNOFF PASS``, 29
                                   checks (slack failed)   checks
================================== ======================= =======================

The tree stage gave 3.634 ns of insertion on core_clk and 3.497 ns on
axi_clk with placement parasitics. The routed database gave 4.155 and
3.990 ns with its own extraction, and the final database 4.045 and 3.889 ns
with the hand-off SPEF, so the routed clock nets add about 0.5 ns to what
the tree stage sees, and the ECO takes 0.1 ns off.

The own checks on the final database pass, except the clock report on
insertion: scan shift through the eight chains (11,172 flops) and the
cut-chain check, idle power 13.24% (5.265 of 39.753 mW), stop/restart with
0 mismatches in 94,935 chips over 42 stops of each clock, the four-state
run (40 of 40) and the floorplan targets. Sign-off ran beside them for
81 minutes and read ``SIGNOFF PASS`` with all 29 checks passed, DRC (3 of
3), LVS (11 of 11), the static IR drop (0.048% on each rail) and the
RTL-to-netlist proof (7 of 7) among them. ``runs/signoff.csv`` holds its
figures.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 4857 s
           note: not a full proof: 301 of 34436 compare points rest on 20000 random cycles
   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is still not signed off, because the clock report misses
insertion. Review findings V2 and V3 stay open, and the metastability of
the new synchronizer was not simulated at gate level.

