.. ==========================================================================
.. r24_clock_pin_run.rst
.. ECO with clock sinks taken at their pins, and its sign-off
.. ==========================================================================

===========================================
Run r24: ECO with Clock Sinks at Their Pins
===========================================

Run r24 is ``RUN_NAME=r24 make signoff`` at ``47aa7a4``, in a second
checkout of that commit with a build folder of its own at 8 threads. The
folder held copies of run r23's stages up to the routed database, with
their stamps, so make found them current and started at the ECO. The only
change against r23 is that the ECO's clock edge session takes each slow
clock sink at its pin rather than at its cell's origin (section 4 of
``runs/r23_reserve_run.rst``).

1 ECO
=====

The clock edge session found the same five slow leaves at tt and added nine
leaf drivers. The two for the frame buffer clk0 pins of channel 0 now stand
beside those pins.

.. code-block:: text

   r23  Clock leaf clock_leaf_net12443: 1 of its sinks to eco_clock_leaf_7 at (30.4, 653.8) um
        Clock leaf clock_leaf_net12443: 1 of its sinks to eco_clock_leaf_8 at (30.4, 136.3) um
   r24  Clock leaf clock_leaf_net12443: 1 of its sinks to eco_clock_leaf_7 at (712.9, 695.4) um
        Clock leaf clock_leaf_net12443: 1 of its sinks to eco_clock_leaf_8 at (712.9, 511.1) um

The design repair was the same as in r23 (675 slew pins with the 20%
margin, 531 cells resized, 113 buffers). The reroute with kept wires went
9226 1702 1339 149 52 25 9 8 8 0, and the antenna rounds put 93 and then
4 diodes, ending with no violation and no antenna net. The flow from the
ECO to the views took 4,457 s.

The ECO's own checks after the reroute, on the kit's extraction, are given
below.

=============== ========= ========= ========= ========= ================
Mode, corner    Setup     Hold      Recovery  Removal   Slew pins
=============== ========= ========= ========= ========= ================
func, ss        +0.160    +0.475    +0.940    +0.249    2 (SRAM pins)
func, ff        +2.546    +0.104    +8.724    +0.102    0
shift, ss       +14.438   +0.353    +10.648   +0.101    2 (SRAM pins)
shift, ff       +18.108   +0.080    +18.532   +0.068    0
=============== ========= ========= ========= ========= ================

2 Sign-off
==========

The main lines of the sign-off are given below.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst u_fb_ch1_buf1_b.u_macro/wmask0[3]
              1.138 ns (at most 1), u_fb_ch1_buf1_a.u_macro/wmask0[3] 1.132 ns (at most 1)
         fail slew/shift/ss_100C_1v60: the same 2 pins
   FAIL  slack        48 of 49 items passed
         fail pending/*: nothing fails under the pending row passaic_sctx:slack: remove the row
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row passaic_sctx:clocks: remove the row
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL passaic_sctx (not signed off): 25 passed; failed: slack, clocks; open: electrical

Setup, hold, recovery and removal pass in both modes at every corner, and
so do the clock edge limit at tt and the port skew in shift. Both rows are
removed from ``signoff/pending``. The figures against r18, the last whole
run before r23 with a verdict, are given below.

================================== ==================== ====================
Figure                             r18                  r24
================================== ==================== ====================
func setup, worst (ss)             -0.965 ns, 333 ends  +0.158 ns
func hold, worst (ff)              met                  +0.102 ns
shift hold, worst (ff)             -0.022 ns, 1 input   +0.069 ns
slew pins at ss                    217                  2
clock pins over 150 ps at tt       25                   0
core_clk insertion / skew, ss      4.248 / 0.674 ns     3.987 / 0.558 ns
axi_clk insertion / skew, ss       4.287 / 0.450 ns     3.788 / 0.303 ns
sym_clk insertion / skew, ss       2.049 / 0.210 ns     2.106 / 0.307 ns
idle power over full load          12.67%               12.89%
design area after the ECO (um2)    3,240,844            3,242,130
================================== ==================== ====================

The clock figures come from ``scripts/clock_report.py`` on the final
database with the hand-off SPEF. core_clk skew now meets 0.6 ns, and its
latest sink is a symbol register flop rather than a macro clk0 pin. The
insertion of core_clk and axi_clk still misses 3.5 ns. The other own
checks pass: idle power (4.983 of 38.668 mW, estimate), stop and restart
(0 mismatches in 94,637 chips, 42 stops of each clock, runs under 45,882
cycles), four-state reset (40 of 40), scan shift through all 8 chains
(11,122 flops, and the cut netlist fails as it must) and the floorplan and
scan targets.

The lock check was not applicable in the second checkout, which has no
locked copy beside it to compare with. In the project's own checkout it
passed in r23 and on the pending list written after r24, on the same limit
files. With the two rows removed, a run of ``--only slack,clocks,electrical``
on r24's build folder gave slack PASS (48 of 48), clocks PASS (16 of 16)
and electrical OPEN on the two pins of section 3 under its pending row.

3 The two slew pins left
========================

``wmask0[3]`` of ``u_fb_ch1_buf1_a`` and ``u_fb_ch1_buf1_b`` share one net,
driven by a clkbuf_4 that the ECO's design repair put about 600 um away
(``wire13879`` in r23). The ECO's antenna round added 22 diodes to that
net in r23, which load it past the limit. The repair sized the net before
the diodes existed, and no repair follows the antenna rounds. A design
repair after the hold sessions was tried in a third build folder on the
same routed database. It changed no cell (0 resized, 0 buffers), its
reroute repeated r24's iteration for iteration, and it was stopped and
dropped, since the hold delay cells that it was meant for are not over the
limit in r24.
