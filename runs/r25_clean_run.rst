.. ==========================================================================
.. r25_clean_run.rst
.. make signoff from a clean checkout, with the ECO's slew round
.. ==========================================================================

==============================================
Run r25: Clean Run with the ECO's Slew Round
==============================================

Run r25 is ``RUN_NAME=r25 make signoff`` in a clean clone of ``c297954``
with an empty build folder and an empty HOME, at the pinned count of 8
threads. Two ECO commits were pulled into the clone while the run was
before its ECO stage, since they change only the ECO's scripts and one
``eco_*`` setting, which no earlier stage hashes: ``e090688`` (the slew
round of ``runs/r26_slew_round_trial.rst``) during placement, and
``f8eef0d`` (section 2) after the first ECO attempt had been stopped.
``make signoff`` was then started again. Its stamps found every stage up
to the routed database current and started at the ECO, so the build
equals a clean build at ``f8eef0d`` (the tree stage is not exactly
repeatable, section 1).

1 Stages to the routed database
===============================

Synthesis gave the same netlist as run r23 (same checksum). Placement took
31 minutes, the tree 7, global routing 8 and the route stage 72. The
placed area was the same as r23's, the tree area too (3,218,356 um2), and
global routing ended 82 um2 apart (3,237,207 against 3,237,289 um2). The
detailed route went to 0 violations in 12 iterations, and its three
antenna rounds cleared in 7, 4 and 2.

.. code-block:: text

   34341 15500 14936 2953 513 159 86 24 24 0    first route
   1935 343 280 58 22 22 0 | 143 23 23 0 | 10 0  antenna rounds

At global routing the worst setup read -0.46 ns on axi_clk
(``_71488_/GATE``) and -0.15 ns on core_clk, against -0.61 and -0.12 ns in
r23.

2 ECO: DRT-1231 in the reroute
==============================

The ECO's reroute with kept wires stopped at 20% of its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_preeq0.line_i\[225\]_reg/RESET_B does not have access point
   [ERROR DRT-1231] Pin u_rs_enc.generator\[81\]_reg/RESET_B does not have access point
   ECO: detailed route stopped: DRT-1231

The session was meant to name the pin's net and exit for a retry, but the
error that reaches Tcl is only ``DRT-1231``, so it fell through to the
attempt that reroutes every net (34,575 and 15,265 violations after two
iterations). That attempt was stopped, since r21 needed 2 h 35 min for it.
The retry had never run before: r22 to r24 met no DRT-1231. It now takes
the pins from the stopped session's log, finds each instance by its
escaped name (the log and the database both write ``line_i\[225\]_reg``),
and destroys the wires of their nets in the next attempt (``f8eef0d``).

In the ECO started again, the kept-wire reroute stopped three times, on
two, one and one further reset pins (the last in its second iteration),
and the fourth attempt converged:

.. code-block:: text

   8744 1577 1294 198 93 39 38 36 30 24 21 21 0

The antenna rounds put 117 diodes, and the ECO's checks then read setup
at ss of -0.121 ns at three endpoints, where the repair before the reroute
had reached +0.123 ns. The slew round split two nets: a reset net of seven
AXI registers driven by a removal delay cell (1.64 ns at ss) and the
channel 1 ``wmask0[3]`` net of r24 again (1.07 ns). Its reroute converged
and left no slew pin. The ECO's checks at the end are given below.

=============== ========= ========= ========= ========= ================
Mode, corner    Setup     Hold      Recovery  Removal   Slew pins
=============== ========= ========= ========= ========= ================
func, ss        -0.122    +0.449    +0.920    +0.230    0
func, ff        +2.328    +0.103    +8.722    +0.108    0
shift, ss       +14.512   +0.320    +10.638   +0.346    0
shift, ff       +18.039   +0.074    +18.528   +0.119    0
=============== ========= ========= ========= ========= ================

The three misses are axi_clk clock gate enables (``_71488_``, ``_71487_``
and ``_71491_``), reached from ``u_tap_loader.load_busy_reg`` on the free
core_clk branch through 24 cells (10.35 ns at ss). The launch clock comes
through the free branch's tree (3.79 ns) and the capture through the
axi_clk gate near the root (1.83 ns), which leaves 11.4 ns less the gate's
setup of 0.45 ns and the uncertainty of 0.8 ns.

.. code-block:: text

   Startpoint: u_tap_loader.load_busy_reg (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: _71488_ (rising clock gating-check end-point clocked by axi_clk)
     1    0.030    0.772   24.352 ^ wire13833/X (sky130_fd_sc_hd__clkdlybuf4s18_1)
    12    0.136    0.675   27.453 ^ _43042_/Y (sky130_fd_sc_hd__nor2_8)
                           27.468   data arrival time
                           27.346   data required time
                           -0.122   slack (VIOLATED)

3 Sign-off and own checks
=========================

The sign-off ran with the pending list of ``c297954``, which still held the
electrical row of r24. Its main lines are given below.

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 219 s
         fail pending/*: nothing fails under the pending row passaic_sctx:electrical: remove the row
   FAIL  slack        47 of 48 items passed, 234 s
         fail setup/func/ss_100C_1v60: -0.12036 ns (at least 0), u_tap_loader.load_busy_reg/Q to
              _71488_/GATE; 3 of 22833 endpoints miss, by 0.2054 ns in all
   PASS  clocks       16 of 16 items passed, 462 s
   PASS  lvs          11 of 11 items passed, 1727 s
   PASS  drc          3 of 3 items passed, 4046 s
   PASS  rtl          7 of 7 items passed, 4563 s
   SIGNOFF FAIL passaic_sctx (not signed off): 27 passed; failed: slack, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

The worst slack of each mode and corner, from sign-off's timing reports
(hold includes removal), is given below.

========== ============ ========= =========
Mode       Corner       Setup     Hold
========== ============ ========= =========
func       ss_100C_1v60 -0.120    +0.232
func       tt_025C_1v80 +1.708    +0.163
func       ff_n40C_1v95 +2.327    +0.103
shift      ss_100C_1v60 +10.636   +0.319
shift      tt_025C_1v80 +16.279   +0.155
shift      ff_n40C_1v95 +18.038   +0.073
========== ============ ========= =========

Electrical has no miss, so its row is removed. A row for the setup miss is
added to ``signoff/pending``. The own checks on the final database are
given below.

================================== ==================== ====================
Figure                             r24                  r25
================================== ==================== ====================
core_clk insertion / skew, ss      3.987 / 0.558 ns     3.940 / 0.526 ns
axi_clk insertion / skew, ss       3.788 / 0.303 ns     3.758 / 0.308 ns
sym_clk insertion / skew, ss       2.106 / 0.307 ns     2.073 / 0.282 ns
idle power over full load          12.89%               12.79%
stop and restart, mismatches       0 of 94,637 chips    0 of 94,637 chips
four-state reset                   40 of 40             40 of 40
scan shift, chains and flops       8, 11,122            8, 11,122
floorplan and scan targets         pass                 pass
================================== ==================== ====================

Insertion of core_clk and axi_clk still misses 3.5 ns, so ``make signoff``
ended with an error from the own clock report (6 of 8 passed, with the
sign-off). The stages from the ECO's restart to the views took 6,417 s,
and the sign-off run 4,589 s. ``runs/signoff.csv`` holds r25's
figures.

4 A setup round after the reroute (run r27)
===========================================

A round that also repairs setup at ss after the reroute was tried on a copy
of r25's ECO database, in the place of the slew round and with its
sessions started by hand. The repair resized two cells and read +0.107 ns
on the extraction with the touched nets estimated. After the reroute
(119, 6, 2, 0 violations) the ECO's check read -0.058 ns at the same three
endpoints, and 12 new slew pins at ss, which a second round split. The
reroute again took most of the gain, and the round is not in the flow.

5 Not checked
=============

The ECO's setup loss in the reroute was not traced to the wires that it
changed. r27 was not taken to sign-off. The first ECO attempt's reroute of
every net was stopped after two iterations.
