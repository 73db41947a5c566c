.. ==========================================================================
.. r43_sym_link_wait_run.rst
.. Sym link wait on the core link reset, ECO fixes
.. ==========================================================================

=================================================================
Runs r42 and r43: Sym Link Wait on the Core Link Reset, ECO Fixes
=================================================================

Run r43 is ``RUN_NAME=r43 make signoff`` in a clean clone of ``c333fe7``
with an empty build folder, at the pinned count of 8 threads. It lays out
the sym link wait of section 1 and the ECO fixes of section 3. Run r42, the
same command on ``7baba38``, was stopped in its tree stage once a trial of
the new ECO script had failed (section 3).

1 Sym link wait
===============

**Defect.** Sign-off's crossing check failed in run r38 on the sym reset's
crossing into core_clk. The reset scheme allows each stage of a chain but
the last to feed only the next flop, and since ``3a6bd7c`` the catch flop
also fed itself and the sym link synchronizer's clear.

**Mend** (``7baba38``). The catch flop is a plain first stage again. A wait
flop on sym_clk is set by the synchronized sym reset and holds the sym link
synchronizer's first stage (a new ``ready`` input of ``sctx_reset_sync``)
until a sym_clk synchronizer of the core link reset shows the core link in
reset. The core link reset is a crossing of its own, listed as a
synchronizer in ``signoff/passaic_sctx.toml``. The wait acts on a data
input and not on a clear, so no new path reaches a clear pin.

**Tests.** ``stop_reset`` passes (1,534 chips, 0 mismatches) and fails with
the wait tied off (5 mismatches, as on the RTL before ``99f0b3f``). The
twelve bench runs and the other six extra runs pass, the four-state run
gives 40 of 40, and the reset crossing check passes with one allowed line
replaced (the core reset's path into the wait flop) and still fails on its
bad input.

2 Review of the wait
====================

A review of ``7baba38`` (``doc/design_review.rst``, section 7) found that
the sym link can stay in reset for good (W1, high). After a sym reset during
a core_clk stop, the core link's reset after the restart is a pulse of
three core_clk cycles, and a sym_clk stop over the whole of it leaves the
wait set. The new run ``stop_reset_sym`` shows it:

.. code-block:: text

   MISMATCH 589920.6 ns: frame 23 channel 0 chip 0: missing, expected 0/-1
   BENCH case stop_reset_sym: 27 frames, 510 chips checked, 1024 chip mismatches, 0 other errors

It passes on ``3a6bd7c`` (1,534 chips, 0 mismatches). Two mends were tried
on the RTL only, and neither was taken.

========================================= ============================ =============================
Trial                                     ``stop_reset_sym``           Other result
========================================= ============================ =============================
Core link held in reset until a core_clk  pass                         ``strobe_sym`` drops frame
synchronizer shows the wait cleared                                    28 (302 chip mismatches),
                                                                       because the core link leaves
                                                                       reset up to 40 ns later
Level handshake: a core_clk flag set      pass (every bench run, the   a sym reset during a core_clk
once the core link has been in reset      stop/restart runs and the    stop that starts within
while the wait shows, synchronized back   four-state run pass)         20 ns of the wait clearing
to clear the wait                                                      releases the sym link on the
                                                                       old flag (4 of 9,000 random
                                                                       rounds of a unit testbench)
========================================= ============================ =============================

W1 stays open, and ``stop_reset_sym`` is listed as a miss in
``tb/README.rst``. The handshake needs a flag that the sym side sees fall
after each sym reset before it takes the acknowledge.

3 ECO fixes
===========

**Slew round.** The slew round's copy of a clock buffer was fed from the
buffer's own output, so the slow loads it took over gained a stage. In run
r38 this put nine loads of a free register fork, the channel 1 frame
buffers' clk0 pins among them, about 0.6 ns later at ss, and core_clk skew
read 0.786 ns. The copy now takes the buffer's input net (``7baba38``).
In run r43 the slew round split five signal nets and no clock net, so the fix was not exercised there.

**Reset port pads.** The shift session pads removal on the routed tree,
before the clock session's edits. In run r38 its two dlygate4sd3 cells at
``sym_rst_n`` (2.29 ns at ss) broke the functional bound on that input by
0.844 ns, while the final tree left 1.67 ns of removal slack on them. The
final shift session now resizes each pad on a reset port's path down a
ladder of delay cells (dlygate4sd3, dlygate4sd2, dlygate4sd1, buf_4) while
its loads keep 0.10 ns of removal slack. On r38's final database the
``sym_rst_n`` pads went to dlygate4sd2 and buf_4 at 0.105 ns of slack. In
run r43 the shift session put one pad at ``sym_rst_n``, which the final
session took from dlygate4sd3 to buf_4 at 0.103 ns of removal slack, and
sign-off's recovery checks pass.

**EST-0104.** A trial of the ECO stage with these scripts on r38's routed
database (build folder of its own, 4 threads) stopped in the final shift
session with ``[ERROR EST-0104] inconsistent parasitics state`` after the
first ``replace_cell``. The session now estimates the edited nets again and
restores the extraction of the others after the resizing (``c333fe7``),
and the trial's final shift session then ran to its end:

.. code-block:: text

   Removal pad eco_removal_2_113087: sky130_fd_sc_hd__dlygate4sd3_1 at 0.601 ns of slack, sky130_fd_sc_hd__buf_4 at 0.285 ns
   Removal pad eco_removal_2_613092: sky130_fd_sc_hd__dlygate4sd3_1 at 0.473 ns of slack, sky130_fd_sc_hd__buf_4 at 0.161 ns
   ff_n40C_1v95   min  removal              0.054      0

Run r42 (``7baba38``) was stopped in its tree stage for this, and run r43
started from a clean clone of ``c333fe7``. The pads are taken in the order
of their database handles, so a run can resize a different pad first; the
trial and the check on r38's final database did so.

4 Setup in run r43
==================

The placed database of r43 read +0.07 ns on core_clk at ss, against
+0.34 ns in r38. After the clock tree, core_clk read -0.60 ns on the
enable of a clock gate, and the routed database -1.149 ns on 1,045
endpoints, where r38's read +0.242 ns with none. Every worst path starts at
a frame configuration register (``u_axi_regs.cfg_codes_log2``, ``cfg_k``)
on axi_clk and ends at the enable of a clock gate on the enc branch or at
the framer's mini-slot table behind ``u_framer.u_table_gate``:

.. code-block:: text

   Startpoint: u_axi_regs.cfg_codes_log2[1]_reg (rising edge-triggered flip-flop clocked by axi_clk)
   Endpoint: _70722_ (rising clock gating-check end-point clocked by core_clk)
      3.914 ^ u_axi_regs.cfg_codes_log2[1]_reg/CLK (sky130_fd_sc_hd__sdfstp_4)
     15.669 ^ _70722_/GATE (sky130_fd_sc_hd__sdlclkp_4)
     15.113 ^ _70722_/CLK (sky130_fd_sc_hd__sdlclkp_4)
     -1.149   slack (VIOLATED)

The launch clock is that of r38 (3.79 ns there, 3.91 ns here), so the
difference lies in the placement of the configuration decode and its
buffering, about 1.3 ns longer. The ECO's four setup rounds took the
worst path to -0.71 ns in its own estimate and -0.907 ns after its reroute
and extraction, with 1,043 endpoints still missing. The frame
configuration is written only while ``CTRL.ENABLE`` is 0, so these paths
could carry a multicycle exception, but only with a proof or a bench
assertion that the registers hold while the framer and the gates use
them. That was not done here.

5 Results
=========

The results of run r43 are given in the table below, against run r38.
Figures from the ECO are its own extraction of the final routing.

================================== ======================= =======================
Figure                             r38 (``3a6bd7c``)       r43 (``c333fe7``)
================================== ======================= =======================
Synthesized cells                  47,209                  47,146
Setup at ss, routed database       +0.242 ns               -1.149 ns (1,045)
Setup at ss after the ECO          +0.426 ns               -0.907 ns (1,043)
Recovery at ss after the ECO       -0.747 ns (sign-off     +0.711 ns
                                   -0.844 ns)
Hold at ff after the ECO           met                     +0.095 ns
Shift mode after the ECO           met                     met (hold +0.067 ns at
                                                           ff, removal +0.223 ns)
Insertion core_clk / axi_clk (ss)  4.160 / 3.818 ns        4.016 / 3.850 ns
Skew core_clk / axi_clk / sym_clk  0.786 / 0.202 / 0.365   0.578 / 0.314 / 0.221
Sign-off crossings                 failed (catch flop)     passed (10 of 10)
================================== ======================= =======================

The stages to views took 242 minutes. Sign-off ran beside the own checks
and was stopped with the session after 18 checks. Seventeen passed: lock,
design, size, structure, bench, coverage, crossings, equiv, grid, macros,
parasitics, electrical, antenna, corners, placement, power and gatesim
(24 of 24). Slack
failed on functional setup at ss alone:

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.90981 ns (at least 0), u_axi_regs.cfg_codes_log2[1]_reg/Q to _70716_/GATE; 1043 of 22925 endpoints miss, by 413.2 ns in all

The RTL-to-netlist, routing, DRC, LVS, IR, clock, constraint,
mutant, goal and record checks did not finish, so ``runs/signoff.csv``
still holds run r37's figures. Coverage and mutants were run on the same
RTL at the current commit and pass (98.36% of lines, 97.21% of branches,
29 of 30 and 19 of 20 mutants). The own checks on the final database all
ran: scan shift through the eight chains (11,170 flops) and the cut-chain
check pass, idle power is 13.00% (4.997 of 38.446 mW), stop/restart gives
0 mismatches in 94,935 chips over 42 stops of each clock, the four-state
run gives 40 of 40, the floorplan targets pass, and the clock report fails
on insertion alone.
