.. ==========================================================================
.. README.rst
.. Run table of the implementation flow
.. ==========================================================================

=================
Passaic-SCTX Runs
=================

Each run that decided something has a record beside this table. Slack is at
ss_100C_1v60 with the flow's constraints, except in sign-off runs (r08 on),
where it is the sign-off's worst functional-mode figure over every corner
with extracted parasitics and hold is the worst functional hold. DRC counts
router violations, or the kit deck's markers where a GDS was checked. Area
is the synthesized standard cell area, or the design area where placement
was reached.

===== ============================= =========== ======== ======== ====== ========= ======== =================
Run   What                          Stage       WNS (ns) TNS (ns) Hold   Overflow  DRC      Area (um2)
===== ============================= =========== ======== ======== ====== ========= ======== =================
r01   sizing, CODES_PER_CYCLE 24-32 synthesis   --       --       --     --        --       525,000 (at 32)
r02   first placement               placement   -0.14    -6.15    not    --        --       3,171,210
                                                                  run
r02   placement, scan_en buffered   placement   0.00     0.00     not    --        --       3,164,564
                                                                  run
r03   scan chains, clock trees,     global      -2.92    not      -2.09  0         --       3,220,751
      global route                  route                read     (ff)
r04   idle power on cts.odb: 26.8%  power       --       --       --     --        --       --
r05   idle power by instance, table power       --       --       --     --        --       --
      clock gate
r06   clock roots at the centre,    clock tree  -0.00    not      +0.04  --        --       --
      balancing (r03 netlist)                            read     (ff)
r07   detailed route, GDS and decks detailed    -1.41    not      -2.03  0         84       3,220,751
      on the r03 database           route                read     (ff)
r08   first make signoff, clean     sign-off    -0.53    -1.70    +0.04  0         26       3,221,941
      checkout of 3b0bc23                                         (ff)
r09   second make signoff, clean    sign-off    -0.57    -1.35    +0.04  0         21       3,227,435
      checkout of f75d261                                         (ff)
r10   clock trees: gate cluster,    clock tree  -0.00    not      +0.05  --        --       --
      trunk buffers (r09 netlist)                          read     (ff)
r11   ECO stage on the r09 routed   sign-off    -0.26    not      +0.08  --        not      3,229,037
      database                      timing               read     (ff)             run
r12   RTL after freeze: link        floorplan   --       --       --     --        --       47,382 cells
      resets, capture gates
r13   release make signoff, clean   eco (not    -1.39    not      -0.37  0         0        3,237,229
      checkout of 481a24e           finished)   (route)  read     (ss)             (route)
r14   make signoff, clean checkout  eco (not    -0.57    not      -0.06  0         0        3,237,014
      of c206ba8, padded cluster    finished)   (route)  read     (ff)             (route)
r15   r09 trees on the r14 netlist, global      --       --       --     --        --       --
      stopped beside r14 (no        route (not
      record)                       reached)
r16   release make signoff, clean   sign-off    -0.87    -39.05   met    0         --       3,240,646
      checkout of fa5759e, ECO      (continued)
      continued at 6af34b1
r17   make signoff, clean checkout  route (not  --       --       --     0         --       3,236,342
      of fa74065, stopped for r18   finished)                              (grt)
r18   release make signoff, clean   sign-off    -0.96    -40.35   met    0         0        3,240,844
      checkout of 836e790
r19   reworked ECO, r18 continued   eco         -0.86    not      +0.09  --        0        3,241,612
      at ee570c7                    (sign-off   (ECO's   read     (ff)
                                    not         check)
                                    finished)
r20   rebuild of 1840a71 to route,  global      -0.16    not      -0.31  0         0        3,238,280
      trial 2: setup margin after   route                read                      (route   (trial 2)
      the tree (figures of trial 2)                                                of r20)
r21   clean build of 99ca6d4, hop   route; ECO  -0.14    not      0.00   0         0        3,237,692
      index register, make signoff  reroute     (routed) read     (ff)             (route)  (routed)
                                    stopped
r22   r21 continued, ECO keeping    ECO reroute -0.61    not      not    0         4,352    3,237,289
      wires (stopped); rebuild to   (stopped);  (grt,    read     read   (grt)     (ECO,    (grt)
      global route with the root    grt         axi_clk)                           8th
      cluster reserve                                                              iter.)
r23   make signoff at 3c647fb from  sign-off    +0.16    0.00     +0.10  0         0        3,242,243
      r22's stages to global route                                (ff)
      (root reserve)
r24   r23's routed database, ECO    sign-off    +0.16    0.00     +0.10  0         0        3,242,130
      at 47aa7a4 (clock sinks at                                  (ff)
      their pins)
r25   make signoff, clean clone of  sign-off    -0.12    -0.21    +0.10  0         0        3,242,077
      c297954, ECO at f8eef0d                                     (ff)
r26   r24's ECO database, slew      sign-off    +0.16    0.00     +0.10  0         0        3,242,145
      round at e090688                                            (ff)
r27   setup round after the         ECO check   -0.06    not      +0.10  --        0        --
      reroute on r25's ECO database             (ECO's   read     (ff)             (ECO
      (not in the flow)                         check)                             route)
r28   make signoff, clean clone,    sign-off    -0.62    -0.62    +0.05  0         0        3,238,784
      hold at ff alone, ECO at                                    (ff)
      ae4a822
r29   r28's routed database, ECO at ECO check   -1.11    not      +0.06  --        0        3,238,886
      42e0f9f (removal cells ahead              (ECO's   read     (ff)             (ECO
      of the pins)                              check)                             route)
r30   r28's routed database, ECO at sign-off    +0.29    0.00     +0.06  0         0        3,238,892
      e81b54c (shift cells held)                                  (ff)
r31   make signoff, clean clone of  sign-off    +0.29    0.00     +0.06  0         0        3,238,892
      8d592cf (SIGNOFF PASS)                                      (ff)
r32   Yosys gate copies in place of sign-off    +0.21    0.00     +0.04  0         0        3,236,979
      tree forks, r31's stages to                                 (ff)
      scan (not in the flow)
r33   make signoff, clean clone of  sign-off    met      0.00     -0.04  0         0        3,234,748
      9fb4aa1 (three mends; ECO                                   (ss)
      clock session fault)
r34   r33's routed database, ECO at sign-off    met      0.00     met    0         0        3,240,386
      c0b4c4d (6 slew pins; DRC,
      LVS not read)
r35   r33's routed database, ECO at sign-off    met      0.00     met    0         0        3,240,443
      85a941a (1 slew pin on a
      clock net; DRC not read)
r36   make signoff, clean clone;    sign-off    +0.05    0.00     +0.07  0         0        3,240,471
      checkout moved from 85a941a                                 (ff)
      to 950cef8 before the ECO
      (SIGNOFF PASS)
r37   r33's routed database, ECO at sign-off    +0.05    0.00     +0.07  0         0        3,240,471
      950cef8 (SIGNOFF PASS)                                      (ff)
r38   make signoff, clean clone of  sign-off    -0.84    not      met    0         0        3,239,785
      3a6bd7c (sym link waits on                (recov-  read
      the catch flop); sign-off                 ery)
      stopped before it finished
r39   clean clone of 8d592cf (r31)  clock tree  not      not      not    --        --       3,214,452
      to the tree stage, insertion              read     read     read
      compared with r37
r40   tree trials on r37's scan     clock tree  not      not      not    --        --       3,215,803
      database: root gate copies,               read     read     read                      (r40b)
      no free root buffer, root
      row locked (not in the flow)
r41   root row locked, taps         clock tree  not      not      not    --        --       3,214,871
      stepped over, on r38's scan               read     read     read
      database (not in the flow)
r42   make signoff, clean clone of  clock tree  not      not      not    --        --       --
      7baba38; stopped in the tree              read     read     read
      stage for the ECO fault found
      in a trial (EST-0104)
r43   make signoff, clean clone of  sign-off    -0.91    -413.2   +0.10  0         0        3,256,046
      c333fe7 (sym link waits on                         (1,043   (ff)
      the core link reset)                               end-
                                                         points)
r44   make signoff, clean clone of  sign-off    +0.37    0.00     +0.05  0         0        3,240,296
      97990f6 (core link held until                               (ff)
      the sym side has seen it;
      gate clock latency at
      placement)
r45   spacing rule on the clock     global      not      not      not    not       --       --
      nets above the leaves, on     route       read     read     read   reached
      r44's tree database; stopped
      in global routing (not in
      the flow)
r46   tree trials on r44's scan     clock tree  not      not      not    --        --       3,216,394
      database: gate groups of 8,               read     read     read                      (r46a)
      shared trunks (not in the
      flow)
r47   make signoff, clean clone of  sign-off    +0.31    0.00     +0.06  0         0        3,240,217
      90b0f8d on r44's build                                      (ff)
      folder (inverting core root
      mux in the ECO)
r48   make signoff, clean clone of  sign-off    +0.37    0.00     +0.04  0         0        3,241,014
      facb997 from an empty build                                 (ff)
      folder (axi_clk balancing
      trimmed in the ECO)
r49   r48's routed database, ECO    views       +0.37    0.00     +0.05  0         0        3,241,096
      of 4c50337 (r47's ECO, no                 (ECO)             (ff,
      trim); clock report only,                                   ECO)
      not signed off
r50   make signoff, clean clone of  sign-off    +0.35    0.00     +0.06  0         0        3,232,909
      9e7d94d on a copied tree                                    (ff)
      database (diodes counted as
      diffusion only, antenna
      buffers, shared tie-offs);
      antennas fail on two SRAM
      tie-off nets
r52   r50's routed database, ECO    views       +0.35    0.00     +0.05  0         0        3,232,660
      of 93da914 at 4 threads (new              (ECO)             (ff,
      leaf drivers beside the leaf                                ECO)
      driver); clock report only,
      not signed off
r53   make signoff, clean clone of  sign-off    +0.38    0.00     +0.07  0         0        3,232,454
      7c00e83 on copied stages to                                 (ff)
      routing (tie-offs per macro
      face); clock pin slew fails
      on two pins
r54   make signoff, clean clone of  sign-off    +0.37    0.00     +0.07  0         0        3,232,464
      c48fb89 on copied stages to                                 (ff)
      routing (far sink groups'
      drivers at their centre)
r55   make final views, clean clone views       +0.35    0.00     +0.05  0         0        3,231,831
      of aa37d5b (hop seed read at              (ECO)             (ff,
      frame start); clock report                                  ECO)
      only, not signed off
r56   make signoff, clean clone of  sign-off    +0.12    0.00     +0.05  0         0        --
      f735dff on r55's stages to                                  (ff)
      routing (axi chains stepped
      down, loaded forks split)
===== ============================= =========== ======== ======== ====== ========= ======== =================

``signoff.csv`` holds the main figures of the latest whole sign-off run,
r56, written by ``signoff run signoff/passaic_sctx.toml --record``. A
later whole run is compared with it within 2%.
