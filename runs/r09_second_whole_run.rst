.. ==========================================================================
.. r09_second_whole_run.rst
.. Second make signoff from a clean checkout
.. ==========================================================================

================================
Run r09: Second Whole Sign-off
================================

``make signoff`` ran on a clean clone of commit ``f75d261`` with an empty
build folder at 8 threads, with the fixes of run r08: distinct names for
clock buffers and their nets, small synthesis gates limited to 8 registers
within 60 um, ``scan_mode`` repaired after the tree, and check targets that
name no prerequisite. The flow to GDS and views took 76 minutes. Detailed
routing reached zero violations, and three diode rounds took antenna
violations from 50 nets to 2.

The sign-off results are given below, against run r08.

============== ======================== =================================
Check          r08                      r09
============== ======================== =================================
equiv,         error (netlist names)    pass
structure,
crossings
gatesim        error on the final       pass, synthesized and final
               netlist                  netlist
rtl            error                    pass (44 minutes)
power, ir      error                    pass; drop 0.05% with the supplies at every met5 pin, power 86.2 mW with the SRAMs as specified
parasitics     63 nets without          pass
lvs            pass                     pass (20 minutes)
drc            26 ``npc.2``             21 ``npc.2``, every one at and2_0
antenna        pass                     2 nets: ``fb_rdata[176]`` on met1
                                        (ratio 498, at most 400) and one
                                        clock net on met2 (415)
clocks         1,391 pins over 150 ps   58 pins over 150 ps at tt, worst
               at tt (0.58 ns)          0.26 ns
electrical     282 slew violators at    336 at ss, worst 1.27 ns at
               ss, worst 1.44 ns        diode pins and AXI data inputs
               (``scan_mode``)          (``scan_mode`` repaired)
slack, func    setup -0.53 ns (5),      setup -0.57 ns (3) and recovery
               recovery -0.25 ns (2)    -0.39 ns (4), all on ``sym_rst_n``
                                        into the link synchronizer and its
                                        bypass mux; hold met
slack, shift   removal -0.86 ns (23),   removal -0.83 ns (23), hold
               hold -0.59 ns (31)       -0.09 to -0.19 ns (10 to 37)
mutants,       pass                     pass
coverage,
bench
============== ======================== =================================

The own checks ran beside the sign-off run, as given below.

============== ==========================================================
Check          Result
============== ==========================================================
scan shift     pass: all eight chains (1,557, 6 x 1,558 and 192 flops),
               11,097 scan flops on exactly one chain, on the final
               netlist itself; the cut netlist failed on chain 3
four-state     pass, 40 of 40
stop/restart   pass: 42 and 42 stops, 0 mismatches, longest run 45,882
               core_clk periods
floorplan      pass: 46.00% at the floorplan, every pin, macro, fence and
               chain target
idle power     fail: 8.396 mW idle against 42.106 mW at full load, 19.94%
               (limit 15%), extracted parasitics at tt
clock report   fail: with the hand-off SPEF, core_clk 4.280 ns insertion
               and 0.468 ns skew at ss, axi_clk 4.103 / 0.268, sym_clk
               2.331 / 0.266; every domain passes at ff (core_clk 1.704 /
               0.248)
============== ==========================================================

The setup and recovery misses in the functional mode are on the path from
the ``sym_rst_n`` port through the sym link synchronizer, whose bound is one
core_clk period. The removal and hold misses in the shift mode come from the
reset ports and the synchronizer inputs, which the shift mode times on one
scan clock against trees that the flow balanced for the functional mode
only, so the flow's hold repair never saw them. Idle power is now mostly
clock power of the free branch (5.79 of 8.40 mW), which carries the
balancing delay cells and the always-running tree.
