.. ==========================================================================
.. r26_slew_round_trial.rst
.. Slew round after the diodes, on run r24's ECO database
.. ==========================================================================

==============================================
Run r26: Slew Round on Run r24's ECO Database
==============================================

Run r26 tried the ECO's new slew round (``e090688``) on the ECO database of
run r24, in a third build folder holding copies of r24's stages. The
round's sessions were started by hand in the order that ``eco.tcl`` runs
them, at 8 threads, and the final stage, the views and a whole sign-off run
(``-j 4``) followed in a second checkout of ``e090688``. The run started
beside run r25, which is the whole run of the same scripts.

1 Cause
=======

Run r24 left two slew pins at ss, ``wmask0[3]`` of ``u_fb_ch1_buf1_a`` and
``u_fb_ch1_buf1_b``, on one net. The ECO's design repair had sized that net
on the extraction of the routed database, with its 20% margin, and put a
clkbuf_4 (``wire13879``) west of the channel 1 column at (2370, 1144) um.
The net then ran about 700 um, mostly on met2, down the column's control
face and into the data channel between the two macros. The antenna round
after the reroute put 22 diodes on it, beside the two pins, and nothing
timed the net again before the checks.

2 Fix
=====

After the ECO's checks, a session on the routed ECO database reads the ss
extraction with ``scan_mode`` and ``scan_en`` lifted, as the design repair
does, and splits each net over the slew limit with a buf_8 halfway between
its driver and the centre of its loads. The positions are those of the
pins, since a macro's origin can lie 680 um from its pin, and diodes are
left out of the centre. The split nets are routed again with the other
wires kept, antennas are checked and repaired, and both modes are timed
again. At most two rounds are run (``eco_slew_rounds``).

.. code-block:: text

   u_fb_ch1_buf1_b.u_macro/wmask0[3]       1.00    1.14   -0.14 (VIOLATED)
   u_fb_ch1_buf1_a.u_macro/wmask0[3]       1.00    1.13   -0.13 (VIOLATED)
   Split net13934 at (2435.0, 873.5) um, 2 loads
   max displacement           70.1 u

The buffer was legalized 70 um west, off the macro, to (2365.3, 873.1) um.
The reroute went 23, 2, 0 violations in 2 min 54 s of detailed routing,
found no antenna violation, and the round took 13 minutes with its
extraction and checks. The second round found no net to split.

3 Results
=========

The ECO's own checks before and after the round are given below.

=============== =================== ===================
Check           r24 (before)        r26 (after)
=============== =================== ===================
func setup, ss  +0.160 ns           +0.160 ns
func hold, ff   +0.104 ns           +0.104 ns
shift hold, ff  +0.080 ns           +0.080 ns
slew pins, ss   2 (SRAM pins)       0
antenna nets    0                   0
=============== =================== ===================

In the sign-off run, every check that ran passed except electrical, which
failed only because its pending row no longer matched a miss:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 634 s
         fail pending/*: nothing fails under the pending row passaic_sctx:electrical: remove the row
   PASS  slack        48 of 48 items passed, 657 s
   PASS  clocks       16 of 16 items passed, 1245 s
   PASS  lvs          11 of 11 items passed, 2095 s
   PASS  drc          3 of 3 items passed, 3488 s

The row is removed from ``signoff/pending``. The lock check was not
applicable in the second checkout. The own checks were not run on r26's
build, whose clock trees are r24's.
