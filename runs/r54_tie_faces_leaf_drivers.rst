.. ==========================================================================
.. r54_tie_faces_leaf_drivers.rst
.. Tie-offs per macro face, leaf drivers of the clock edge session
.. ==========================================================================

==============================================================
Runs r52 to r54: Tie-offs per Macro Face and ECO Leaf Drivers
==============================================================

Run r50 failed sign-off's antenna check on two SRAM tie-off nets, and its
clock report gave core_clk 3.970 ns of insertion delay at ss, above the
3.944 ns of run r31. Three runs followed, all at the pinned count of 12
threads except r52.

* r52 took r50's routed database through the ECO of ``93da914`` at 4
  threads, to the final database and the clock report. It was not signed
  off.
* r53 is ``RUN_NAME=r53 make signoff`` in a clean clone of ``7c00e83``.
* r54 is ``RUN_NAME=r54 make signoff`` in a clean clone of ``c48fb89``.

In r53 and r54 the stages up to the clock tree were built in another folder
from the same inputs as r50's, and the global-route and route stages in a
third folder at ``1799248``, whose inputs to those stages are the same as
those of ``7c00e83`` and ``c48fb89``. Those stages were copied in, and
make's stamps kept them and rebuilt the ECO, the final database, the views
and every check. All figures are at ss_100C_1v60 unless a corner is named.

1 Tie-off nets
==============

**Cause.** The global-route stage joined every SRAM pin that one macro ties
to one value on one net. On ``u_fb_ch1_buf0_b`` and ``u_fb_ch1_buf1_b``
that net held four data pins on the north face, addr1[7] and addr1[8] at
the north-east corner, addr1[2] to addr1[6] on the east face and addr1[0],
addr1[1] and clk1 on the south face. The east face lies in the macro's halo
at the core edge and has no row. The router reached the east-face pins
(met3) by met2 along that face and then by met3 toward the tie cell, and
joined that met3 to the rest of the net through a met4 jog at the north-east
corner, where the met4 pins addr1[7] and addr1[8] stand. The tie cell has
no diffusion in the views, and the diodes that the ECO placed beside it
joined the net beyond the jog, so the east-face met3 island kept the limit
of a net without diffusion.

.. code-block:: text

   Net: net91
     Pin:   u_fb_ch1_buf0_b.u_macro/addr1[2] (sky130_sram_2kbyte_1rw1r_32x512_8)
       Layer: met3
         Partial area ratio:  885.20
         Required ratio:  400.00 (Side area) (VIOLATED)

**Change** (``1799248``). The tied pins of a macro are grouped by face and
value, and each group has its own net from the tie cell nearest to it,
moved beside the pin nearest the group's centre. Each such net also gets a
diode beside its tie cell. A pin alone on its face (csb1) has its tie cell
moved beside it in the same way. The stage made 36 tie-off nets with 36
diodes, where there were nine shared nets before, and after routing no
tie-off net was above its limit.

**Other nets without a row.** The distance from every SRAM input pin to the
nearest row was measured on the routed database of r53 and r54. The outer
faces and the gaps between a column's two frame buffers hold only tied
port-1 pins, because the channels between macros keep rows only under the
capture fences. The port-1 pins in those gaps (addr1[0], addr1[1] and
clk1, and the outer face's csb1 beside them) lie 540 to 550 um from any
row, and their tie cells stand 610 to 710 um away. They pass the check because the router
keeps their long runs below the pins' layer, which the flow does not
enforce. Of the driven SRAM inputs, 56 lie 25 to 64 um from a row (addr0
pins at the corners of the control faces), and all of them pass.

2 Insertion delay
=================

**Cause.** The ECO's clock edge session gave each far group of a slow
leaf's sinks a driver of its own at the group's centre, fed from the fork
net above the leaf. In r50 the enc tree's leaf ``clkbuf_3_3__f`` had seven
sinks spread over 560 um, and the session hung three drivers, at groups up
to 410 um away, on its fork, which then carried 0.279 pF instead of
0.067 pF. The sibling leaf behind the same fork, with the trellis
registers, reached 3.970 ns, 0.19 ns later than on the routed database, and
set the domain's figure. In r48 the same session had loaded the fork above
``u_chip_fifo0.u_sync_read`` in the same way.

.. code-block:: text

   clkbuf_2_1_0_clk_enc_registers_net12730/X   fanout 2   0.067 pF   slew 0.131   0.359 ns   (r50 routed)
   clkbuf_2_1_0_clk_enc_registers_net12730/X   fanout 5   0.279 pF   slew 0.431   0.552 ns   (r50 final)

**First change** (``93da914``). Every new driver stood beside the leaf
driver and carried the long wire itself, and where every sink of a leaf was
slow, the group nearest the driver stayed on it. In r52 the trellis
registers then read 3.635 ns, and in r53 3.655 ns. The change also took
a long wire off the fork above ``clknet_leaf_45``, and every tree behind
that fork came earlier (its latest sink 3.698 ns in r53, against 3.913 ns
in r54). In r52 the earliest core_clk sink, a capture gate register behind
that fork, then read 3.279 ns, and the skew 0.660 ns. In r53 the
drivers beside the leaf driver left the sym reset synchronizer 900 and
1,155 um and the tap SRAM's capture gate register 610 um from their
drivers, and sign-off's clock check failed on two clock pins at typical.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 777 s
           fail slew/func/tt_025C_1v80: 248.19 ps (at most 150),
           u_clock_reset.u_reset_sym.stage2_reg/CLK; 2 of 11172 pins over

**Second change** (``c48fb89``). A group within 500 um of its leaf driver
(``eco_clock_near``) keeps the new driver beside it, and a farther group
gets it at its centre again, fed from the fork. In r54 that applies to four
groups: the two sym reset synchronizer flops, the tap SRAM group (605 um)
and one frame buffer clk0 pin (864 um). The enc tree's groups (198 and
421 um) keep their drivers beside the leaf driver.

3 Results
=========

The table gives the clock report on each final database with the hand-off
SPEF.

============================== ============= ============= ============= =============
Clock report at ss (ns)        r50           r52           r53           r54
============================== ============= ============= ============= =============
core_clk latest / skew         3.970 / 0.528 3.939 / 0.660 3.924 / 0.547 3.923 / 0.551
core_clk mean                  3.683         3.684         3.685         3.684
trellis registers, latest      3.970         3.635         3.655         3.655
framer table tree, latest      3.930         3.939         3.899         3.897
axi_clk latest / skew          3.537 / 0.230 3.538 / 0.227 3.541 / 0.221 3.541 / 0.226
sym_clk latest / skew          2.150 / 0.320 2.055 / 0.225 2.071 / 0.253 2.140 / 0.338
============================== ============= ============= ============= =============

In r54 the latest core_clk sink is ``u_symbol_reg.entry_i[637]_reg``, behind
a Yosys gate, on a tree with no balancing cell and no leaf driver of the
ECO. core_clk is 0.021 ns below r31's 3.944 ns and axi_clk 0.229 ns below
r31's 3.770 ns, with the skew of every domain within 0.6 ns. Both stay
above the specification's 3.5 ns, so the clock report still fails. The
fork above ``clknet_leaf_45`` carries the far group's wire again, and the
chip FIFO synchronizer behind it reads 3.913 ns in r54 against 3.698 ns in
r53.

The antenna figures are given below.

========================================== ================ ================
Figure                                     r50              r54
========================================== ================ ================
nets above a limit, end of global route    25               23
nets above a limit, routed                 2                1
nets above a limit, final (sign-off)       2 (tie-offs)     0
tie cells                                  30               48
antenna buffers                            362              340
diodes, routed / final                     2,361 / 2,556    2,472 / 2,566
========================================== ================ ================

The ECO's antenna rounds repaired the one net that routing left (a mux4
input on met2). Sign-off of r54 reads as follows.

.. code-block:: text

   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

========================================== ================ ================
Figure                                     r50              r54
========================================== ================ ================
setup, functional, ss (ns)                 +0.349           +0.372
hold, functional, ff (ns)                  +0.060           +0.070
hold, shift, ff (ns)                       +0.040           +0.049
design area after the ECO (um2)            3,232,909        3,232,464
static IR drop, vccd1 / vssd1              0.048% / 0.048%  0.048% / 0.048%
RTL proof, points on random cycles         301 of 34,436    301 of 34,436
========================================== ================ ================

The own checks of r54 are given below.

================================== ======================================
Own check                          Result
================================== ======================================
clock insertion / skew, ss         core_clk 3.923 / 0.551 ns, axi_clk
                                   3.541 / 0.226 ns (both fail
                                   insertion), sym_clk 2.140 / 0.338 ns
idle power over full load          13.17% (5.229 of 39.696 mW)
stop and restart                   0 of 94,935 chips mismatch
four-state reset                   40 of 40
scan shift                         8 chains, 11,172 flops; the cut
                                   netlist fails
floorplan and scan targets         pass
================================== ======================================

In r54 the ECO, the final database and the views took 34 minutes, and
sign-off 44 minutes beside the own checks. In r53, with r52 running
beside it, the same stages took 56 minutes. Sign-off of r53 passed every
check but the clock slew above, with setup at +0.378 ns and hold at
+0.070 ns (functional) and +0.055 ns (shift).

4 What was not checked
======================

No GDS-level antenna check was run. The port-1 tie-off nets in the gaps
between frame buffers pass by the router's choice of layers, as section 1
gives. Groups of far sinks beyond 500 um still load the fork net above
their leaf. r52 was not signed off, and r53's figures other than those
given here were not compared.
