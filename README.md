# Passaic-SCTX

Passaic-SCTX is the S-CDMA upstream burst transmitter of a DOCSIS cable modem
chip. One instance serves two upstream channels. Granted bursts arrive from
the MAC as frame segments, are Reed-Solomon coded, scrambled, trellis coded
and mapped, written into per-channel frame buffers, spread with 128-chip
codes (with code hopping), pre-equalized by a 24-tap complex FIR per channel
and sent as 12-bit I and Q chips at 5.12 Mchip/s per channel. The block is
flat, in sky130hd, at a 75 MHz core clock, with nine SRAM macros.

![Routed layout](doc/figures/final.png)

The picture shows the routed metal (met1 to met5) of the final database of
run r37 (`runs/r35_slew_splits.rst`, ECO of `950cef8` on r33's routed database), drawn by
`flow/scripts/layout_picture.py` in `make final`: the channel 0 frame
buffers in the west column, channel 1 in the east column, the tap SRAM at
north centre, and the logic in the centre between them.

## Targets and results

The mended RTL is signed off: run r37 reads `SIGNOFF PASS`. The table
gives each target of the specification against run r37
(`runs/r35_slew_splits.rst`). Run r33 is `make signoff` from a clean clone
of `9fb4aa1` (the RTL with the three mends of the status below) with an
empty build folder, at the pinned count of 8 threads. Run r37 takes r33's
build up to the routed database and runs `make signoff` from the ECO on
with the flow of `950cef8`. The stages before the ECO have the same inputs
in both commits. Run r36, `make signoff` in a clean clone with an empty
build folder (its checkout moved from `85a941a` to `950cef8` during its
route stage, before the ECO), also reads `SIGNOFF PASS`, with a hand-off
netlist, LEF, Liberty and picture equal to r37's byte for byte. One own
target, clock insertion, is missed. Figures that rest on
the typical-only SRAM models are estimates.

| Target | Limit | Measured (run r37) |
|---|---|---|
| Bench, every run on the RTL | pass | pass (17 of 17 sign-off items, extra runs `stop_alias` and `stop_commit` included) |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.24 |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 |
| RTL line / branch coverage | at least 90% / 90% | pass (3 of 3 items) |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 29 of 30 / 19 of 20 |
| Gate-level bench, synthesized and final netlist | pass | pass (24 of 24); RTL-to-netlist proof 7 of 7 (301 of 34,421 compare points rest on 20,000 random cycles, as sign-off notes) |
| Equivalence, structure, crossings | pass | pass (equivalence with scan_en and scan_mode at 0) |
| Reset-domain crossings of the RTL (own check) | every crossing isolated or allowed with its reason | pass, 279 grouped crossings allowed |
| Cells (synthesized, CODES_PER_CYCLE = 32) | about 38,000 planned, 76,000 locked as the ceiling | 47,195 |
| Starting utilization at 1.4:1 | 46% | 45.99% at the floorplan (3104.54 x 2224.96 um die) |
| Setup, every mode and corner, extracted, 5% OCV | met | met in both modes at every corner (+0.052 ns at ss) |
| Hold, every mode and corner | met | met (48 of 48 slack items; +0.070 ns func at ff, +0.037 ns shift) |
| Recovery and removal on every reset pin | met | met in both modes at every corner |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | **missed**: core_clk 4.089 / 0.596, axi_clk 3.969 / 0.317, sym_clk 2.240 / 0.473 ns at ss (hand-off SPEF); insertion fails for core_clk and axi_clk |
| Port skew, clock edges | sign-off's limits | met (16 of 16) |
| Slew and capacitance | sign-off's limits | met (19 of 19 electrical items) |
| Idle power over full load (standard cells, estimate) | at most 15% | 13.71% (5.309 of 38.725 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,935 chips, runs under 46,116 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, pass (a netlist with one chain cut fails) |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | pass |
| DRC, LVS, antennas | clean | clean (DRC 3 of 3, LVS 11 of 11, antennas 1 of 1) |

Release 1.1 (tag `v1.1`) is the build of run r31, before the three mends.
No release has been made of the mended RTL.

## Status

RTL freeze is declared at commit `23a4a41`. The frozen netlist (47,172
cells after synthesis, 0.595 mm2 with scan flops, 2.467 mm2 of macros)
gives, at 46% starting utilization and 1.4:1, a core of 3084.30 um by
2203.20 um and a die of 3104.54 um by 2224.96 um, 6,907,477 um2, now locked
as the goal on `die_area_um2` (at most 6,910,000 um2). Seven RTL changes
followed the freeze, each with its reason in its commit and in a run
record: the link synchronizers take the other domain's synchronized reset
(sign-off timing of r09), the read-capture flops sit behind clock gates
(idle power of r05 and r09), both in `runs/r12_rtl_after_freeze.rst`, a
tap window access that waits behind the tap loader no longer reaches the
SRAM during a core reset (bench run `tap_reset`,
`runs/r16_release_run.rst`), the code generator registers the frame
index before its modulo-127 folds (setup of r18 to r20,
`runs/r21_hop_register_run.rst`), and three mends laid out together in run
r33 (`runs/r33_reset_mends.rst`): each commit reads the frame number
again, so a core_clk stop of a multiple of 16 frames no longer sends an old
frame (bench run `stop_alias`), reset assertions no longer reach running
logic of another reset domain unisolated (`scripts/reset_crossings.py`,
specification section 6.1), and the AXI reset clears the axi_clk gate
enable on a core_clk edge (an RTL assertion, failing in `reset_axi`
before the mend). No ECO patch or metal change was needed for them: r33 is
a new run from the checkout.

The changes since the last whole run from one clean checkout before r18
(r09, `f75d261`, `SIGNOFF FAIL`), and the figures that judged each of them,
are given below. The runs between them are in `runs/README.rst`.

| Change | Figure before | Figure after | Run |
|---|---|---|---|
| Bench runs `meet` and `reset_release` (requests that meet, first access after each reset) | 10 of 10 | 12 of 12 pass, coverage 98.32% / 97.24%, mutants 29/30 and 19/20 | r12 |
| Bench runs `strobe_sym`, `strobe_core`, `tap_left`, `tap_reset` (strobe swept over the edges after each reset, a write to a set whose copy runs, tap accesses cut by a core reset) | no run | 16 of 16 pass after the tap window fix, coverage 98.32% / 97.24%, mutants 29/30 and 19/20, stop/restart 54 of 54, four-state 40 of 40 | development runs at `16d7505` |
| Link resets from the synchronized resets, sym reset synchronizer at its pin | `sym_rst_n` setup -0.57 ns at ss (sign-off) | recovery and removal met in both modes at every corner (sign-off) | r13, r18 |
| Clock structure of r10 (gate cluster, trunk buffers, balancing at tree inputs), tree stage | core_clk 3.862 ns, idle 17.27% | 3.726 ns, idle 15.47% (r09 netlist); 3.625 ns and idle 11.14% with the read-capture gates | r10 |
| Six free sites beside each cluster cell | global route 40 min, detailed route 93 min, setup -1.39 ns at ss on the routed database (r13) | 9 and 39 min, setup -0.57 ns (r14); 12 and 35 min (r18) | r14, r18 |
| ECO stage on the routed database (shift hold and removal, slew, antennas) | shift removal -0.83 ns, 336 slew pins, 2 antenna nets (sign-off) | +0.15 ns, 29 slew pins, 0 antenna nets (sign-off on the r09 database) | r11 |
| ECO timing in one-corner sessions, parasitics per corner from the kit's extraction rules | ECO's view of r16's ECO database: setup -0.613 ns, 9 slew pins; sign-off -0.871 ns, 125 | -0.869 ns, 125 slew pins, shift hold -0.274 ns on the same database, as sign-off reads | r18 |
| Frame buffer capture flops locked under their dout0 pins in the tree stage | capture flop to pin mean 15.8 um, worst 166.9 um; 15 dout0 pins over 27.56 fF (r16) | worst 0.7 um; capacitance met at every corner (sign-off) | r18 |
| Idle power and clock report on the final database, extracted parasitics | idle 19.94%, core_clk 4.280 / 0.468 ns at ss (r09 final) | idle 12.67% (meets 15%); core_clk 4.248 / 0.674 ns, axi_clk 4.287 / 0.450 ns at ss (insertion and core skew miss) | r18 |
| Frame index registered in the code generator before its folds | routed core_clk -0.35 ns at ss, worst at `u_code_gen.hop_index[6]` (r20) | -0.14 ns, worst at a clock gate test enable; the ECO's setup repair at ss starts from 6 failing endpoints (r19: 465) | r21 |
| Hand-off views | no antenna data, untimed AXI arcs in the models, SDCs that need run-time library names | LEF with antenna areas, Liberty per corner with AXI arcs, stand-alone SDCs with a check | views of r09 |
| Placement reserve for the clock root cluster at the core centre | route stage 14 iterations; ECO reroute 4,352 violations after 8 iterations, not finished (r22) | 12 iterations in 59 min; ECO reroute clean after 9 iterations in 14 min; sign-off setup and hold met | r23 |
| ECO clock edge session takes slow sinks at their pins | leaf drivers at the die edge, 14 slew pins, core_clk skew 1.704 ns, shift port skew 1.31 ns (r23) | 2 slew pins, core_clk skew 0.558 ns, port skew and clock edges met | r24 |
| ECO slew round after the diodes (split, reroute, both modes timed again) | 2 slew pins at ss on one `wmask0` net with 22 diodes (r24) | no slew pin; electrical passes in sign-off, setup and hold unchanged | r26, r25 |
| ECO reroute retried on DRT-1231 with the nets of the pins that the log names | reroute of every net after the first stop (r25's first ECO attempt, stopped) | four attempts with kept wires, converged in 13 iterations | r25 |
| Hold repaired at global routing with the fast corner alone, none after the tree; ECO setup repair 0.40 ns past zero | core_clk to axi_clk hold read 0.93 ns short at ff with both corners loaded; sign-off setup -0.120 ns at the axi_clk gate enables (r25) | +0.13 ns with ff alone; the gate enables +0.298 ns in sign-off | r28 |
| ECO: removal cells ahead of the missing pins before the shift hold repair, the shift session's cells held in the functional sessions, output ports as loads in the slew round | shift cells at `sym_rst_n` broke its functional bound, -0.623 ns at ss, and `s_axi_rdata[29]` 1.032 ns (r28 sign-off) | setup +0.290 ns, no slew pin, every sign-off check passes | r29, r30 |
| `make signoff` from a clean clone of `8d592cf` | r30 continued r28's routed database | `SIGNOFF PASS`, figures equal to r30's | r31 |
| Yosys gate copies in place of tree forks (not taken into the flow) | core_clk / axi_clk insertion 3.944 / 3.770 ns, idle 13.09% (r31) | 3.899 / 3.665 ns, idle 13.36%; sign-off failed on one antenna net left by the ECO's slew round | r32 |
| ECO splits: nets taken as database objects, a copy of the buffer on a trunk near the slew limit, and on the slow loads of a clock net within 5% of it after routing | 6 slew pins at ss, tap SRAM `din0[0]` 1.022 ns and a clock trunk at 1.003 ns (r34); 1 pin on a rerouted clock net at 1.003 ns (r35) | no slew pin, core_clk skew 0.596 ns, `SIGNOFF PASS` | r35, r37 |

Runs r21 and r22 could not finish the ECO's reroute, because both
detailed routes spent their iterations in a crowded window at the core
centre, where the tree stage packs the clock root cluster into placed logic
(`runs/r22_cluster_reserve.rst`). With room kept there during global
placement, run r23 (`runs/r23_reserve_run.rst`) routed and took the ECO to
sign-off. Runs r24 to r26 mended the ECO's clock edge session, its slew
round and its routing retry. Run r25 built those scripts from a clean
clone and missed setup by 0.120 ns at three axi_clk clock gate enables.

Run r28 (`runs/r28_fast_corner_hold.rst`) found the cause in the flow's
hold repair. With both corners loaded in one session, OpenSTA takes
axi_clk's latency up to its gate from the other corner, so paths from
core_clk to axi_clk read about 0.9 ns short of hold at ff and took delay
cells that they did not need. Hold is now repaired at global routing in a
session with the fast corner alone. The gate enables then met by 0.30 ns,
but the ECO's shift sessions and its functional setup repair undid each
other on the reset synchronizer of `sym_rst_n` (r28 and r29). Run r30 pads
removal ahead of the missing pins and keeps the shift session's cells out
of the functional repair. Its sign-off passed every check but slack,
which failed only on the stale pending row and passed alone once the row
was removed.

Run r31 (`runs/r31_clean_signoff.rst`) then built `8d592cf` from a clean
clone through every stage, the ECO included, and read `SIGNOFF PASS`.
Run r32 (`runs/r32_gate_copies.rst`) tried a fifth clock structure, in
which each Yosys gate whose tree still forks is copied in the root cluster
and each copy drives its own share of the leaves. It took 0.045 ns off
core_clk insertion and 0.105 ns off axi_clk on the final database, both
still over 3.5 ns, and its sign-off failed on one antenna net that the
ECO's slew round left. It is not in the flow. The record gives the stage
chain that limits insertion and the change that would be needed.

Runs r35 to r37 (`runs/r35_slew_splits.rst`) mended the ECO's slew
splits. Its split had looked the tap SRAM nets up by names without the
escapes of their brackets, so it never found them, and it left clock nets
alone, so the longest clock trunk and a clock net that the ECO's reroute
slowed stayed at 1.003 ns. The ECO now splits a trunk near the limit
before its timing repair, and in its slew round puts the slow loads of a
clock net within 5% of the limit behind a copy of the net's buffer.

Closed: specification, reference model, RTL, testbench, constraints for
both modes, and a scripted flow from RTL to GDS and hand-off views (`make
signoff`), with scan chains, balanced clock trees, routing on met1 to met4,
antenna repair, an ECO stage, filler and GDS. The mended RTL passes every
sign-off check in runs r36 and r37, DRC, LVS and the RTL-to-netlist proof
included.
The own four-state, stop/restart, idle power, scan shift, floorplan and
reset crossing checks pass.

Open:

- Clock insertion, core_clk 4.089 ns and axi_clk 3.969 ns against 3.5 ns at
  ss in r37 (3.944 and 3.770 ns in r31). Five clock structures have been
  tried (runs r03, r06, r10, r14 and r32). The figure, the attempts and
  what limits it stand in `signoff/pending` and `runs/r32_gate_copies.rst`.
  core_clk skew meets its limit with 4 ps to spare (0.596 ns).
- The ECO's antenna rounds end after three attempts even where a net
  still breaks a rule, and the stage goes on. Run r32 reached sign-off
  with one such net, which sign-off failed. Runs r31, r33 and r35 to r37
  had none.
- Review finding G1 (a sym reset that comes and goes while core_clk is
  stopped) is covered by no bench run, and G2 (chip FIFO entries read
  while the core reset clears them) only by the structural reset crossing
  check (`doc/design_review.rst`, section 5).
- No release has been tagged for the mended RTL.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), integration notes (`integration.rst`), review table (`design_review.rst`), figures |
| `rtl/` | SystemVerilog, one module per file; top `passaic_sctx` |
| `tb/` | self-checking top-level testbench, the scan shift bench and the README |
| `model/` | Python reference model and the case generator |
| `tests/` | generated cases (`cases/`, `stop_restart/`), the four-state bench and the scan shift notes |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | own checks: floorplan and scan targets, scan shift, stop/restart, four-state reset, reset-domain crossings, clock insertion and skew, idle power; CI and sign-off drivers |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table, a record of each run that decided something, and the sign-off figures (`signoff.csv`) |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with NumPy, and the sky130A PDK with the sky130 SRAM macros
in `$PDK_ROOT`. The routing and view stages read the sky130hd extraction
rules of the installed OpenROAD flow scripts (`$FLOW_HOME`) at run time,
and the ECO the kit's own OpenRCX rules for each corner
(`$PDK_ROOT/sky130A/libs.tech/openlane`).

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, model self-test, stop/restart, four-state and reset crossing scripts with their bad inputs, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; took about five and a half hours at 8 threads in run r18; in run r31, from a clean clone, the stages to views took 97 min (route 31 min, ECO 32 min) and the sign-off run 37 min |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make reset-crossings`, `make reset-crossings-bad` | the reset-domain crossing check of the RTL against `tests/reset_crossings/allowed.txt`, and the same check seen to fail on a copy whose core link takes the sym reset at once |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
