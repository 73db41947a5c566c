.. ==========================================================================
.. r38_stop_reset_run.rst
.. Sym link release after a stopped core, and insertion
.. ==========================================================================

=========================================================
Runs r38 to r41: Sym Reset in a core_clk Stop, Insertion
=========================================================

Run r38 is ``RUN_NAME=r38 make signoff`` in a clean clone of ``3a6bd7c``
with an empty build folder, at the pinned count of 8 threads. It lays out
the mend of section 1. Runs r39 to r41 went only as far as the tree stage
and judged where the clock insertion of runs r33 to r37 came from
(section 2).

1 Sym reset inside a core_clk stop
==================================

**Defect.** Since the reset crossing mends of run r33, the core link takes
a sym reset through the catch flop and a core_clk synchronizer. While
core_clk is stopped, the core end of the link is therefore not reset, and
the chip FIFO keeps its write pointer and entries. The sym link was still
released two sym_clk cycles after the sym reset, so its read pointer was 0
behind a synchronized write pointer from before the stop, and the entries
written before the stop read as valid. The frame check looks at the FIFO
head at every good strobe, and the four-bit tag of the frame that was
queued comes round again 16 frames later.

**Mend.** The sym link now waits on the catch flop, which is set only once
its core_clk synchronizer shows the reset, that is, once the core link is
clearing (``99f0b3f``, ``3a6bd7c``). A sym reset during a stop keeps the
sym link in reset until core_clk has restarted and cleared the core end.
With core_clk running, the catch flop is set within one core_clk cycle of
the sym reset synchronizer's release, before the next sym_clk edge, so the
release is not delayed.

The first form of the mend (``99f0b3f``) took the catch flop OR the
synchronizer's low output. A review of it found that a low left in the
synchronizer by an earlier sym reset, cut short by a core_clk stop, let a
second sym reset release the sym link during the stop, and that the two
inputs of the OR could change on one edge at the restart and pulse the sym
link's clear. A short Icarus simulation with clock-to-output delays of 0.30
and 0.10 ns assumed for the two flops gave a pulse of 200 ps. The catch
flop alone cannot glitch (``3a6bd7c``). The review's sweep of sym
resets from 1 to 79 ns at 13 phases each released the sym link on the same
sym_clk edge as before the mend.

**Test.** Bench run ``stop_reset`` (K = 1) stops core_clk 24 sym_clk
cycles before strobe 3, after frame 3 was committed, asserts ``sym_rst_n``
for 12 cycles over that strobe and restarts core_clk after the strobe of
frame 19. On the RTL before the mend it fails:

.. code-block:: text

   MISMATCH 489920.8 ns: frame 19 channel 0: valid at strobe+2, no chip expected there (may 0)
   ...
   BENCH case stop_reset: 27 frames, 1534 chips checked, 5 chip mismatches, 0 other errors

After the mend it passes (1534 chips, 0 mismatches). The reset crossing
check passes with one more allowed crossing, the core reset's path into
the catch flop, and the mutant check passes.

2 Clock insertion
=================

Before the mends, run r31 gave 3.944 ns on core_clk and 3.770 ns on
axi_clk at ss. On the mended RTL, r37 gave 4.089 and 3.969 ns. The clock
report was run on the tree database (placement parasitics), on the routed
database with the kit's extraction, and on the final database. The figures
are core_clk / axi_clk insertion in ns.

========================== =============== =============== ===============
Database at ss             r31 (r39)       r37             r38
========================== =============== =============== ===============
tree stage                 3.658 / 3.534   3.747 / 3.685   3.663 / 3.464
routed, before the ECO     not read        4.224 / 4.071   4.194 / 3.952
final, hand-off SPEF       3.944 / 3.770   4.089 / 3.969   4.160 / 3.818
========================== =============== =============== ===============

Run r39 rebuilt ``8d592cf``, the commit of r31, from a clean clone to the
tree stage. Its tree database gives the figures of r30's and r31's record
(3.658 / 3.534 ns), so the tree stage repeats exactly.

In r37 the delay was added at the tree stage and in routing, not by the ECO,
whose clock session took core_clk insertion from 4.224 ns after routing to
4.089 ns. In r38 the ECO added it (section 3). The tree stage's script is
the same for r31 and r37. The cells on the latest paths compare as follows
at the tree stage.

==================================== ================== ==================
Stage                                r39 (``8d592cf``)  r37
==================================== ================== ==================
core mux, effective load / delay     0.057 pF / 0.477   0.081 pF / 0.524
enc gate trees (256 flops)           trunk to 4 forks,  trunk to 8 forks,
                                     fork 0.445 ns      fork 0.55 to 0.59
framer table tree (1,024 flops)      fork with 9        fork with 14
                                     leaves, 0.492 ns   leaves, 0.59 ns
==================================== ================== ==================

The builder made wider trees for the same gates from the placement of the
mended RTL, and the legalizer pushed the root gates 30 to 110 um from the
core mux, so the mux drove a longer net. On the netlist of ``3a6bd7c``
the same stage gives 3.663 / 3.464 ns (mux load 0.065 pF), about the
figures of r31, so the growth followed the placement and not the RTL's
clock sinks.

Three changes to the tree stage were judged on tree databases and none was
taken into the flow. The figures are the clock report at ss with placement
parasitics (core_clk / axi_clk, ns).

================================================= ================ ============
Trial                                             Database         Result
================================================= ================ ============
none                                              r37's placement  3.747 /
                                                                   3.685
r40a: root gate copies drive the Yosys gates,     r37's placement  3.900 /
free group buffers on the mux                                      3.842
r40b: free root buffer removed, leaves of 34      r37's placement  3.836 /
flops                                                              3.806
r40c: mux and its loads locked in two rows at     r37's placement  3.692 /
the centre (taps not avoided, so they moved                        3.547
again in the repair's legalization)
none                                              r38's placement  3.663 /
                                                                   3.464
r41: r40c with the taps stepped over              r38's placement  3.672 /
                                                                   3.561
================================================= ================ ============

A sdlclkp_4 that drives 16 Yosys gates takes 0.81 ns against 0.47 + 0.40 ns
through a group buffer, and every load moved onto the mux slowed it by
about 0.03 ns, so r40a and r40b were later on every gated tree. Packing the
mux's loads helped r37's placement, where the root gates had been pushed
far out, but not r38's, where the free branch's table tree stayed the
latest and axi_clk was balanced to it.

3 Run r38
=========

The stages to GDS and views took 221 minutes. The route converged in 12
iterations, and the ECO's reroute on its second attempt, after DRT-1231 on
two reset pins. The tree stage gave the figures of section 2.

.. code-block:: text

   36161 13812 12532 2156 454 164 35 7 4 4 4 0   first route
   2254 530 344 62 0                              ECO reroute, second attempt

**Sign-off.** The session ended while the sign-off run was still going. 25
of its 29 checks with items had finished: lock, design, size, structure,
bench, coverage, mutants, equiv, grid, parasitics, electrical, corners,
antenna, macros, placement, exceptions, constrained, clocks, sdc, gatesim,
power, routing and IR (0.048% on vccd1 and on vssd1) passed. Two checks
failed:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed
         fail reset/u_clock_reset.u_reset_sym.stage2_reg: ... stage 1 of 2
         (u_clock_reset.sym_reset_caught_n_reg) must feed one flip-flop of its own
         clock and nothing else, and feeds u_clock_reset.sym_reset_caught_n_reg,
         u_clock_reset.u_reset_sym_link.stage1_reg, u_clock_reset.u_reset_sym_link.stage2_reg and 1 more
   FAIL  slack        47 of 48 items passed
         fail recovery/func/ss_100C_1v60: -0.84355 ns (at least 0), sym_rst_n to
         u_clock_reset.u_reset_sym.stage1_reg/RESET_B; 2 of 10638 endpoints miss

The crossing failure comes from the mend itself. The catch flop is the
first stage of the sym reset's crossing into core_clk, and the reset
scheme lets it feed only the second stage. Since ``3a6bd7c`` it also feeds
itself and clears the sym link synchronizer. The sym link's wait must be
built another way, for example from a sym_clk flop that the sym reset sets
and that a sym_clk synchronizer of the core-side synchronizer's output
clears. That change was not made.

The recovery miss is on the functional bound of one core_clk period from
``sym_rst_n`` to its synchronizer. The ECO's shift session put two
removal delay cells (``eco_removal_1_113081``, ``eco_removal_2_113087``,
2.29 ns together) ahead of the synchronizer, and the bound then misses by
0.844 ns. The ECO's check after its repair read the same miss (-0.747 ns,
2 endpoints) and the stage went on.

**Clock report.** core_clk insertion is 4.160 ns and its skew 0.786 ns at
ss, both over their limits. The latest sinks are the clk0 pins and capture
enables of the channel 1 frame buffers. The ECO's slew round found the
fork net ``clknet_1_1_0_clk_free_registers_net12075`` at 1.121 ns and put
its nine slow loads behind a copy of the fork's buffer
(``eco_slew_clock_1_1``). The copy is fed from the fork's own output, so
those loads gained a stage of about 0.6 ns. Feeding the copy from the
fork buffer's input net would keep the stage count. That change was not
made or run.

================================== ======================================
Own check                          Result
================================== ======================================
clock insertion / skew, ss         core_clk 4.160 / 0.786 ns, axi_clk
                                   3.818 / 0.202 ns (both fail insertion,
                                   core_clk fails skew), sym_clk 2.448 /
                                   0.365 ns
idle power over full load          13.67% (5.370 of 39.281 mW)
stop and restart                   42 core and 42 sym stops, 0 of 94,935
                                   chips mismatch
four-state reset                   40 of 40
scan shift                         8 chains, 11,167 flops; the cut
                                   netlist fails
floorplan and scan targets         pass
================================== ======================================

4 Not checked
=============

The sign-off run's RTL-to-netlist proof, DRC, LVS and goals checks had not
finished when the session ended, so r38 has no verdict line.

The placement of ``3a6bd7c`` was not repeated exactly: a second
build of the same commit (the trial build for runs r41) placed the cells
at ``sym_rst_n`` in another order, so its placement and sym_clk tree
differ slightly from r38's, while the core_clk and axi_clk trees came out
the same.

The whole CI was not run on these commits. Its parts were run on
``3a6bd7c`` one by one: sign-off's lock, design, bench, coverage and
mutant checks, the model self-test, the stop/restart, four-state and reset
crossing scripts with their bad inputs, and the flow checks, floorplan
check and early sign-off on a placement of that commit (all passed).
