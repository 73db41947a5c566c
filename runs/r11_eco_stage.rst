.. ==========================================================================
.. r11_eco_stage.rst
.. ECO stage on the routed database of run r09
.. ==========================================================================

=========================================
Run r11: ECO Stage on the Routed Database
=========================================

The new ``eco`` stage (``flow/scripts/eco.tcl`` and ``eco_shift.tcl``) ran
on a copy of the routed database and parasitics of run r09 at 8 threads,
and ``final.tcl``, the stream and the sign-off checks ``timing``,
``electrical`` and ``antenna`` ran on its result. The stage took
27 minutes, most of it in detailed routing and the diode rounds.

Cause
=====

The flow times only the functional mode with ``scan_en`` free
(``constraints/flow.sdc``). There the reset ports carry a hold false path,
so nothing repaired the shift mode, in which the ports drive the reset
synchronizers' first and second stages directly. Their input delay is taken
at the mean scan_clk arrival (4.76 ns at ss), while the synchronizers sit
on the free branch of the core tree, whose leaf arrives at 5.21 ns, so the
release came 0.83 ns before the end of the removal window. The synchronizer
inputs from the other domain missed hold by up to 0.19 ns for the same
reason.

The slew violators were on the AXI write data nets and on the capture
flops' ``fb_rdata`` nets. The tap SRAM (x 1592 to 2072 um, y 1791 to 2188
um) lies directly under the AXI pin region of the north edge (``s_axi_*``
at x 1623 to 2450 um, write data at 1641 to 1872 um), and the AXI registers
are placed south of it (``access_data`` at y 1760 um). Each port buffer
stands at its pin and drives about 450 um of wire over the SRAM, where no
repeater can be placed. The diode rounds of the route stage then put up to
11 diodes on such a net (``s_axi_wdata[7]``), after the last design repair
of the global-route stage, and took it to 1.27 ns at ss.

Fix
===

The stage repairs each mode in a session of its own, since a session holds
one mode's constraints. The shift session reads ``shift.sdc`` at ss and ff
with the extracted parasitics and runs ``repair_timing -hold`` with a 0.05
ns margin. In this OpenROAD the hold repair does count removal checks
(``RSZ-0046 Found 66 endpoints``, the worst being
``u_reset_axi_gate.stage2_reg/RESET_B``): it put one ``dlygate4sd3_1``
ahead of the port buffers of ``core_rst_n`` and ``axi_rst_n`` each, and 40
more at synchronizer, frame-number and two scan data inputs. The scripted
padding of reset pins that follows found nothing left. Without the hold
repair (a trial outside the stage) the padding alone closed removal in two
rounds with six delay cells, to +0.053 ns at ss and +0.054 ns at ff. The
session writes its netlist edits as commands, which the functional session
replays inside its incremental global route.

The functional session reads ``func.sdc``, replays the shift edits, and
repairs the design rules on the extracted parasitics, which show the slew
that the diodes cause. Then setup and hold are repaired, hold with a 0.02
ns margin. Only new and resized cells are legalized, the rest being locked.
The wires of changed nets are destroyed, the global route is completed, and
the detailed route and the diode rounds follow as in the route stage. The
result is extracted, and both modes are timed again, the shift mode in its
own session.

Two faults were found on the way. In a new session the router stopped on
reset pins without access point (``DRT-1231``) near the edits, on nets that
the ECO had not touched, and a route taken up again in the same session ran
all 64 passes at 2,599 violations. The stage now destroys the wires of the
reset nets ahead of the route (404 of them here), which keeps their guides,
and the route then reached zero violations after six passes. In the first
whole stage run, the design repair sized ``clkbuf_1`` buffers for
``fb_rdata`` nets, whose new nets had no parasitics, and legalization moved
them up to 496 um out of a capture fence, so three nets reached 3.6 ns at
ss (39 pins over in sign-off). Buffers below size 4 are now left out of the
ECO, and a second design pass on placement estimates follows the first
legalization.

Results
=======

The stage's own reports, on OpenROAD's extraction, show the shift repair
and the diode rounds:

.. code-block:: text

   [INFO RSZ-0046] Found 66 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 42 hold buffers.
   Removal after repair_timing -hold at ss_100C_1v60: 0 pins miss
   Removal after repair_timing -hold at ff_n40C_1v95: 0 pins miss
   ECO: wires destroyed on 404 reset nets, 404 with guides
   [INFO ANT-0002] Found 20 net violations.
   [INFO GRT-0015] Inserted 24 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 0 net violations.

The ECO added 42 delay cells in shift, 17 buffers and 13 hold buffers in
the functional mode and 25 diodes, and resized 179 cells. The design area
went from 3,227,435 to 3,229,037 um2. The sign-off checks ``timing``,
``electrical`` and ``antenna`` on the final database and GDS of the ECO
gave the figures below, against run r09. Slack is the worst in ns, with
the failing endpoints in parentheses.

===================================== ========================= =========================
Check                                 r09                       r11
===================================== ========================= =========================
setup, func, ss                       -0.57 (3)                 -0.26 (2)
recovery, func, ss                    -0.39 (4)                 -0.08 (2)
hold, func, ff                        +0.04                     +0.08
removal, func, ff                     +0.08                     +0.09
removal, shift, ss                    -0.83 (23)                +0.15
removal, shift, ff                    -0.31 (23)                +0.02
hold, shift, ss                       -0.09 (10)                +0.23
hold, shift, ff                       -0.19 (37)                +0.03
slew at ss (pins over 1 ns)           336, worst 1.27 ns        29, worst 1.05 ns
capacitance, fanout                   pass                      pass
antenna nets                          2                         0
clock edges at tt (pins over 150 ps)  58                        58
scan_clk port skew, shift, ss         0.55 ns                   0.94 ns (at most 1.2)
===================================== ========================= =========================

The remaining functional misses are the ``sym_rst_n`` paths into the link
synchronizer, which are left to the design change; the design repair made
them 0.3 ns shorter. Recovery at the link synchronizer reads +0.03 ns on
OpenROAD's extraction and -0.08 ns in sign-off. The summary at the head of
each stage report takes a passing check's worst slack from the worst path
of each group, so its recovery line (+1.77 ns) misses that endpoint, which
shares the path delay group.

Open and unchecked
==================

Slew at ss still fails on 29 pins: the ``din0`` pins of the ``buf0`` SRAMs
of both channels (24 pins at 1.02 to 1.05 ns, against 28 at up to 1.10 ns
in r09) and five logic pins at 1.006 ns at most. The antenna check finds no
net, and fails only because its row still stands in ``signoff/pending``.
Shift hold and removal at ff pass by 26 and 20 ps, close to the 10 to 50 ps
by which the stage's extraction differs from sign-off's. The scan_clk port
skew in shift rose from 0.55 to 0.94 ns, because the functional design
repair, where scan_clk is a data input, resized the buffer on its branch to
the sym root mux (``buf_2`` to ``buf_4``). The stage should hold that net
in the functional session. The clock edges at tt are not touched by the
stage. ``repair_antennas`` warned that one iteration is advised after
detailed routing (GRT-0121), and the setting is 2.

Not run: the stage through make (the rules were written but not exercised),
DRC and LVS on the new GDS, the gate-level and equivalence checks on the
new netlist, and the hand-off views. The removal padding ran only in the
trial named above.

After this run the stage was changed in three ways, none yet run on a
database: the scan_clk nets and buffers up to the root muxes are held in
the functional session, the design repair's slew margin went from 10% to
20% so that the 1.02 to 1.05 ns ``din0`` pins are repaired, and the shift
hold margin went from 0.05 to 0.10 ns so that the ff removal and hold
margins exceed the gap between the two extractions.
