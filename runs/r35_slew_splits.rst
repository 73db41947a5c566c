.. ==========================================================================
.. r35_slew_splits.rst
.. Slew splits of the ECO for the mended RTL
.. ==========================================================================

==========================================
Runs r35 to r37: Slew Splits of the ECO
==========================================

Run r34 (``runs/r33_reset_mends.rst``, section 5) left six slew pins at ss
on the layout of the mended RTL. Runs r35 and r37 take r33's build up to
the routed database (copied, so every stage before the ECO has the inputs
of the checkout) and run ``make signoff`` from the ECO on, at the pinned
count of 8 threads. Run r36 is ``make signoff`` in a clean clone with an
empty build folder.

1 Causes and mends
==================

**Tap SRAM data and mask.** The ECO splits a net that the design repair
leaves over the slew limit, with a buffer halfway between its driver and
its loads. It took the net names that the timer reports and looked them up
in the database, where ``tap_sram_wdata[0]`` is stored with escaped
brackets, so neither tap SRAM net was found. Nets are now taken as
database objects (``85a941a``). On r35's design repair the split found
three:

.. code-block:: text

   Split tap_sram_wdata\[0\] at (1630.0, 1776.1) um, 3 loads
   Split tap_sram_wdata\[5\] at (1645.0, 1772.3) um, 3 loads
   Split tap_sram_mask\[1\] at (1534.0, 1795.8) um, 4 loads

**Clock trunk to the channel 0 capture tree.** ``clock_trunk_net_7`` runs
about 1,300 um from its buffer beside the clock gate at the centre to the
tree of ``u_fb_ch0_buf1_a``'s capture clock in the west column. It read
0.989 ns at ss after routing and 1.003 ns in sign-off, against 1.0 ns. The
next slowest trunk read 0.691 ns. The design repair leaves clock nets
alone. A trunk whose slowest load lies within the slew margin (20%) of the
limit now gets a copy of its buffer halfway to its loads, ahead of the
timing repair (``85a941a``):

.. code-block:: text

   Trunk clock_trunk_net_7 at 0.989 ns: eco_trunk_1 at (983.9, 847.5) um drives its 8 loads

**A clock net that the ECO's reroute slowed.** Sign-off of r35 failed
electrical on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         slew/func/ss_100C_1v60: 1 pins over; worst eco_clock_leaf_12_delay/A 1.003 ns (at most 1)

The pin is the input of a copy of ``clock_delay12291`` that the ECO's clock
edge session puts in the east column, on the 2,560 um net
``clknet_2_2_0_clk_free_registers_net11929``. The ECO's reroute put 540 um
of that net on met2 (73 um in r34), and the antenna rounds hung 11 diodes
on it. The ECO's own extraction read the pin at 1.000 ns, so the slew round
did not see it, and that round split signal nets only. It now also takes
every clock net whose slowest loads read within 5% of the limit, and puts
those loads behind a copy of the net's buffer halfway to them, so the
other loads keep their latency (``950cef8``). On r35's ECO database the
round finds that net alone and moves its four east column loads.

2 Results
=========

Runs r36 and r37 take both mends. Run r37 was started on a copy of r33's
build. Run r36 was cloned at ``85a941a`` and its checkout was moved on to
``950cef8`` during its route stage, before its ECO started. Both commits
give the stages before the ECO the same inputs, and r36's route log
matches r33's line for line. The ECO split the same three tap SRAM nets
and the same trunk as in r35, and its slew round the one clock net:

.. code-block:: text

   Clock net clknet_2_2_0_clk_free_registers_net11929 at 1.000 ns: eco_slew_clock_1_1 at (1900.5, 873.6) um drives its 4 slow loads
   ECO: slew round 1 split 1 nets
   ECO: slew round 2 split 0 nets

The hand-off netlist, Liberty, LEF and picture of r36 and r37 are equal
byte for byte, and their SPEF differs only in its date line. The figures
of the runs are given in the table below, at ss unless noted.

======================================== ============== ============== ==============
Figure                                   r34            r35            r37
======================================== ============== ============== ==============
slew pins over 1 ns (sign-off)           6              1              0
worst setup, func (ECO's view)           +0.066         +0.054         +0.055
worst hold, func at ff (ECO's view)      +0.069         +0.070         +0.070
core_clk insertion / skew (own report)   4.085 / 0.580  4.109 / 0.617  4.089 / 0.596
axi_clk insertion / skew (own report)    3.969 / 0.315  3.969 / 0.317  3.969 / 0.317
idle power over full load                13.68%         13.66%         13.71%
======================================== ============== ============== ==============

Sign-off of r35 passed every other check that it reached, LVS (11 of 11)
included. It was stopped during DRC and the RTL-to-netlist proof, once its
verdict was known, to free the machine for r36 and r37. Its own clock
report failed on insertion and, for core_clk, on skew (0.617 ns between
``u_clock_reset.spread_enable_reg`` and the clock pin of
``u_fb_ch1_buf0_a``). In r37 the slew round's copy delays that macro's
branch, and skew meets its limit.

Sign-off of r37 passed every check:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 309 s
   PASS  slack        48 of 48 items passed, 319 s
   PASS  lvs          11 of 11 items passed, 1966 s
   PASS  drc          3 of 3 items passed, 3796 s
   PASS  rtl          7 of 7 items passed, 4305 s
   SIGNOFF PASS passaic_sctx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its worst setup is +0.052 ns, its worst functional hold +0.070 ns at ff
and its worst hold in the shift mode +0.037 ns. The RTL proof
notes that 301 of its 34,421 compare points rest on 20,000 random cycles
and not on a proof. ``runs/signoff.csv`` holds r37's figures.

Sign-off of r36 also read ``SIGNOFF PASS`` (29 passed), and its recorded
figures equal r37's. Its whole run took 345 minutes, while r35's sign-off
and r37 shared the machine.

Stop/restart (0 of 94,935 chips), four-state (40 of 40), scan shift (8
chains, and the netlist with one chain cut fails), floorplan and idle
power passed in r35 and r37. The own clock report fails on insertion
alone, at 4.089 ns for core_clk and 3.969 ns for axi_clk against 3.5 ns.
