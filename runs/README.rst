.. ==========================================================================
.. README.rst
.. Run table of the implementation flow
.. ==========================================================================

=================
Passaic-SCTX Runs
=================

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 with the flow's constraints. Area is the synthesized standard
cell area, or the placed design area where placement was reached.

===== ============================= =========== ======== ======== ====== ========= ===== =================
Run   What                          Stage       WNS (ns) TNS (ns) Hold   Overflow  DRC   Area (um2)
===== ============================= =========== ======== ======== ====== ========= ===== =================
r01   sizing, CODES_PER_CYCLE 24-32 synthesis   --       --       --     --        --    525,000 (at 32)
r02   first placement               placement   -0.14    -6.15    not    --        --    3,171,210
                                                                  run
r02   placement, scan_en buffered   placement   0.00     0.00     not    --        --    3,164,564
                                                                  run
r03   scan chains, clock trees,     global      -2.92    not      -2.09  0         --    3,220,751
      global route                  route                read     (ff)
r04   idle power on cts.odb: 26.8%  power       --       --       --     --        --    --
===== ============================= =========== ======== ======== ====== ========= ===== =================
