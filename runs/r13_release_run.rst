.. ==========================================================================
.. r13_release_run.rst
.. Release run from a clean checkout of 481a24e
.. ==========================================================================

=============================
Run r13: Release Run for 1.0
=============================

``make signoff`` ran once from a clean clone of commit ``481a24e`` with an
empty build folder, at the pinned count of 8 threads, with ``RUN_NAME=r13``.
It is the first whole run with the changes after the freeze (link resets,
read-capture gates), the clock structure of run r10, the ECO stage of run
r11, the pinned sym reset synchronizer and the new hand-off views.

1 Stages
========

The stage times, from the log dates, are given below.

========= ============== ==================================================
Stage     Minutes        Notes
========= ============== ==================================================
synth     2              47,382 cells
floorplan 0.5            die 3104.54 um by 2224.96 um, with the grid
place     22             3,164,493 um2, ideal-clock setup met at ss
scan      0.5            8 chains
cts       5              3,216,105 um2
grt       40             five diode rounds (4,511 diodes in the first)
route     93             two detailed routes and two diode rounds
eco       not finished   see section 2
final     not reached    views not reached either
sign-off  not reached    ``signoff run -j 8 --record`` and the own checks
========= ============== ==================================================

Global and detailed routing took about four times as long as in run r09
(6 and 38 minutes there). The detailed router reached 290 violations after
its tenth iteration where r09 had 4, and the ECO's reroute began at 45,883
violations against 7,115 on the r09 database. The cause is the gate cluster
of the r10 clock structure: the core mux, the root gates, about 190 Yosys
gates upsized to sdlclkp_4 with their group and trunk buffers all sit at
the core centre. On the tree database the cells within 40 um of the centre
fill 95% of the area and those within 80 um fill 87%, against 55% to 60%
in run r09. The same crowding displaced the spreader from the centre:
before the ECO, setup at ss was -1.39 ns on ``u_spreader.chip_i[10]_reg``
with 328 failing endpoints, which the ECO's repair brought to -0.11 ns on
the axi_clk gate enables by OpenROAD's extraction. The cluster needs
spacing (placement padding or a spread over a larger area) before the next
run.

After the run, six free sites were set beside each cluster gate and buffer
(``cts_cluster_padding``) and the tree stage was run again on this run's
scan database. The cells within 40 um of the centre then fill 69% and those
within 80 um 71%, core_clk insertion at the tree stage rose from 3.625 to
3.768 ns at ss, and setup after the stage's repair was met. Routing with it
has not been run.

2 ECO stage
===========

The ECO stage's own reports, on OpenROAD's extraction, are given below.

======================== ================ ================
Figure                   Before the ECO   After repair
======================== ================ ================
func setup at ss (ns)    -1.390 (328)     -0.106 (2)
func hold at ss / ff     -0.373 / -0.136  +0.021
shift removal at ss / ff -0.734 / -0.281  +0.500 / +0.159
shift hold at ss / ff    -0.276 / -0.271  -0.247 / -0.246
                                          (1 endpoint)
slew violators           525              not reported
======================== ================ ================

The figures after repair are on the edited netlist before its reroute,
with the edited nets unextracted. The reroute of the ECO began at 45,883
violations and was still converging when this record was written.

3 Own checks on the routed database
===================================

The clock report and the idle power script were run by hand on a copy of
the routed database (``route.odb``, before the ECO) with the route stage's
extracted parasitics (``route.spef``). Their figures are given below
against the final database of run r09.

=================================== ===================== =====================
Figure                              r09 (final, SPEF)     r13 (route, SPEF)
=================================== ===================== =====================
core_clk insertion / skew at ss     4.280 / 0.468 ns      4.535 / 1.035 ns
axi_clk insertion / skew at ss      4.103 / 0.268 ns      4.015 / 0.359 ns
sym_clk insertion / skew at ss      2.331 / 0.266 ns      1.999 / 0.199 ns
core_clk insertion / skew at ff     1.704 / 0.248 ns      1.783 / 0.442 ns
Idle / full load at tt              8.396 / 42.106 mW     4.871 / 39.006 mW
Idle power ratio (limit 15%)        19.94%                12.49%
Idle clock power                    5.793 mW              3.279 mW
=================================== ===================== =====================

Idle power now meets its limit, from the read-capture gates and the
balancing moved to the tree inputs. Insertion delay at ss is worse than in
r09 and core_clk skew now misses 0.6 ns: the tree-stage estimate (3.625 ns)
rose by 25% at extraction where r09's rose by 10%, and the latest sink
(``u_spreader.g_part[1].g_level[3].rows[78]_reg``) lies behind a trunk that
leaves the crowded cluster. The fourth structure therefore misses the
insertion limit by more than the second did after routing; it wins on idle
power and clock edges at the tree stage.

4 Sign-off
==========

The run did not reach the sign-off command or the own checks before the
session's time ran out, so no sign-off figure, layout picture or hand-off
view comes from it. ``runs/signoff.csv`` still holds the figures of run
r09. What the stages reached shows is that the sym reset path now meets its
bound (+1.43 ns at the bypass mux and +1.89 ns of recovery at ss on the
routed database, OpenROAD extraction), and that the gate cluster must be
spread before the next whole run.
