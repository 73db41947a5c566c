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
run r43 (`make signoff` from a clean clone of `c333fe7`), drawn by
`flow/scripts/layout_picture.py` in `make final`: the channel 0 frame
buffers in the west column, channel 1 in the east column, the tap SRAM at
north centre, and the logic in the centre between them.

## Status

The design is not signed off. Run r43 (`make signoff` from a clean clone
of `c333fe7`) lays out the current RTL, and it misses setup. Sign-off reads
-0.910 ns at ss on 1,043 endpoints, on paths from the frame configuration
registers (`u_axi_regs.cfg_codes_log2`, `cfg_k`) into the framer's
mini-slot table and three clock gate enables, which run r38's routed
database met by 0.24 ns. Sign-off fails slack on that item alone (47 of 48
items) and passes crossings, equivalence, structure, bench, coverage,
electrical, antenna, placement, power, gate-level simulation and seven
other checks. Its run was stopped with the session before its RTL-to-netlist, routing,
DRC, LVS, IR, clock, constraint, mutant and goal checks had finished. The
project's own clock report fails on insertion delay (core_clk 4.016 ns and
axi_clk 3.850 ns against 3.5 ns at ss), with skew met. A review found that
the sym link can stay in reset for good after a sym reset during a
core_clk stop when sym_clk is also stopped over the core link's reset
(`doc/design_review.rst`, W1). Each miss stands in `signoff/pending` and
in the list below with its cause. Runs r36 and r37, the layout of the RTL
before the reset mends of `99f0b3f` on, read `SIGNOFF PASS`, with the
clock report failing on insertion alone (`runs/r35_slew_splits.rst`).

The table gives each target of the specification against run r43
(`runs/r43_sym_link_wait_run.rst`), `RUN_NAME=r43 make signoff` in a clean
clone of `c333fe7` with an empty build folder, at the pinned count of 8
threads. Figures that rest on the typical-only SRAM models are estimates.
Rows marked "HEAD" were run on the RTL of the current commit, which equals
that of `c333fe7`.

| Target | Limit | Measured (run r43) |
|---|---|---|
| Bench, every run on the RTL | pass | bench 17 of 17 items (HEAD); the seven extra runs `strobe_sym` to `stop_reset` pass in the coverage and mutant checks; `stop_reset_sym` **fails** (1,024 chips missing, listed in `tb/README.rst`) |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.24 |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 |
| RTL line / branch coverage | at least 90% / 90% | 98.36% / 97.21% (sign-off's coverage check, HEAD) |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 29 of 30 / 19 of 20 (sign-off's mutant check, HEAD) |
| Gate-level bench, synthesized and final netlist | pass | pass (24 of 24) |
| Equivalence, structure, crossings | pass | pass: equivalence 6 of 6, structure 7 of 7, crossings 10 of 10 |
| Reset-domain crossings of the RTL (own check) | every crossing isolated or allowed with its reason | pass, 280 grouped crossings allowed |
| Standard cells | about 38,000 planned, 76,000 locked as the ceiling | 47,146 after synthesis (11,170 flops), by the flow's cell report; sign-off's size check passes (2 of 2) |
| Die area at 46% starting utilization, 1.4:1 | at most 6,910,000 um2 | 6,890,855 um2 (3100.86 x 2222.24 um), 46.10% at the floorplan |
| Setup, every mode and corner, extracted, 5% OCV | met | **missed** at ss in the functional mode by 0.910 ns on 1,043 endpoints (sign-off); met in shift and at ff |
| Hold, every mode and corner | met | met in both modes at every corner (47 of 48 slack items pass, setup at ss being the other) |
| Recovery and removal on every reset pin | met | met, the functional bound from `sym_rst_n` included |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | **missed**: core_clk 4.016 / 0.578, axi_clk 3.850 / 0.314, sym_clk 2.011 / 0.221 ns at ss (hand-off SPEF); insertion fails for core_clk and axi_clk, skew is met |
| Port skew, clock edges | sign-off's limits | not finished in r43 |
| Slew and capacitance | sign-off's limits | met (19 of 19 electrical items) |
| Idle power over full load (standard cells, estimate) | at most 15% | 13.00% (4.997 of 38.446 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,935 chips, runs under 46,116 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, 11,170 flops (1,567, six of 1,568, and 195), pass; a netlist with one chain cut fails |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | not finished in r43 (run r38: vccd1 0.048%, vssd1 0.048%) |
| DRC, LVS, antennas | clean | antennas pass (1 of 1); DRC and LVS not finished in r43 |
Release 1.1 (tag `v1.1`) is the build of run r31, before the reset and
frame-alias mends. No release has been made of the current RTL.

Closed: specification, reference model, RTL, testbench, constraints for
both modes, and a scripted flow from RTL to GDS and hand-off views (`make
signoff`), with scan chains, balanced clock trees, routing on met1 to met4,
antenna repair, an ECO stage, filler and GDS.

Open:

- Setup in run r43 (-0.910 ns at ss on 1,043 endpoints). The tree stage already read
  -0.60 ns on a clock gate enable from `cfg_codes_log2`, and global
  routing and the ECO did not recover it (`runs/r43_sym_link_wait_run.rst`,
  section 4).
- Review finding W1: the sym link can stay in reset for good when sym_clk
  is stopped over the whole of the core link's reset after a sym reset
  during a core_clk stop. `stop_reset_sym` shows it. Two mends were tried
  on the RTL and neither was taken (record, section 2).
- Clock insertion, core_clk 4.016 ns and axi_clk 3.850 ns against 3.5 ns at ss, above the 3.944 and
  3.770 ns of run r31 before the mends. Five clock structures (runs r03,
  r06, r10, r14, r32) and three changes to the tree stage (runs r40, r41)
  have been tried.
- The ECO's antenna rounds end after three attempts even where a net
  still breaks a rule, and the stage goes on. Run r32 reached sign-off
  with one such net, which sign-off failed.
- The final shift session resizes the reset port pads in the order of
  their database handles, which can differ between runs.
- Review finding G2 (chip FIFO entries read while the core reset clears
  them) is covered only by the structural reset crossing check, and R1
  (a second sym reset in one core_clk stop) by reasoning only.
- No release has been tagged for the current RTL.

RTL freeze is declared at commit `23a4a41`, with the outline above locked
as the goal on `die_area_um2`. The RTL changes since then are given below,
each with the run record that gives its reason. No ECO patch or metal
change on an earlier database is used. The flow's ECO stage is part of
`make signoff`.

| Change | Record |
|---|---|
| Link synchronizers take the other domain's synchronized reset; read-capture flops behind clock gates | `runs/r12_rtl_after_freeze.rst` |
| A tap window access that waits behind the tap loader no longer reaches the SRAM during a core reset | `runs/r16_release_run.rst` |
| The code generator registers the frame index before its modulo-127 folds | `runs/r21_hop_register_run.rst` |
| Each commit reads the frame number again; reset assertions isolated across domains; the AXI reset clears the axi_clk gate enable on a core_clk edge | `runs/r33_reset_mends.rst` |
| After a sym reset the sym link stays in reset until the reset has reached the core link | `runs/r38_stop_reset_run.rst` |
| The sym link waits for a sym_clk synchronizer of the core link reset, and the catch flop is a plain first stage again | `runs/r43_sym_link_wait_run.rst` |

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
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; in run r43, from a clean clone at 8 threads, the stages to views took 242 min |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make reset-crossings`, `make reset-crossings-bad` | the reset-domain crossing check of the RTL against `tests/reset_crossings/allowed.txt`, and the same check seen to fail on a copy whose core link takes the sym reset at once |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
