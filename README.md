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
run r50 (`make signoff` in a clean clone of `9e7d94d`), drawn by
`flow/scripts/layout_picture.py` in `make final`: the channel 0 frame
buffers in the west column, channel 1 in the east column, the tap SRAM at
north centre, and the logic in the centre between them.

## Status

The design is not signed off. The project's own clock report misses the
insertion delay limit: core_clk reaches its latest sink in 3.970 ns and
axi_clk in 3.537 ns at ss, against 3.5 ns, with skew met. Sign-off's
antenna check fails on two SRAM tie-off nets, which read 885 against 400
on met3 with the stand-in gate area of 0.06 um2 that the flow's SRAM LEF
copy gives each pin. With the gates and wire that the macros' GDS holds
behind those pins the same metal works out at about 270, a figure
computed from the check's ratio and not checked on the GDS. Both misses
stand in
`signoff/pending`, so `make signoff` exits non-zero.

Run r50, `RUN_NAME=r50 make signoff` in a clean clone of `9e7d94d` at the
pinned count of 12 threads, reads `SIGNOFF FAIL` with 28 of 29 checks
passed and the antenna check failed (frozen, rebuilt, levels, faults and
record not applicable), and every own check but the clock report passes.
The antenna row was added to `signoff/pending` after the run, and with it
the check reads as open. The run's stages up to the clock tree were built
in another folder from the same inputs and copied in, and make's stamps
kept them. Later commits change only documents, run records, the pending
list and a measurement script.

Since run r50, check_antennas in the flow and in sign-off counts a diode
as diffusion only, as in the GDS, where before it also counted the kit's
gate area on the diode's pin (`runs/r50_antenna_model.rst`).

The table gives each target of the specification against run r50.
Figures that rest on the typical-only SRAM models are estimates.

| Target | Limit | Measured (run r50) |
|---|---|---|
| Bench, every run on the RTL | pass | 21 of 21 runs: sign-off's bench check 17 of 17 items (the twelve runs of `design.json`), and the nine extra runs `strobe_sym` to `stop_reset_sym_after` in its coverage and mutant checks |
| Chip rate at full load (`bench_chip_rate_mcps`) | at least 10.24 | 10.24 |
| Strobe to first chip, max / spread (sym_clk cycles) | at most 5 / 0 | 2 / 0 |
| RTL line / branch coverage | at least 90% / 90% | 98.36% / 97.21% (sign-off's coverage check) |
| Mutants caught, all / control | 85% of 30 / 70% of 20 | 29 of 30 / 19 of 20 (sign-off's mutant check) |
| Gate-level bench, synthesized and final netlist | pass | pass (24 of 24) |
| Equivalence, structure, crossings | pass | pass: equivalence 6 of 6, structure 7 of 7, crossings 10 of 10 |
| RTL against the final netlist | pass | pass (7 of 7); 301 of 34,436 compare points (equalizer multiplier registers among them) rest on 20,000 random cycles, the rest are proved |
| Reset-domain crossings of the RTL (own check) | every crossing isolated or allowed with its reason | pass, 280 grouped crossings allowed |
| Standard cells | about 38,000 planned, 76,000 locked as the ceiling | 47,233 after synthesis (11,172 flops), by the flow's cell report; sign-off's size check passes (2 of 2) |
| Die area at 46% starting utilization, 1.4:1 | at most 6,910,000 um2 | 6,907,477 um2 (3104.54 x 2224.96 um), 46.00% at the floorplan |
| Setup, every mode and corner, extracted, 5% OCV | met | met: +0.349 ns at ss in the functional mode, +13.326 ns in shift (sign-off, 48 of 48 slack items) |
| Hold, every mode and corner | met | met: +0.060 ns at ff in the functional mode, +0.040 ns in shift |
| Recovery and removal on every reset pin | met | met in both modes at both corners (sign-off's slack check, 48 of 48 items) |
| Insertion delay / skew per functional domain | 3.5 ns / 0.6 ns | **missed**: core_clk 3.970 / 0.528, axi_clk 3.537 / 0.230, sym_clk 2.150 / 0.320 ns at ss (hand-off SPEF); insertion fails for core_clk and axi_clk, skew is met |
| Port skew, clock edges | sign-off's limits | met (16 of 16 clock items) |
| Slew and capacitance | sign-off's limits | met (19 of 19 electrical items) |
| Idle power over full load (standard cells, estimate) | at most 15% | 13.27% (5.270 of 39.719 mW, extracted) |
| Stop and restart: stops per domain, mismatches | at least 40, 0 | 42 core, 42 sym, 0 of 94,935 chips, runs under 46,116 cycles |
| Four-state reset: control outputs known | all | 40 of 40 |
| Scan shift through every chain, final netlist | pass | 8 chains, 11,172 flops (six of 1,568, 1,569 and 195), pass; a netlist with one chain cut fails |
| Static IR drop per rail (estimate, SRAM power as specified) | at most 3% | 0.048% on each rail (vccd1 0.864 mV, vssd1 0.869 mV) |
| DRC, LVS | clean | clean: DRC 3 of 3, LVS 11 of 11 (SRAM macros taken as the kit's black boxes) |
| Antennas (check_antennas, a diode counted as diffusion only) | clean | **missed**: two SRAM tie-off nets at 885 against 400 on met3, with the SRAM LEF copy's 0.06 um2 on each pin; every other net within its limit |

The repository holds no release tag. The last build called a release,
1.1, was that of run r31 (`8d592cf`), before the reset and frame-alias
mends.

Closed: specification, reference model, RTL, testbench, constraints for
both modes, and a scripted flow from RTL to GDS and hand-off views (`make
signoff`), with scan chains, balanced clock trees, routing on met1 to met4,
antenna repair, an ECO stage, filler and GDS.

Open:

- Clock insertion, core_clk 3.970 ns and axi_clk 3.537 ns against 3.5 ns
  at ss in run r50 (3.981 and 3.585 ns in r48). Run r31 gave 3.944 and
  3.770 ns before the mends, so axi_clk is now below that figure and
  core_clk 0.026 ns above it. The ECO takes the
  last clkbuf_2 off each axi_clk balancing chain (0.197 ns off r47's
  axi_clk) and swaps the core root mux for an inverting one (0.11 to
  0.12 ns off r44's figures). core_clk read 3.925 ns in run r47, on r44's
  routed database, and 3.981 ns in r48, routed afresh. Without the trim,
  r48's routed database gives 3.958 ns on the framer table tree (run r49,
  not signed off), so core_clk misses r31's figure there whichever ECO
  runs. The tree stage reads 3.634 and 3.497 ns with placement
  parasitics, and each sink's arrival grows by 0.32 ns on average once
  routed. Five clock structures (runs r03, r06, r10, r14, r32), five
  changes to the tree stage (runs r40, r41, r46) and a wider spacing rule
  on clock nets (run r45, which global routing could not keep) have been
  tried (`runs/r45_insertion_trials.rst`).
- The ECO's clock edge session gives far sink groups of a leaf their own
  drivers on the fork net above, which slows that fork's other sinks. In
  r48 this put one sink 0.024 ns above the latest of the framer table
  tree (3.957 ns), and it set the core_clk figure, with a skew of
  0.591 ns against the 0.6 ns limit. In r50 the latest core_clk sink is a
  trellis state register and the skew 0.528 ns.
- Antennas: two SRAM tie-off nets (addr1[2] to addr1[6] of
  `u_fb_ch1_buf0_b` and `u_fb_ch1_buf1_b`) read 885 against 400 on met3.
  Their met3 runs along the outer macro face, where no row can hold a
  diode, and each pin carries the LEF copy's stand-in gate of 0.06 um2.
  No GDS-level antenna check has been run. The figure of about 270 with
  the macros' own gates and wire is computed from the check's ratio and
  a KLayout measurement of the macro's GDS (`runs/r50_antenna_model.rst`).
- The global-route stage does not repeat at a fixed thread count. Two
  runs from r48's tree database ended in different legalizations and
  guides, so r48 did not rebuild r44's routed database, and its clock
  figures differ from r47's by 0.03 to 0.08 ns. Detailed routing from one
  global-route database repeats exactly.
- Review findings V2 and V3 (`doc/design_review.rst`, section 8): the core
  link reset can rise for a fraction of a nanosecond as it enters reset,
  when the wait's synchronizer and the core link synchronizer change
  together.
- The ECO's antenna rounds end after three attempts even where a net
  still breaks a rule, and the stage goes on. Run r32 reached sign-off
  with one such net, which sign-off failed. In run r50 the rounds left
  four nets, and the slew round's reroute then cleared all but the two
  tie-off nets above.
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
| `make signoff` | every stage from the checkout to GDS and hand-off views, the whole sign-off run with `--record`, and the own checks beside it; in run r48, from a clean clone and an empty build folder at 12 threads, the stages to views took 108 min and sign-off 42 min; in run r50 the stages from global routing to views took 87 min and sign-off 41 min |
| `make synth`, `floorplan`, `pdn`, `place`, `scan`, `cts`, `grt`, `route`, `eco`, `final`, `views` | one flow stage each, with its checkpoint under `build/flow/` |
| `make manifest`, `make views-bad` | the checksum manifest of the hand-off views, and the stand-alone SDC check seen to fail on a constraint file that sources a helper |
| `make scan-shift`, `clock-report`, `check-floorplan` | own checks on the built database (`CLOCK_ODB`, `CLOCK_SPEF`, `PLACED_ODB` choose another) |
| `make reset-crossings`, `make reset-crossings-bad` | the reset-domain crossing check of the RTL against `tests/reset_crossings/allowed.txt`, and the same check seen to fail on a copy whose core link takes the sym reset at once |
| `make cases` | regenerates the bench cases from the model |
| `make stop-restart`, `make four-state` | the own simulations |

`build/` is a working folder and is not committed.
