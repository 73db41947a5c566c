# ==========================================================================
# passaic_sctx.toml
# Sign-off configuration of the flat block
# ==========================================================================

include = "signoff/passaic_sctx.limits.toml"
design  = "design.json"
patience = 4

# The flow's build folder; -D flow=FOLDER judges another build of it.
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The flow's run-time LEF copies add ANTENNAGATEAREA to the input pins, which
# the kit's LEFs lack, so that antenna repair protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["u_fb_ch*_buf*_*.u_macro/addr0*", "u_fb_ch*_buf*_*.u_macro/wmask0*",
          "u_fb_ch*_buf*_*.u_macro/addr1*", "u_tap_sram.u_macro/addr0*",
          "u_tap_sram.u_macro/wmask0*", "u_tap_sram.u_macro/addr1*"]
reason = "the SRAM Liberty sets a 0.04 ns transition limit on address and mask pins that no kit driver meets; the SDC's design-wide 1.0 ns limit holds them"

# --------------------------------------------------------------------------
# Scan, added after synthesis
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL ties scan_out low"

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
[power]
mode     = "func"
workload = "case=workload"
