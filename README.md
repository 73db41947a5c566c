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
run r54 (`make signoff` in a clean clone of `c48fb89`), drawn by
`flow/scripts/layout_picture.py` in `make final`: the channel 0 frame
buffers in the west column, channel 1 in the east column, the tap SRAM at
north centre, and the logic in the centre between them.

## Status

Run r56 (`RUN_NAME=r56 make signoff` in a clean clone of `f735dff`,
stages to routing copied from r55 at `aa37d5b`, `runs/r56_hop_seed_run.rst`)
carries the code generator mend that reads HOP_EN and HOP_SEED on one edge,
and reads `SIGNOFF PASS` with 29 of 29 checks, setup +0.122 ns and hold
+0.050 ns; every own check but the clock report passes. Its clock report
gives core_clk 3.928 / 0.476 ns, axi_clk 3.598 / 0.329 ns and sym_clk
2.461 / 0.473 ns (insertion / skew at ss). The figures of the table and
picture below are still those of run r54 and were not measured again.

The design is not signed off, because the project's own clock report
misses the insertion delay limit. core_clk reaches its latest sink in
3.928 ns and axi_clk in 3.598 ns at ss (run r56), against 3.5 ns, with skew within
0.6 ns in every domain. The miss stands in `signoff/pending`, so `make
signoff` exits non-zero.

Run r54, `RUN_NAME=r54 make signoff` in a clean clone of `c48fb89` at the
pinned count of 12 threads, reads `SIGNOFF PASS` with 29 of 29 checks
passed (frozen, rebuilt, levels, faults and record not applicable), and
every own check but the clock report passes. The run's stages up to
routing were built in other folders from the same inputs and copied in,
and make's stamps kept them (`runs/r54_tie_faces_leaf_drivers.rst`). Later
commits change only documents, run records and the pending list.

The table gives each target of the specification against run r54.
Figures that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured (run r54) |
|---|---|---|
| Bench, every run on the RTL | pass | 21 of 21 runs: sign-off's bench check 17 of 17 items (the twelve runs of `design.json`), and the nine extra runs `strobe_sym` to `stop_reset_sym_after` in its coverage and mutant checks |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.24 |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 |
| RTL line / branch coverage | at least 90% / 90% | pass (3 of 3): 98.0% of lines and 96.7% of branches by the design's own bench alone (sign-off's coverage check) |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 29 of 30 / 19 of 20 (sign-off's mutant check; the two survivors are listed below) |
| Gate-level bench, synthesized and final netlist | pass | pass (24 of 24) |
| Equivalence, structure, crossings | pass | pass: equivalence 6 of 6, structure 7 of 7, crossings 10 of 10 |
| RTL against the final netlist | pass | pass (7 of 7); 301 of 34,436 compare points (equalizer multiplier registers among them) rest on 20,000 random cycles, the rest are proved |
| Reset-domain crossings of the RTL (own check) | every crossing isolated or allowed with its reason | pass, 280 grouped crossings allowed |
| Standard cells | about 38,000 planned, 76,000 locked as the ceiling | 47,233 after synthesis (11,172 flops), by the flow's cell report; sign-off's size check passes (2 of 2) |
| Die area at 46% starting utilization, 1.4:1 | at most 6,910,000 um2 | 6,907,477 um2 (3104.54 x 2224.96 um), 46.00% at the floorplan |
| Setup, every mode and corner, extracted, 5% OCV | met | met: +0.372 ns at ss in the functional mode, +13.403 ns in shift (sign-off, 48 of 48 slack items) |
| Hold, every mode and corner | met | met: +0.070 ns at ff in the functional mode, +0.049 ns in shift |
| Recovery and removal on every reset pin | met | met in both modes at both corners (sign-off's slack check, 48 of 48 items) |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | **missed**: core_clk 3.923 / 0.551, axi_clk 3.541 / 0.226, sym_clk 2.140 / 0.338 ns at ss (hand-off SPEF); insertion fails for core_clk and axi_clk, skew is met |
| Port skew, clock edges and clock-pin slew | sign-off's limits | met (16 of 16 clock items) |
| Slew and capacitance | sign-off's limits | met (19 of 19 electrical items) |
| Idle power over full load (standard cells, estimate) | at most 15% | 13.17% (5.229 of 39.696 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,935 chips, runs under 46,116 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, 11,172 flops (six of 1,568, 1,569 and 195), pass; a netlist with one chain cut fails |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | 0.048% on each rail (vccd1 0.864 mV, vssd1 0.869 mV) |
| DRC, LVS | clean | clean: DRC 3 of 3, LVS 11 of 11 (SRAM macros taken as the kit's black boxes) |
| Antennas (check_antennas, a diode counted as diffusion only, 0.06 um2 on each SRAM input) | clean | clean (1 of 1) |

The repository holds no release tag. The last build called a release,
1.1, was that of run r31 (`8d592cf`), before the reset and frame-alias
mends.

Closed: specification, reference model, RTL, testbench, constraints for
both modes, and a scripted flow from RTL to GDS and hand-off views (`make
signoff`), with scan chains, balanced clock trees, routing on met1 to met4,
antenna repair, an ECO stage, filler and GDS.

Open:

- Clock insertion, core_clk 3.923 ns and axi_clk 3.541 ns against 3.5 ns
  at ss. The latest core_clk sink is a symbol register behind a Yosys gate,
  and seven to nine cells of 0.4 to 0.6 ns lie between the port and it,
  with two clock gate levels in series. With placement parasitics the tree
  stage reads each sink about 0.32 ns earlier than the routed database
  does (run r45).
  Five clock structures (runs r03, r06, r10, r14, r32), five changes to the
  tree stage (runs r40, r41, r46) and a wider spacing rule on clock nets
  (run r45, which global routing could not keep) have been tried
  (`runs/r45_insertion_trials.rst`). The ECO swaps the core root mux for an
  inverting one and takes the last clkbuf_2 off each axi_clk balancing
  chain (`runs/r47_root_mux_run.rst`, `runs/r48_axi_balance_run.rst`).
- The ECO's clock edge session gives a group of far sinks beyond 500 um of
  its leaf driver a driver at the group's centre, fed from the fork net
  above, which slows that fork's other trees. In r54 the chip FIFO
  synchronizer behind the fork above `clknet_leaf_45` reads 3.913 ns, 0.010
  ns below the latest sink.
- The port-1 tie-off nets in the gaps between a column's two frame buffers
  run 610 to 710 um from their tie cells through gaps without rows. They
  pass the antenna check because the router keeps their long runs below the
  pins' layer, which the flow does not enforce.
- No GDS-level antenna check has been run. The SRAM LEF copy's stand-in of
  0.06 um2 on each input is below the gate that the macros' GDS holds
  behind each pin (`runs/r50_antenna_model.rst`).
- The global-route stage does not repeat at a fixed thread count, so clock
  figures differ by 0.03 to 0.08 ns between runs routed afresh. Detailed
  routing from one global-route database repeats exactly.
- Review findings V2 and V3 (`doc/design_review.rst`, section 8): the core
  link reset can rise for a fraction of a nanosecond as it enters reset,
  when the wait's synchronizer and the core link synchronizer change
  together.
- The ECO's antenna rounds end after three attempts even where a net
  still breaks a rule, and the stage goes on. Sign-off's antenna check then
  fails.
- The global-route stage picks the gates for antenna buffers by parsing
  the text of check_antennas' report, with no check that the report was
  parsed. A format it cannot read would give no buffers, and sign-off's
  antenna check would then fail.
- Two mutants survive sign-off's mutant check, within its limits, and no
  test has yet been written for them: mutant 23 (the core link
  synchronizer's first stage never reset) and mutant 93 (bit 0 of
  `u_frame_timing.heartbeat_bin` stuck at 1 in its increment).
- Review finding G2 (chip FIFO entries read while the core reset clears
  them) is covered only by the structural reset crossing check, and R1
  (a second sym reset in one core_clk stop) by reasoning only.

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
| A core_clk synchronizer of that wait holds the core link in reset until the sym side has seen it | `runs/r44_core_link_hold_run.rst` |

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
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; in run r48, from a clean clone and an empty build folder at 12 threads, the stages to views took 108 min and sign-off 42 min; in run r54 the ECO, final database and views took 34 min and sign-off 44 min |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make reset-crossings`, `make reset-crossings-bad` | the reset-domain crossing check of the RTL against `tests/reset_crossings/allowed.txt`, and the same check seen to fail on a copy whose core link takes the sym reset at once |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
