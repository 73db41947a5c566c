.. ==========================================================================
.. r23_reserve_run.rst
.. Whole run with the clock root reserve
.. ==========================================================================

=========================================
Run r23: Whole Run with the Root Reserve
=========================================

Run r23 is ``RUN_NAME=r23 make signoff`` at ``3c647fb`` in the project's
build folder at 8 threads. The stages up to global routing were those of
the rebuild with the placement reserve at the core centre (section 4 of
``runs/r22_cluster_reserve.rst``), which make found current, so the run
started at detailed routing. It is the first run since r18 to reach a
sign-off verdict. Setup and hold now pass in every mode at every corner,
and the misses left come from one fault of the ECO's clock edge session,
fixed in ``47aa7a4`` and taken through run r24.

1 Routing
=========

The violations after each iteration are given below, with r21 and r22 for
comparison.

.. code-block:: text

   route stage r21:   37394 17090 16122 3661 918 ... 0 after 14, about 70 min
   route stage r23:   34981 15391 14450 2904 603 252 91 12 7 7 7 0, 59 min with antennas
   ECO, r22 (kept):   24442 10410 9546 6930 5517 4964 4568 4352 ... (stopped)
   ECO, r23 (kept):   8995 1769 1388 155 56 12 6 6 0, 14 min

The route stage added 159 and then 5 diodes and ended with no violation.
The ECO's reroute kept the wires of untouched nets, met no DRT-1231, and
its two antenna rounds (106 and 4 diodes) also ended clean. The ECO moved
270 placed cells, at most 25 um (r22: up to 67 um in the crowded window).
The reserve therefore did what section 3 of the r22 record expected of it.

2 ECO
=====

The ECO's design repair found 675 slew pins with its 20% margin on the
extracted routed database (531 cells resized, 113 buffers), and its own
checks after the reroute, on the kit's extraction, read as follows.

=============== ========= ========= ========= ========= ================
Mode, corner    Setup     Hold      Recovery  Removal   Slew pins
=============== ========= ========= ========= ========= ================
func, ss        +0.162    +0.474    +0.941    +0.251    14
func, ff        +2.544    +0.103    +8.724    +0.102    0
shift, ss       +14.434   +0.377    +10.646   +0.100    14
shift, ff       +17.683   +0.091    +18.530   +0.069    0
=============== ========= ========= ========= ========= ================

The flow from routing to views took 7,891 s.

3 Sign-off
==========

The sign-off verdict and the main lines are given below.

.. code-block:: text

   FAIL  slack        48 of 49 items passed
         fail pending/*: nothing fails under the pending row passaic_sctx:slack: remove the row
   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 14 pins over; worst eco_clock_leaf_8/A 1.46 ns (at most 1)
         fail slew/shift/ss_100C_1v60: 14 pins over; worst eco_clock_leaf_8/A 1.46 ns (at most 1)
   OPEN  clocks       15 of 16 items passed
         fail port_skew/shift/ss_100C_1v60/scan_clk: 1.3075 ns (at most 1.2),
              u_fb_ch0_buf1_b.capture_enable_reg/CLK at 5.858, mean 4.55
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL passaic_sctx (not signed off): 26 passed; failed: slack; open: clocks, electrical

Every timing item passes, so the pending row on slack no longer holds and
is removed. The clock edge items at tt pass, which closes the first half of
the pending row on clocks. The project's own checks read as follows.

=========================== ============================================
Check                       Result
=========================== ============================================
clock report, ss            core_clk 5.149 / 1.704 ns (latest
                            ``u_fb_ch0_buf1_b.u_macro/clk0``), axi_clk
                            3.788 / 0.307 ns, sym_clk 2.106 / 0.306 ns
clock report, ff            core_clk 2.058 / 0.754 ns, others met
idle power                  13.00% (limit 15%), estimate
stop and restart            0 mismatches in 94,637 chips
four-state reset            40 of 40
scan shift                  8 chains, pass; cut netlist fails
floorplan and scan targets  all items passed
=========================== ============================================

4 The clock edge session's fault
================================

Six of the 14 slew pins, the port skew miss and the core_clk clock report
come from one leaf. ``clock_leaf12444`` (clkbuf_8) at x = 734 um drives two
capture enable flops and the clk0 pins of ``u_fb_ch0_buf1_a`` and
``u_fb_ch0_buf1_b``. The ECO's clock edge session found the two clk0 pins
slow at tt and gave each a driver of its own, but it took each sink at its
cell's origin. A west column macro is mirrored, so its origin lies at
x = 30 um, 680 um from its clk0 pin. The session put ``eco_clock_leaf_7``
and ``eco_clock_leaf_8`` at the die edge, and their input net, driven by a
clkbuf_2 delay cell at x = 734 um, reached 1.46 ns of slew. Sinks are now
taken at their pins (``47aa7a4``).

The other eight slew pins lie on two kinds of net.

- Two hold delay cells of the ECO's hold session (``hold13886``,
  ``hold13888``, dlygate4sd3_1) drive 235 um of wire to a buffer beside the
  west column, at 1.03 and 1.05 ns with the diode on each net.
- A clkbuf_4 of the ECO's design repair (``wire13879``) drives
  ``wmask0[3]`` of ``u_fb_ch1_buf1_a`` and ``u_fb_ch1_buf1_b`` across about
  600 um, and the ECO's antenna round put 22 diodes on that net, which
  reads 1.15 ns at the macro pins.

Run r24 (``runs/r24_clock_pin_run.rst``) took the same routed database
through the ECO with ``47aa7a4``. Of these eight pins, only the two
``wmask0[3]`` pins are left there.

5 Notes
=======

The DRC deck passed (3 of 3 items, 3,753 s), and so did LVS. The verdict
was ``SIGNOFF FAIL`` only because the pending slack row no longer matched
a miss. The insertion delay and skew of core_clk in the clock report are
inflated by the fault of section 4 and are not a measure of the trees.
