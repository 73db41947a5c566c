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
run r16, continued from its routed database at `6af34b1` after its ECO
stage stopped (`runs/r16_release_run.rst`), drawn by
`flow/scripts/layout_picture.py` in `make final`: the channel 0 frame
buffers in the west column, channel 1 in the east column, the tap SRAM at
north centre, and the logic in the centre between them.

## Targets and results

The design is **not signed off** and **not released**. The latest whole
sign-off is that of run r16: `make signoff` from a clean clone of `fa5759e`
at 8 threads, which stopped in its ECO stage and was continued from its
routed database at `6af34b1` (`runs/r16_release_run.rst`), so it is not the
result of one clean checkout. Its verdict had not been reached when this
was landed: every check had reported except DRC and the RTL-to-netlist
proof, which were still running. The table gives
each target of the specification against the figure of that run. Figures
that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured (run r16, `6af34b1`) |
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
| Setup, every mode and corner, extracted, 5% OCV | met | func: -0.871 ns at ss on 323 of 22,800 endpoints (axi_clk configuration into `u_code_gen`), met at tt and ff; shift: met (estimate on SRAM paths) |
| Hold, every mode and corner | met | func: met; shift: -0.274 ns at ss, -0.224 ns at ff on one synchronizer input |
| Recovery and removal on every reset pin | met | met in both modes at every corner |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | core_clk 4.237 / 0.711, axi_clk 3.992 / 0.289, sym_clk 1.987 / 0.244 ns at ss (hand-off SPEF); all within limits at ff: insertion and core_clk skew fail |
| Clock edges, slew and capacitance | sign-off's limits | 8 of 11,106 clock pins over 150 ps at tt (worst 210 ps); 125 slew pins at ss (worst 1.23 ns at a tap SRAM input); 10 to 15 capacitance pins at the frame buffers' dout0 (worst 44.5 fF against 27.56) |
| Idle power over full load (standard cells, estimate) | at most 15% | 12.65% (4.899 of 38.713 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,637 chips, runs under 45,882 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, 11,106 flops, pass |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | 0.05% on each rail, supplies taken at every met5 pin |
| DRC, LVS, antennas | clean | LVS clean, antennas clean; DRC still running when landed (run r09: 21 `npc.2` markers at and2_0, since left out of synthesis) |
| RTL against the final netlist | pass | still running when landed (run r09: pass) |
| Die area (locked goal) | at most 6,910,000 um2 | 6,907,477 um2 |

## Status

RTL freeze is declared at commit `23a4a41`. The frozen netlist (47,172
cells after synthesis, 0.595 mm2 with scan flops, 2.467 mm2 of macros)
gives, at 46% starting utilization and 1.4:1, a core of 3084.30 um by
2203.20 um and a die of 3104.54 um by 2224.96 um, 6,907,477 um2, now locked
as the goal on `die_area_um2` (at most 6,910,000 um2). Three RTL changes
followed the freeze, each with its reason in its commit and in a run
record: the link synchronizers take the other domain's synchronized reset
(sign-off timing of r09), the read-capture flops sit behind clock gates
(idle power of r05 and r09), both in `runs/r12_rtl_after_freeze.rst`, and a
tap window access that waits behind the tap loader no longer reaches the
SRAM during a core reset (bench run `tap_reset`,
`runs/r16_release_run.rst`). The netlist now has 47,305 cells.

The table above holds the figures of run r16. The last whole run from one
clean checkout that reached sign-off is r09 (`f75d261`, verdict `SIGNOFF
FAIL`, `runs/r09_second_whole_run.rst`). The changes since then, and the
stage figures that judged each of them, are given below.

| Change | Figure before | Figure after | Run |
|---|---|---|---|
| Bench runs `meet` and `reset_release` (requests that meet, first access after each reset) | 10 of 10 | 12 of 12 pass, coverage 98.32% / 97.24%, mutants 29/30 and 19/20 | r12 |
| Bench runs `strobe_sym`, `strobe_core`, `tap_left`, `tap_reset` (strobe swept over the edges after each reset, a write to a set whose copy runs, tap accesses cut by a core reset) | no run | 16 of 16 pass after the tap window fix, coverage 98.32% / 97.24%, mutants 29/30 and 19/20, stop/restart 54 of 54, four-state 40 of 40 | development runs at `16d7505` |
| Link resets from the synchronized resets, sym reset synchronizer at its pin | `sym_rst_n` setup -0.57 ns at ss (sign-off) | +1.43 ns, recovery +1.89 ns at ss on the routed database of r13 (OpenROAD extraction) | r13 |
| Clock structure of r10 (gate cluster, trunk buffers, balancing at tree inputs), tree stage | core_clk 3.862 ns, idle 17.27% | 3.726 ns, idle 15.47% (r09 netlist); 3.625 ns and idle 11.14% with the read-capture gates | r10 |
| Six free sites beside each cluster cell | global route 40 min, detailed route 93 min, setup -1.39 ns at ss on the routed database (r13) | 9 and 39 min, setup -0.57 ns (r14); -0.51 ns (r16) | r14, r16 |
| ECO stage on the routed database (shift hold and removal, slew, antennas) | shift removal -0.83 ns, 336 slew pins, 2 antenna nets (sign-off) | +0.15 ns, 29 slew pins, 0 antenna nets (sign-off on the r09 database) | r11 |
| Idle power and clock report on the routed database, extracted parasitics | idle 19.94%, core_clk 4.280 / 0.468 ns at ss (r09 final) | r16: idle 12.68% (4.904 of 38.671 mW, meets 15%); core_clk 4.231 / 0.720 ns, axi_clk 4.095 / 0.376 ns at ss (insertion and core skew miss) | r16 |
| Hand-off views | no antenna data, untimed AXI arcs in the models, SDCs that need run-time library names | LEF with antenna areas, Liberty per corner with AXI arcs, stand-alone SDCs with a check | views of r09 |

Three whole runs followed r09. Run r13 routed slowly because the gate
cluster crowded the core centre. Run r14 (`c206ba8`) showed that padding
the cluster cures that and was stopped in its ECO reroute. Run r16
(`fa5759e`), the release candidate, stopped in the ECO's legalization on a
padding fault, which `6af34b1` fixes, and was continued from its routed
database to the sign-off whose figures the table above gives
(`runs/r14_padded_cluster_run.rst`, `runs/r16_release_run.rst`). Its own
floorplan check failed only because the check counted the clock buffers
that the tree stage joins to each capture fence; the check now counts the
fence's flops, and passes on r16's final database.

Closed: specification, reference model, RTL, testbench, constraints for both
modes, and a scripted flow from RTL to GDS and hand-off views
(`make signoff`), with scan chains, balanced clock trees, routing on met1
to met4, antenna repair, an ECO stage, filler and GDS. In run r09, routing,
placement, grid, LVS, equivalence, structure, crossings, gate-level
simulation, power, IR drop, parasitics, corners, SDC and exceptions pass,
and so do the own scan shift, four-state, stop/restart and floorplan checks.

Open, each in `signoff/pending` with its figure from run r16: functional
setup at ss (-0.87 ns) and one shift hold endpoint (-0.27 ns), slew at ss
and capacitance at the frame buffers' dout0 pins, 8 clock pins over the
edge limit at tt, and clock insertion and core_clk skew at ss (four clock
structures tried, runs r03, r06, r10 and r14). Idle power, stop/restart,
four-state, scan shift and the floorplan targets meet their limits on the
final database. `v1.0` is not tagged, because no run from one clean
checkout has reached a sign-off verdict with the current scripts.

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
rules of the installed OpenROAD flow scripts (`$FLOW_HOME`) at run time.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, model self-test, stop/restart and four-state scripts with their bad inputs, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; takes about two hours |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
