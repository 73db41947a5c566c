# Passaic-SCTX

Passaic-SCTX is the S-CDMA upstream burst transmitter of a DOCSIS cable modem
chip. One instance serves two upstream channels. Granted bursts arrive from
the MAC as frame segments, are Reed-Solomon coded, scrambled, trellis coded
and mapped, written into per-channel frame buffers, spread with 128-chip
codes (with code hopping), pre-equalized by a 24-tap complex FIR per channel
and sent as 12-bit I and Q chips at 5.12 Mchip/s per channel. The block is
flat, in sky130hd, at a 75 MHz core clock, with nine SRAM macros.

![Placed design](doc/figures/place.png)

The picture shows the placed design of run r02 (commit given in section
"Status"): the channel 0 frame buffers in the west column, channel 1 in the
east column, the tap SRAM at north centre, and the fenced read-capture flops
(orange) in the data channels between the macros of each frame.

## Targets and results

The design is **not signed off**. It has been taken through global placement
with timing repair; clock trees, routing and the full sign-off run are open.
The table gives each target of the specification against the latest measured
figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Bench, every run on the RTL | pass | 10 of 10 pass | `signoff --only bench` |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.240026 | `+case=workload` |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 | `+case=workload` |
| RTL line / branch coverage | at least 90% / 90% | 98.3% / 97.3% | `signoff --only coverage` |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | `signoff --only mutants` |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,637 chips | `scripts/stop_restart.py` |
| Four-state reset: control outputs known | all | 40 of 40 | `scripts/four_state.py` |
| Cells (synthesized, CODES_PER_CYCLE = 32) | about 38,000 planned, 76,000 ceiling | 47,091 | r01 |
| Starting utilization at 1.4:1 | 46% | 46.0% (3104.5 x 2225.0 um die) | r02 |
| Placed setup slack at ss_100C_1v60, ideal clocks | within 5% of each period | 0.00 ns worst (core_clk +0.03 ns) | r02 |
| Setup and hold, every mode and corner, extracted | met | not run | open |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | core_clk 5.71 / 2.61 ns at ss (axi_clk 4.98 / 0.34, sym_clk 3.33 / 0.20): fails | r03 |
| Recovery and removal on every reset pin | met | recovery met at placement, ideal clocks | r02 |
| Idle power over full load (standard cells, estimate) | at most 15% | 26.8% on the clock-tree database: fails (12.6% without trees) | r04 |
| Static IR drop per rail | at most 3% | not run | open |
| DRC, LVS, antennas | clean | not run | open |

## Status

The figures of runs r01 and r02 and of the bench come from commit `f5bc79e`;
later commits changed no RTL or constraint file. The figures of run r03 come
from commit `05be231`, which added the scan, clock tree and global route
stages; those stages are not part of CI. The figures of run r04 come from
commit `fedd356`. `make ci` passed on a clean clone of `7e1fd9f` with an
empty HOME (9 steps passed, 0 failed, about 40 minutes).

Closed: specification, reference model, full RTL, testbench, constraints
for both modes, the flow through placement on the designed floorplan, and
the own stop/restart and four-state scripts. Scan stitching, clock trees
and global routing are scripted (run r03), but the clock trees miss the
insertion and skew limits and timing after global routing misses by up to
2.9 ns. Open: a balanced clock structure, detailed routing, GDS, the whole
sign-off run, idle power within its limit (26.8% against 15% with the
clock trees of r03), and the scan shift simulation. RTL freeze has not been declared. Open items stand in
`signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file; top `passaic_sctx` |
| `tb/` | self-checking top-level testbench and its README |
| `model/` | Python reference model and the case generator |
| `tests/` | generated cases (`cases/`, `stop_restart/`) and the four-state bench |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | own checks: floorplan and scan targets, stop/restart, four-state reset |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | run table and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with
NumPy, and the sky130A PDK with the sky130 SRAM macros in `$PDK_ROOT`.

## Commands

| Command | Does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants in sign-off, model self-test, stop/restart and four-state scripts, the flow through global placement, `signoff --early` on the placed database and the floorplan check |
| `make synth`, `make floorplan`, `make place` | one flow stage each, with its checkpoint under `build/flow/` |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own scripts |

`build/` is a working folder and is not committed.
