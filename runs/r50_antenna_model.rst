.. ==========================================================================
.. r50_antenna_model.rst
.. Diodes counted as diffusion only, antenna repair rebuilt
.. ==========================================================================

====================================================
Run r50: Diodes Counted as Diffusion Only
====================================================

A check of the GDS of ``ea722e0`` by the technology LEF's antenna rules
found 63 nets above the side-area limit on met3, although sign-off's
antenna check (check_antennas on the final database) passed. Run r50 is
``RUN_NAME=r50 make signoff`` in a clean clone of ``9e7d94d`` at the pinned
count of 12 threads. Its stages up to the clock tree were built in another
folder from the same inputs and copied in, and make's stamps kept them. All
ratios below are side-area ratios against the technology LEF's limit, and
timing is at ss_100C_1v60 unless a corner is named.

1 Cause
=======

The kit's cell LEF gives the pin of sky130_fd_sc_hd__diode_2 an
ANTENNAGATEAREA of 0.4347 um2 as well as its ANTENNADIFFAREA. check_antennas
adds that figure to the gate area of every metal island that the diode
joins. Each diode therefore lowered a net's ratio as well as raising its
limit, and the repair stopped once the diodes had diluted the ratio. The
diode has no gate, and in the GDS only its diffusion counts, which raises
the limit by 400 per um2 (the first diode takes a net without diffusion
from 400 to 2,774).

A small database shows the effect. Two inverters joined by met4 read a
met4 ratio of 28.62. With a diode in place of the second inverter, the
first inverter's met4 ratio falls to 20.77, which is its side area over
0.2475 + 0.4347 um2 of gate.

The routed database of ``ea722e0``, rebuilt here, was written as DEF and
read again with a cell LEF whose diode pin has no gate area. check_antennas
then finds 120 nets (121 pins), 86 on met3 and 35 on met4. Nine of the
twelve worst pins that the GDS check named are among them at nearly the
same figures, as the table shows. The differences, and the three pins
that the rebuilt database holds within their limits (``_59071_/A2``,
``_57349_/A0``, ``_69492_/A0``), come from the ECO that followed routing
and from the global route, which does not repeat exactly.

============================================== ================ ================
Pin (net)                                      GDS check, final check_antennas,
                                                                route, diode as
                                                                diffusion only
============================================== ================ ================
``_39466_/A0`` (net11772)                      6389 / 3130      6492 / 3130
``_38870_/A0`` (net11794)                      10124 / 5047     10137 / 5047
``_39463_/A0`` (net11777)                      10093 / 5047     10043 / 5047
``u_fb_ch1_buf0_b.rdata[28]_reg/SCD``          6862 / 3478      6836 / 3478
``u_fb_ch1_buf0_b.capture_enable_reg/SCD``     6825 / 3478      6869 / 3478
``_40023_/A2`` (net11626)                      8378 / 4352      8341 / 4352
``_39469_/A0`` (net11830)                      9899 / 5149      9887 / 5047
``_59071_/A0`` (net11781)                      9567 / 5047      9542 / 5047
``_40004_/A0`` (net11782)                      9661 / 5149      9563 / 5047
============================================== ================ ================

The SRAM macros' GDS was measured for the metal and gates behind each
input pin with ``scripts/sram_pin_areas.py`` (KLayout). Every data,
address and control input leads to 0.600 um2 of gate and the clock pins to
0.222 um2, with up to 110 um2 of side area on met3 (address pins) and up to
97 um2 on met4 inside the macro. The flow's SRAM LEF copy keeps its
stand-in of 0.06 um2 on every input pin, a tenth of the gate in the GDS.
At any limit of 400 or more, a net that check_antennas passes with
0.06 um2 also passes with the macro's gate and internal wire added
(0.06 <= 0.600 - 110 / 400, and 0.06 <= 0.222 - 50 / 400 for the clock
pins), so the check is the stricter of the two on nets into the macros.

2 Change
========

The views stage now also writes a copy of the kit's cell LEF in which the
pins of antenna cells carry no gate area, and the floorplan reads it, so
check_antennas in the flow and in sign-off counts a diode as diffusion
alone.

With diodes counted that way, the first global route held 1,003 nets above
90% of their limit. Diodes alone did not converge: with the repair of
``ea722e0`` the global-route stage placed 5,658, 2,530 and 1,323 diodes in
its first three iterations, and the fourth stopped on DPL-0036. The
violations, counted below after two jumper passes at no margin on the same
global route, were of three kinds.

* A vertical met1 or met2 run to the gate. Jumpers lift it to met4, and
  two jumper passes cleared every met2 violation.
* A horizontal met3 run on the gate's side of a met4 hop, which has no
  diffusion on its island and a limit of 400. No signal layer above met3
  runs horizontally, so no jumper can break it. This was 669 of 913 pin
  violations after the jumpers, mostly long nets from the capture flops to
  the readout multiplexers, scan hops and clock gate enables.
* Tie-offs of the SRAMs' unused port 1 and of four data bits. Each pin had
  a tie cell of its own, and the outer macro faces have no rows, so some of
  those nets ran 700 um to a pin of 0.06 um2.

The global-route stage (``flow/scripts/grt.tcl``) now repairs in this
order, with the capture fences lifted and every new cell that lands in a
fence joining its group:

1. The tie-offs of one macro to one value share one net from one tie cell,
   moved beside the pin nearest their centre (nine shared tie cells).
2. Two passes of jumpers.
3. A buffer is placed beside each gate whose ratio would still exceed 90%
   of its limit with two more diodes. It is the smallest of buf_4, buf_8,
   buf_12 and buf_16 whose input gate brings the wire within that limit.
   Clock nets and port nets get none.
4. Diodes and jumpers, five iterations at a 10% margin (30% before, which
   asked for several diodes per pin once diodes no longer diluted the
   ratio).

The route and ECO stages keep their diode rounds.

======================================== ================ ================
Global-route stage, same tree database   flow of ea722e0  this flow
======================================== ================ ================
nets above the repair's margin, first    1,316 (70% of    1,003 (90%)
route                                    the limit)
jumpers                                  623              369
antenna buffers                          --               362
diodes                                   9,511 in three   2,124 in five
                                         iterations, then iterations
                                         DPL-0036
nets above the limit at the stage's end  stage stopped    25
======================================== ================ ================

Most of the 25 nets left at global route are reset nets of the capture
flops, on met1 islands without diffusion inside the fences, which one diode
each protects in the route stage.

3 Result
========

The route stage found 59 nets above their limits after the first detailed
route and two after its three diode rounds (177, 40 and 20 diodes). The
ECO's reroute left 34 nets above their limits. Its three diode rounds left
four, the two of the route stage, a scan hop 24% over and a multiplexer
input 2% over, and after the slew round's splits and reroute the final
database holds the first two alone. Sign-off fails its antenna check on
those two.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 158 s
           fail nets: 2 nets break an antenna rule: net91 on met3 at
           u_fb_ch1_buf0_b.u_macro/addr1[2] (ratio 885.20, at most 400.00),
           net106 on met3 at u_fb_ch1_buf1_b.u_macro/addr1[2] (ratio 885.20,
           at most 400.00)

Each is a shared tie-off net of an east-column macro, whose met3 joins the
pins addr1[2] to addr1[6] along the outer face and reaches the tie cell only
through met4. The island has 266 um2 of side area over five pins of
0.06 um2 and no diffusion, and no row beside that face can hold a diode.
With the 0.600 um2 of gate and 109 um2 of internal met3 that the macro's
GDS holds behind each of those pins, the same island reads about 270,
within the limit of 400. The miss stands in ``signoff/pending`` with that
figure, since the check reads the LEF copy's 0.06 um2.

========================================== ================ ================
Figure                                     r48 (ea722e0's   r50
                                           flow)
========================================== ================ ================
nets above a limit, diode as diffusion     120 (routed      2 (final, both
only                                       database)        SRAM tie-offs)
diodes in the routed database              6,607            2,361
antenna buffers                            --               362
tie cells                                  142              30
diodes in the final database               --               2,556
design area after the ECO (um2)            3,241,014        3,232,909
setup, functional, ss (ns)                 +0.372           +0.349
hold, functional, ff (ns)                  +0.043           +0.060
hold, shift, ff (ns)                       +0.030           +0.040
static IR drop, vccd1 / vssd1              0.048% / 0.048%  0.048% / 0.048%
========================================== ================ ================

The r48 column's routed database is the rebuild of ``ea722e0``'s flow
described in section 1, except for the area and timing, which are r48's
sign-off figures.

Every other sign-off check passes (28 of 29, with DRC 3 of 3, LVS 11 of
11 and the RTL proof, in which 301 of 34,436 compare points rest on random
cycles). The own checks are given below.

================================== ======================================
Own check                          Result
================================== ======================================
clock insertion / skew, ss         core_clk 3.970 / 0.528 ns, axi_clk
                                   3.537 / 0.230 ns (both fail
                                   insertion), sym_clk 2.150 / 0.320 ns
idle power over full load          13.27% (5.270 of 39.719 mW)
stop and restart                   0 of 94,935 chips mismatch
four-state reset                   40 of 40
scan shift                         8 chains; the cut netlist fails
floorplan and scan targets         pass
================================== ======================================

The stages from global routing to the views took 87 minutes, and sign-off
41 minutes beside the own checks. Sign-off reads as follows.

.. code-block:: text

   SIGNOFF FAIL passaic_sctx (not signed off): 28 passed; failed: antenna;
   not applicable: frozen, rebuilt, levels, faults, record

With the antenna row in ``signoff/pending``, ``signoff run --only antenna``
on r50's build reads the check as open.

4 What was not checked
======================

No GDS-level antenna check was run. The figures above are check_antennas
on the database, with the SRAMs at the LEF copy's 0.06 um2, which the
measured gates and internal wire of the macros make the stricter of the
two.
