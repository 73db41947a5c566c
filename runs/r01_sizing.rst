.. ==========================================================================
.. r01_sizing.rst
.. First synthesis and the CODES_PER_CYCLE setting
.. ==========================================================================

==========================================
Run r01: First Synthesis and Sizing
==========================================

The full RTL was synthesized with ``make synth CODES_PER_CYCLE=NN`` (Yosys,
flat, Booth multipliers, clock gates on enable flops, ABC at ss_100C_1v60)
for five values of the sizing parameter. The cell counts from
``reports/synth_stat.txt`` are given below.

=============== ========== ===================== ===============================
CODES_PER_CYCLE Cells      Cycles per chip       Bench (``signoff --only bench``)
=============== ========== ===================== ===============================
24              48,412     6 (32-chip batches)   not run
26              46,695     5                     8 of 9 runs pass
28              46,976     5                     not run
30              47,251     5                     not run
32              47,091     4                     9 of 9 runs pass
=============== ========== ===================== ===============================

Every value lies above the planned 38,000 cells, so the count nearest to it
is the smallest one, at 26. At 26 the ``reset_axi`` run fails:

::

    MISMATCH 317850.9 ns: frame 6 channel 1 chip 16: missing, expected -2/-2
    MISMATCH 318046.2 ns: frame 6 channel 0 chip 17: missing, expected 20/42

Both channels run dry after their first batch of the frame. With five cycles
per chip a batch of the other channel takes 101 cycles, which the eight-entry
chip FIFO and a one-batch chip buffer cover with little or no margin once a
tap load is added at the frame boundary. The average rate of the
specification's throughput table (11.9 Mchip/s) is met, but the buffering
behind it is not. At 32 codes per cycle a batch takes 85 cycles and every
run passes.

``CODES_PER_CYCLE`` is therefore set to 32, the planned value, which is
396 cells (0.8%) above the count at 26. The cell count stays 24% above the
planned 38,000. The equalizers (about 7,400 cells each, 4,400 of them in the
eight Booth multipliers), the 2,048-bit symbol register and the mini-slot
tables are fixed by the specification and do not scale with the parameter.

Not checked: the buffering margin at 32 under every tap-load and frame-length
combination. It is listed as an open weakness.
