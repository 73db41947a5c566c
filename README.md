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
run r18, `make signoff` from a clean clone of `836e790`
(`runs/r18_release_run.rst`), drawn by `flow/scripts/layout_picture.py` in
`make final`: the channel 0 frame buffers in the west column, channel 1 in
the east column, the tap SRAM at north centre, and the logic in the centre
between them.

## Targets and results

The design is **not signed off**. Release 1.0 (tag `v1.0`) is the design
as it stands, with the misses below open. Its figures are those of run r18,
`make signoff` from a clean clone of `836e790` with an empty build folder
at the pinned count of 8 threads, whose sign-off verdict is `SIGNOFF OPEN`: 25 checks pass, and slack,
clocks and electrical fail on items that stand in `signoff/pending`.
The tagged commit adds only documents, records and the pending list to
`836e790`. The table gives each target of the specification against the
figure of that run. Figures that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured (run r18, `836e790`) |
|---|---|---|
| Bench, every run on the RTL | pass | 16 of 16 runs pass |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.240026 |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 |
| RTL line / branch coverage | at least 90% / 90% | 98.3% / 97.2% |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 29 of 30 / 19 of 20 |
| Gate-level bench, synthesized and final netlist | pass | pass |
| Equivalence, structure, crossings | pass | pass |
| Cells (synthesized, CODES_PER_CYCLE = 32) | about 38,000 planned, 76,000 locked as the ceiling | 47,305 |
| Starting utilization at 1.4:1 | 46% | 45.99% at the floorplan (3104.54 x 2224.96 um die) |
| Setup, every mode and corner, extracted, 5% OCV | met | func: -0.965 ns at ss on 333 of 22,800 endpoints (axi_clk configuration into `u_code_gen`), met at tt and ff; shift: met (estimate on SRAM paths) |
| Hold, every mode and corner | met | func: met; shift: -0.022 ns at ff on one input (`s_axi_wdata[2]`) |
| Recovery and removal on every reset pin | met | met in both modes at every corner |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | core_clk 4.248 / 0.674, axi_clk 4.287 / 0.450, sym_clk 2.049 / 0.210 ns at ss (hand-off SPEF); all within limits at ff: insertion and core_clk skew fail |
| Clock edges, slew and capacitance | sign-off's limits | 25 of 11,106 clock pins over 150 ps at tt (worst 333 ps); 217 slew pins at ss (worst 1.256 ns at a tap SRAM input, most at clock gate test enables); capacitance met |
| Idle power over full load (standard cells, estimate) | at most 15% | 12.67% (4.905 of 38.712 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,637 chips, runs under 45,882 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, 11,106 flops, pass (a netlist with one chain cut fails) |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | 0.05% on each rail, supplies taken at every met5 pin |
| DRC, LVS, antennas | clean | clean (DRC 3 of 3, LVS 11 of 11, antennas) |
| RTL against the final netlist | pass | pass (301 of 34,244 compare points, in the equalizers, rest on 20,000 random cycles rather than a proof) |
| Die area (locked goal) | at most 6,910,000 um2 | 6,907,477 um2 |

## Status

RTL freeze is declared at commit `23a4a41`. The frozen netlist (47,172
cells after synthesis, 0.595 mm2 with scan flops, 2.467 mm2 of macros)
gives, at 46% starting utilization and 1.4:1, a core of 3084.30 um by
2203.20 um and a die of 3104.54 um by 2224.96 um, 6,907,477 um2, now locked
as the goal on `die_area_um2` (at most 6,910,000 um2). Four RTL changes
followed the freeze, each with its reason in its commit and in a run
record: the link synchronizers take the other domain's synchronized reset
(sign-off timing of r09), the read-capture flops sit behind clock gates
(idle power of r05 and r09), both in `runs/r12_rtl_after_freeze.rst`, a
tap window access that waits behind the tap loader no longer reaches the
SRAM during a core reset (bench run `tap_reset`,
`runs/r16_release_run.rst`), and the code generator registers the frame
index before its modulo-127 folds (setup of r18 to r20,
`runs/r21_hop_register_run.rst`). The netlist now has 47,439 cells.

The changes since the last whole run from one clean checkout before r18
(r09, `f75d261`, `SIGNOFF FAIL`), and the figures that judged each of them,
are given below.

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

Runs r13, r14 and r16 were stopped in or continued after their ECO stage
(`runs/r14_padded_cluster_run.rst`, `runs/r16_release_run.rst`), and run
r17, a clean run of r16's scripts, was stopped for r18
(`runs/r17_stopped_run.rst`).

The setup miss of r18 has two causes, found on r18's own databases
(`runs/r19_release_run.rst`). The ECO's repair read +0.011 ns because it
estimates every net that it touches, and its edits give -0.421 ns with the
extraction kept on the nets whose pins did not change. The reroute, which
destroyed every reset net's wires to get past DRT-1231, then lengthened
1,721 untouched nets and cost the worst path another 0.54 ns. The ECO has
been reworked since `v1.0` (commits `ee570c7` and `7dcfdb1`): setup is
repaired in rounds that each start from the extraction, every signal net is
routed again along its stored guides from a checkpoint, the shift mode's
hold is repaired once more on all functional edits, long nets left over
the slew limit get a buffer halfway, the design repair may size the
scan_clk buffers, and a session at tt gives slow clock leaves a driver
beside their sinks. On r18's routed database the reworked ECO reached
+0.076 ns of setup at ss with the extraction and left no slew pin before
its reroute. In run r19 (r18 continued at `ee570c7`) its reroute of every
signal net then lost about 0.9 ns on the same paths, and the ECO's own
checks after it read setup -0.858 ns at ss (401 endpoints), 12 removal
misses at ss of up to -0.069 ns on AXI registers whose clock leaves it
moved, 8 slew pins, and shift hold met at both corners. Its sign-off had
not given a verdict when this was written (its setup report at ss reads
-0.859 ns, as the ECO does), so the table above still gives r18's figures.
On r19's final database, with sign-off's typical-corner parasitics, no
clock pin is over 150 ps (worst 141 ps; r18: 25 pins, worst 333 ps), by
the project's own reading rather than sign-off's verdict. Its own checks
gave a clock report of core_clk 4.267 / 0.704 ns and axi_clk 4.195 /
0.445 ns at ss, idle power 12.68%, stop/restart 0 mismatches in 94,637
chips, four-state 40 of 40, scan shift through all 8 chains and the
floorplan targets met. The configuration paths from the AXI registers at the north edge
into the code generator in the centre cross about 1 mm, and a repair after
the reroute is the next step.

Run r20 (`runs/r20_tree_repair_margin.rst`) rebuilt `1840a71` to its
routed database and found where the flow first loses setup. The tree stage
repaired to -0.026 ns with placement parasitics, which read every stage
about 12% faster than global-route parasitics, so global routing started at
-2.093 ns (2,067 endpoints), repaired a fifth of them and ended at -0.63 ns.
The flow now repairs setup 1.0 ns past zero after the tree and every
failing endpoint at global routing. At global routing this gives core_clk
-0.16 ns and axi_clk -0.41 ns (before: -0.63 and -0.75 ns) for 0.06% of
area. It has not been routed, taken through the ECO or signed off, so the
table above still gives r18's figures.

Run r21 (`runs/r21_hop_register_run.rst`) is a clean build of `99ca6d4`,
the first with the frame index registered in the code generator and the
first routed with r20's setup margin. Its routed database reads core_clk
-0.14 ns, axi_clk -0.27 ns, recovery +1.27 ns at ss and hold 0.00 ns at ff
(r20: -0.35, -0.32, +0.32 and -0.26 ns), and no path into the hop index is
among the worst. The ECO's sessions met setup at ss (+0.109 ns from 6
failing endpoints), hold and removal in both modes at both corners before
its reroute. The ECO's reroute of every net, which a new routing session
needs because keeping wires stops on DRT-1231 even on an unedited
database, converged far more slowly than the route stage (3,027
violations after eight iterations, 611 after fifteen), and the run was
stopped there when the working session ended. r21 has no figure after
the ECO and no sign-off verdict, so the table above still gives r18's
figures.

Run r22 (`runs/r22_cluster_reserve.rst`) continued r21 with the ECO
keeping the wires of untouched nets again, a session stopped by DRT-1231
being started again with that net's wires destroyed. No DRT-1231 occurred,
and the reroute started at 24,442 violations against 46,261, but it
converged no faster (4,352 after eight iterations) and was stopped. Its
violations lay in one window of about 280 by 240 um at the core centre,
where the tree stage packs the clock root cluster (trunk buffers, clock
gates, delay cells) into placed logic and raises utilization from 48% to
68%. Global placement now keeps room there with a partial blockage. On a
rebuild to global routing the window is at 37% after the tree, clock
insertion at the tree is 0.06 to 0.08 ns lower, and global routing has no
overflow, while axi_clk setup at global routing reads -0.61 ns on a clock
gate enable (r21: -0.23 ns). It has not been routed. The table above
still gives r18's figures.

Closed: specification, reference model, RTL, testbench, constraints for both
modes, and a scripted flow from RTL to GDS and hand-off views
(`make signoff`), with scan chains, balanced clock trees, routing on met1
to met4, antenna repair, an ECO stage, filler and GDS. In run r18, DRC, LVS, routing,
placement, grid, antennas, equivalence, structure, crossings, gate-level
simulation, power, IR drop, parasitics, corners, SDC and exceptions pass,
and so do the RTL-to-netlist check and the own four-state, stop/restart,
idle power, scan shift and floorplan checks.

The own clock report fails on insertion and core_clk skew, so `make
signoff` ends with an error after the sign-off.

After `v1.0`, the ECO's design repair also lifts the case analysis on
`scan_en`, whose clock gate test enables were most of r18's slew misses.

Open, each in `signoff/pending` with its figure from run r18: functional
setup at ss (-0.965 ns) and one shift hold input at ff (-0.022 ns), 217
slew pins at ss, 25 clock pins over the edge limit at tt, and clock
insertion and core_clk skew at ss (four clock structures tried, runs r03,
r06, r10 and r14).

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
| `scripts/` | own checks: floorplan and scan targets, scan shift, stop/restart, four-state reset, clock insertion and skew, idle power; CI and sign-off drivers |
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
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, model self-test, stop/restart and four-state scripts with their bad inputs, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; took about five and a half hours at 8 threads in run r18; runs r21 and r22 were stopped in the ECO's reroute, which did not converge within a working session |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
