.. ==========================================================================
.. r05_idle_breakdown.rst
.. Idle power by instance and the table clock gate
.. ==========================================================================

=========================================
Run r05: Idle Power by Instance
=========================================

Run r04 measured 10.94 mW of idle standard-cell power against 40.78 mW at
full load (26.8%, limit 15%) on the clock-tree database of run r03. To find
where the idle power goes, the idle activity of r04
(``idle_design.saif``) was read again on the same database at
tt_025C_1v80 with placement-estimated wire load, and the power of every
instance was summed by unit and cell kind. The largest groups are given
below.

============================= ========= ======== ===========
Group                         Instances Idle mW  Share of
                                                 cell power
============================= ========= ======== ===========
Free-branch tree buffers      176       3.672    33.6%
(``clk_core_regs``)
Framer flops                  1,273     4.244    38.8%
of which ``profile``          768       2.783
of which ``granted``          256       0.928
Read-capture flops (9 macros) 288       1.044    9.5%
Core root tree (``clk_core``) 19        0.340    3.1%
frame timing (sym_clk)        158       0.252    2.3%
readout flops                 468       0.224    2.0%
sym_clk trees                 24        0.245    2.2%
axi_clk flops                 544       0.150    1.4%
Synthesis clock gates         179       0.148    1.4%
============================= ========= ======== ===========

The framer's mini-slot tables (``granted`` and ``profile``, two channels by
two buffers by 64 slots) load one slot at a time. Each slot's enable
differs, and a profile entry has three bits, fewer than the four that
synthesis gating needs (``synth_clock_gate_min``), so all 1,024 flops were
built as flops with a feedback multiplexer and clocked every core cycle.
They also made up about a quarter of the sinks of the free-branch tree.

The fix is one clock gate (``u_framer.u_table_gate``) in front of the
tables, open on a grant or a table clear, with the scan enable as its test
enable. Function is unchanged: the bench passed 10 of 10, coverage is 98.3%
of lines and 97.2% of branches, mutants 29 of 30 and 19 of 20 with the same
two survivors, four-state 40 of 40, and stop/restart 0 mismatches in 94,637
chips. An assertion in the framer checks that the table clock pulses on no
other cycle, and it failed in every bench run with the enable tied high.
The design grew from 47,091 to 47,172 cells.

The read-capture flops were left as they are. They load on every cycle by
design, so that read data has no logic before the capture flop, and an
enable for power alone could not be told apart from its absence by any test.
The figures after the change come from the final database of the first
whole run (run r08).
