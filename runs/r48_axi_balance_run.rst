.. ==========================================================================
.. r48_axi_balance_run.rst
.. axi_clk balancing trimmed in the ECO
.. ==========================================================================

===============================================
Run r48: axi_clk Balancing Trimmed in the ECO
===============================================

Run r48 is ``RUN_NAME=r48 make signoff`` in a clean clone of ``facb997``,
at the pinned count of 12 threads. Its build folder started empty. The
stages up to routing were built with ``make route`` while the clone was at
``4c50337``, whose inputs to those stages are the same as ``facb997``'s,
and the clone then moved to ``facb997``, so make's stamps kept them and
rebuilt the ECO, the final database, the views and every check. All
figures are at ss_100C_1v60 unless a corner is named.

1 Cause
=======

Run r47 gave axi_clk 3.782 ns of insertion delay, 0.012 ns above the
3.770 ns of run r31. The tree stage balances every axi_clk tree to
core_clk's latest sink, which moved up with the mended RTL. In r48's tree
database each of the 22 axi_clk trees below a Yosys gate starts with a
chain of one to three clkbuf_2 (0.4 to 0.6 ns at ss), and the 23rd group,
the AXI registers directly on the axi_clk gate, with one clkdlybuf4s50_1.
The latest axi_clk sinks are the configuration registers behind the
longest chain.

.. code-block:: text

   Balance trees round 3: 10 delay cells
   Domain axi_clk    23 groups  earliest 3.325  latest 3.534  skew 0.209  latest group clock_trunk_185/A (23 sinks)

2 Change
========

The ECO's clock edge session (``flow/scripts/eco_clock.tcl``) removes the
last clkbuf_2 of each such chain after the core root mux swap, and
connects the trunk buffer to the cell before it. The clkdlybuf4s50_1 stays,
because its next smaller cell would put that group well ahead of the rest.
``write_edits`` now also replays the removal of a net. Estimates on r48's
routed database with its own extraction and the root mux swap gave the
figures below.

================================= ============= ============= ==============
Variant (route.spef, ss)          axi_clk       axi_clk       core_clk
                                  latest (ns)   skew (ns)     latest (ns)
================================= ============= ============= ==============
root mux swap only                3.603         0.304         3.783
last clkbuf_2 of each chain off   3.402         0.248         3.783
and clkdlybuf4s50_1 to s25_1      3.402         0.444         3.783
================================= ============= ============= ==============

Paths between core_clk and axi_clk are timed as any other. On the tree
database at ff the trim took the worst axi_clk to core_clk hold from
+0.006 to -0.086 ns before repair, and the ECO's hold repair covers it.

3 Result
========

The stages to routing took about 61 minutes, and the ECO, final database
and views 47 minutes. The clock edge session removed 22 clkbuf_2 and added
24 leaf drivers on 8 slow leaves. The ECO's reroute needed its fifth
attempt, after DRT-1231 on four. Its own report read +0.382 ns of setup
at ss and +0.043 ns of hold at ff in the functional mode.

.. code-block:: text

   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock report on the final database with the hand-off SPEF compares
with run r47 as follows.

============================== ================= =================
Clock report at ss (ns)        r47               r48
============================== ================= =================
core_clk latest / skew         3.925 / 0.512     3.981 / 0.591
axi_clk latest / skew          3.782 / 0.331     3.585 / 0.220
sym_clk latest / skew          2.185 / 0.351     2.266 / 0.350
core_clk / axi_clk mean        3.660 / 3.589     3.697 / 3.457
============================== ================= =================

axi_clk is now 0.197 ns below r47 and 0.185 ns below r31's 3.770 ns. Its
latest sink is again a configuration register of the clock_trunk_185 tree
(``u_axi_regs.cfg_prof_seed[77]``). core_clk moved the other way, although
the trim touches no core_clk or sym_clk cell. Its latest sink is again the
one behind the fork that the clock edge session loads with three far leaf
drivers (``u_chip_fifo0.u_sync_read.stage2[0]``, 3.981 ns, with 0.667 ns
of slew at the fork), and the latest sink of the framer table tree reads
3.957 ns, against 3.909 ns in r47. Section 4 finds the cause in the
routed database.

======================================= ================== ==================
Figure                                  r47                r48
======================================= ================== ==================
setup, functional, ss (ns)              +0.309             +0.372
hold, functional, ff (ns)               +0.061             +0.043
hold, shift, ff (ns)                    +0.049             +0.030
static IR drop, vccd1 / vssd1           0.048% / 0.048%    0.048% / 0.048%
RTL proof, points on random cycles      2,284 of 34,436    311 of 34,436
design area after the ECO (um2)         3,240,217          3,241,014
======================================= ================== ==================

================================== ======================================
Own check                          Result
================================== ======================================
clock insertion / skew, ss         core_clk 3.981 / 0.591 ns, axi_clk
                                   3.585 / 0.220 ns (both fail
                                   insertion), sym_clk 2.266 / 0.350 ns
idle power over full load          13.33% (5.306 of 39.791 mW)
stop and restart                   42 core and 42 sym stops, 0 of 94,935
                                   chips mismatch
four-state reset                   40 of 40
scan shift                         8 chains, 11,172 flops; the cut
                                   netlist fails
floorplan and scan targets         pass
================================== ======================================

Sign-off took 42 minutes beside the own checks. The stages took 108
minutes from the empty folder.

4 Where core_clk moved
======================

r47 took r44's routed database through its ECO, and r48 routed afresh. Run
r49 took r48's routed database through the ECO of ``4c50337``, which is
r47's ECO without the trim, to the final database and views, and ran the
clock report on it. It was not signed off.

=============================== ============= ============= =============
Clock report at ss (ns)         r47           r49           r48
=============================== ============= ============= =============
routed database                 r44's         r48's         r48's
axi_clk balancing trimmed       no            no            yes
core_clk latest / skew          3.925 / 0.512 3.958 / 0.570 3.981 / 0.591
framer table tree, latest       3.909         3.958         3.957
sink behind the loaded fork     3.925         3.935         3.981
axi_clk latest / skew           3.782 / 0.331 3.811 / 0.327 3.585 / 0.220
sym_clk latest                  2.185         2.265         2.266
=============================== ============= ============= =============

Without the trim, r48's routed database reads 0.03 to 0.08 ns later than
r44's in every domain, so r44's routed database was not rebuilt. The
global-route stage does not repeat. Run twice from r48's tree database at
12 threads, its last legalization gave 3,061,515.6 and 3,061,539.0 um of
HPWL from the same 3,060,512.9 um, and the antenna check after it found
134 and 136 pin violations, so the guides differ. Detailed routing from
one global-route database repeats exactly (the same SPEF apart from its
date). The tree stage gave r44's insertion figures to the last digit.

On r48's routed database the trim takes 0.226 ns off axi_clk. The sink
behind the loaded fork moved from 3.935 to 3.981 ns, because that fork's
net is routed again in the ECO beside the trimmed nets. core_clk misses
r31's 3.944 ns without the trim as well, on the framer table tree.

5 Trials not taken
==================

Three changes for core_clk were estimated on r48's final database with the
hand-off SPEF and dropped. A clkinv_16 or clkinv_4 at the root in place of
the clkinv_8 read 3.995 and 4.067 ns. A copy of the loaded fork driver for
the three far leaf drivers took the latest sink to the framer table tree
(3.957 ns), but the far groups then read up to 1.0 ns earlier with
placement estimates on the new net, which would break the skew limit. A
second trunk buffer for the far half of the framer table tree's trunk made
that tree 0.024 ns later with placement estimates on both nets. Those
estimates read the tree 0.55 ns early, so the trial settled nothing, and
the change was not made.
