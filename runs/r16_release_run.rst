.. ==========================================================================
.. r16_release_run.rst
.. Release run from a clean checkout of fa5759e
.. ==========================================================================

=============================
Run r16: Release Run for 1.0
=============================

``make signoff`` ran from a clean clone of commit ``fa5759e`` with an empty
build folder, at the pinned count of 8 threads, with ``RUN_NAME=r16``. It
holds the design of run r14 with one more change after the freeze: a tap
window access that waits behind the tap loader when a core reset starts no
longer reaches the SRAM during the reset. The bench run ``tap_reset`` found
the fault (a write answered SLVERR had written its word), and the change
has its reason in its commit and in ``doc/design_review.rst`` section 3.
The netlist has 47,305 cells after synthesis.

1 Stages
========

The stage times, from the file dates, are given below. Run r14 shared the
machine until this run's views stage.

========= ========== ===================================================
Stage     Minutes    Notes
========= ========== ===================================================
place     37         3,162,880 um2
cts       8          3,213,625 um2
grt       13         3,236,374 um2
route     51         zero violations
eco       stopped,   DPL-0017 in the first legalization (section 2);
          continued  continued at ``6af34b1``, 107 min (section 3)
final     3          filler, GDS, layout picture
========= ========== ===================================================

The routed database gave, by the ECO stage's reports with OpenROAD's
extraction, functional setup -0.510 ns at ss on 407 endpoints, hold +0.021
ns at ss and -0.235 ns at ff, and in the shift mode removal -0.785 ns and
hold -0.325 ns at ss, against run r14's -0.573, +0.035, -0.057, -0.617 and
-0.401 ns.

2 ECO legalization
==================

The ECO stopped three minutes in, in the legalization that follows the
design repair:

.. code-block:: text

   ECO: legalizing 613 new or resized cells
   [ERROR DPL-0017] cannot place instance u_fb_ch0_buf0_a.rdata\[28\]_reg.

The capture fence of that flop is 36% full, so the fence was not the cause.
The ECO set a global padding of one site for its legalization, meant for
the moved cells alone, but a global padding applies to the locked cells
too. Capture flops that abut in their fences then break their own padding,
and the legalizer stops on the first of them. On the routed database,
upsizing that flop to sdfrtp_4 and legalizing reproduced the error with the
global padding and legalized without it and with a padding on conb_1 alone.

A first fix kept the cells of the capture fences at their size with
dont_touch. The design repair then stopped on RSZ-3006, because a diode in a
fence was a dont_touch load of a net that it wanted to buffer, so that fix
was dropped. The second pads conb_1 alone, as the other stages do, which
passed the legalization, but the placement check after the timing repair
then failed on two cells beside conb_1 that earlier stages had placed
(DPL-0011). The committed fix (``6af34b1``) takes the padding off again
before the check.

The run was continued from its routed database at ``6af34b1``. The stages
up to routing were not redone, because their inputs had not changed, so the
result is not that of a clean checkout of ``6af34b1``.

3 ECO repair
============

The ECO's repair on the routed database of this run, before its reroute, is
given below.

======================== ================== ==================
Figure                   Before the ECO     After repair
======================== ================== ==================
func setup at ss (ns)    -0.510 (407)       +0.022
func hold at ss / ff     +0.021 / -0.235    +0.021
shift removal at ss / ff -0.785 / -0.294    +0.389 / +0.140
shift hold at ss / ff    -0.325 / -0.264    -0.236 / -0.211
                                            (1 endpoint)
slew violators           267                3
======================== ================== ==================

The shift hold miss left is at ``u_framer.frame_number_q[6]_reg/D`` (-0.21
ns at ff). The ECO's reroute destroys the wires of all 405 reset nets, as in
run r14, so it is again close to a whole detailed route. It started at
18,301 violations and reached zero after 14 iterations, in about 60 minutes.
The first antenna round then found 29 nets, inserted 59 diodes, and its
detailed route started again at 1,753 violations and reached zero, after
which no antenna violation was left. The ECO stage ended 107 minutes
after it was continued. Its reports after the reroute, with both modes
re-timed on the extracted result, are given below.

======================== ==================
Figure                   After the ECO
======================== ==================
func setup at ss (ns)    -0.613 (37)
func hold at ss / ff     +0.063 / +0.041
func removal at ss / ff  +0.282 / +0.027
shift removal at ss / ff +0.308 / +0.107
shift hold at ss / ff    -0.292 / -0.233
                         (1 endpoint)
slew violators           9 (3 on SRAM pins)
======================== ==================

The setup figure comes from the ECO's session, which loads both corners
and so mixes their latencies on the generated axi_clk (section 2 of run
r14's record). The sign-off step judges each corner alone.

On a copy of this run's routed database, a version of the ECO that routes
the edited nets first and destroys the reset nets' wires only if the router
stops was tried. Its first detailed route stopped within five minutes on
``[ERROR DRT-1231] Pin u_spreader.g_part\[1\].g_level\[3\].rows\[0\]_reg/RESET_B
does not have access point``, a net that the edits did not touch, so the
committed ECO keeps destroying every reset net ahead of the route. The
trial was stopped before its second route had shown whether it recovers.

4 Own checks on the routed database
===================================

The clock report and the idle power script were run by hand on a copy of
the routed database (``route.odb``, before the ECO) with the route stage's
extracted parasitics. Their figures are given below against runs r09 and
r13.

=================================== ============== ============== ==============
Figure                              r09 (final)    r13 (route)    r16 (route)
=================================== ============== ============== ==============
core_clk insertion / skew at ss     4.280 / 0.468  4.535 / 1.035  4.231 / 0.720
axi_clk insertion / skew at ss      4.103 / 0.268  4.015 / 0.359  4.095 / 0.376
sym_clk insertion / skew at ss      2.331 / 0.266  1.999 / 0.199  1.989 / 0.245
core_clk insertion / skew at ff     1.704 / 0.248  1.783 / 0.442  1.672 / 0.303
Idle / full load at tt (mW)         8.396 / 42.106 4.871 / 39.006 4.904 / 38.671
Idle power ratio (limit 15%)        19.94%         12.49%         12.68%
=================================== ============== ============== ==============

The padding brought core_clk insertion below run r09's and kept idle power
within its limit. The core_clk skew of 0.720 ns comes from 22 sinks of the
free branch (``u_ingress`` pointers, ``u_axi_regs.late_count1``,
``u_tap_loader`` flags and the axi gate's reset synchronizer) in small leaf
groups that arrive at 3.51 to 3.62 ns. The other 10,455 sinks lie within
0.6 ns of the latest. Insertion still misses 3.5 ns at ss.

5 Sign-off
==========

The sign-off command and the own checks ran on the final database as
``make signoff`` runs them. The results are given below against run r09.

============== ================================= =================================
Check          r09                               r16
============== ================================= =================================
slack, func    setup -0.57 ns (3), recovery      setup -0.871 ns at ss on 323 of
               -0.39 ns (4), on ``sym_rst_n``    22,800 endpoints (axi_clk
                                                 configuration registers into
                                                 ``u_code_gen``), recovery met
slack, shift   removal -0.83 ns (23), hold       hold -0.274 ns at ss on one
               -0.09 to -0.19 ns (10 to 37)      endpoint, removal met
clocks         58 pins over 150 ps at tt         8 pins over, worst 210 ps
electrical     336 slew pins at ss               125 slew pins at ss, 10 to 15
                                                 capacitance pins at dout0
antenna        2 nets                            pass
ir, power      pass, 0.05%                       pass, 0.05%
mutants,       pass                              pass (29 of 30, 19 of 20,
coverage,                                        98.3% / 97.2%)
bench
gatesim,       pass                              pass
equiv,
crossings
drc, lvs, rtl  21 ``npc.2``, pass, pass          lvs pass; drc and rtl still running
                                                 when the work was landed
verdict        SIGNOFF FAIL                      not reached
============== ================================= =================================

The own checks gave: idle power 12.65% (4.899 of 38.713 mW, extracted,
limit 15%); stop/restart 42 and 42 stops, 0 mismatches in 94,637 chips;
four-state 40 of 40; scan shift through all eight chains (11,106 flops),
and the cut netlist failed as it must; clock report core_clk 4.237 / 0.711
ns, axi_clk 3.992 / 0.289 ns, sym_clk 1.987 / 0.244 ns at ss, all within
limits at ff. The floorplan check failed on the eight capture fences (32 of
36 members capture dout0) because the tree stage joins the capture gate's
clock buffers placed inside a fence to it. The check now counts the fence's
flops, passes on this database and fails when a foreign flop is added to a
fence.

The functional setup miss is new. The ECO's repair had met setup on its own
extraction before the reroute, and sign-off reads -0.871 ns after it, on
the configuration paths from ``u_axi_regs`` to the hop index of
``u_code_gen``. Its cause has not been analysed. The capacitance misses at
the frame buffers' dout0 pins lie on nets that carry antenna diodes (one
capture fence holds 208 diode cells), which sign-off counts as load, and
the routed database already had 16 such pins before the ECO.
