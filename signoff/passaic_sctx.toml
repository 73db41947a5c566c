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
# Structure
# --------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are whole words, so address bits 1 and 0 are ignored"

# --------------------------------------------------------------------------
# Crossings
# --------------------------------------------------------------------------
# The top bit of a Gray count equals the binary count's top bit, and
# synthesis keeps one register for both.
[[crossing]]
scheme = "synchroniser"
from   = ["u_chip_fifo0.read_gray[*]_reg", "u_chip_fifo0.write_gray[*]_reg",
          "u_chip_fifo1.read_gray[*]_reg", "u_chip_fifo1.write_gray[*]_reg",
          "u_frame_timing.frame_bin[3]_reg", "u_frame_timing.frame_count_gray[*]_reg",
          "u_frame_timing.heartbeat_bin[1]_reg", "u_frame_timing.heartbeat_gray[*]_reg",
          "u_frame_timing.position_bin[11]_reg", "u_frame_timing.position_gray[*]_reg",
          "u_frame_timing.resync_request_reg", "u_framer.resync_ack_reg",
          "u_clock_reset.u_reset_core_link.stage2_reg", "u_clock_reset.sym_link_wait_reg",
          "u_clock_reset.u_sync_sym_wait.stage2_reg"]
reason = "Gray-coded FIFO pointers, frame count, chip position and heartbeat, the four-phase resynchronization levels, the sym link wait and the core link reset that it waits for, each bit through sctx_sync. The core link reset is its synchronizer's last stage held low by the last stage of the wait's synchronizer: a sample taken as both change can read the link out of reset when it is entering reset, which only delays the wait, and never in reset when it is not"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "axi_rst_n", "sym_rst_n"]
reason = "reset ports, asserted at once and released through sctx_reset_sync in each domain"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_framer.sym_hold_reg"]
reason = "sym hold from the core-side heartbeat watchdog, asserted at once and released through the sym reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_reset.u_reset_sym.stage2_reg"]
to     = ["u_clock_reset.sym_reset_caught_n_reg"]
reason = "synchronized sym reset, clearing the catch flop at once; the catch flop reaches the core link synchronizer through sctx_sync on core_clk, so the sym reset clears the core link on a core_clk edge"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_clock_reset.u_reset_core.stage2_reg"]
reason = "synchronized core reset, clearing the sym link synchronizer and the sym_clk synchronizer of the core link reset at once, and released through each"

[[crossing]]
scheme = "qualified"
from   = ["u_frame_timing.frame_number[*]_reg"]
to     = ["u_framer.frame_number_q[*]_reg"]
reason = "frame number of the last strobe, held in a sym register and read after the synchronized frame count changes"

[[crossing]]
scheme = "qualified"
from   = ["u_chip_fifo0.entries[*]_reg", "u_chip_fifo1.entries[*]_reg"]
reason = "chip FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "static"
from   = ["u_axi_regs.cfg_codes_log2[*]_reg", "u_axi_regs.cfg_k[*]_reg"]
reason = "frame configuration, written only while CTRL.ENABLE is 0, when the sym side does not use it"

# --------------------------------------------------------------------------
# Bench runs
# --------------------------------------------------------------------------
# design.json holds the twelve runs that the bench check allows; these run in
# the coverage and mutant checks.
[[extra_bench]]
top      = "passaic_sctx_tb"
files    = ["tb/passaic_sctx_tb.sv"]
plusargs = ["+case=strobe_sym", "+case=strobe_core", "+case=tap_left", "+case=tap_reset",
            "+case=stop_alias", "+case=stop_commit", "+case=stop_reset", "+case=stop_reset_sym",
            "+case=stop_reset_sym_after", "+case=hop_late"]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
[power]
mode     = "func"
workload = "case=workload"
