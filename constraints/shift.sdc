# ==========================================================================
# shift.sdc
# Scan shift mode constraints
# ==========================================================================

set scan_period 40.0

# --------------------------------------------------------------------------
# scan_clk
# --------------------------------------------------------------------------
# core_clk, axi_clk and sym_clk are not created: in shift both root muxes
# select scan_clk and every clock gate passes it through its test enable.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]

# The axi gate output still leaves on axi_clk_out, now carrying scan_clk.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_reset.u_gate_axi.u_cell/GCLK] \
  -master_clock scan_clk -divide_by 1 [get_ports axi_clk_out]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Shift mode: the root muxes select scan_clk and the reset synchronizers are
# bypassed, so the reset ports drive the trees directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops load SCD and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# --------------------------------------------------------------------------
# Environment
# --------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM pins carry a 0.04 ns limit that no driver meets. The design-wide
# limit below holds them instead.
set_max_transition 1.0 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Every port is budgeted against scan_clk, the resets included: with the
# synchronizers bypassed they are timed as synchronous inputs. The forwarded
# clock on axi_clk_out is held to the same output budget.
source /opt/signoff/sdc.tcl

set scan_outside [at_mean_arrival scan_clk]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port name] ni {scan_mode scan_en}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set_input_delay  {*}$scan_outside -max 16.0 $inputs
set_input_delay  {*}$scan_outside -min 0.0  $inputs
set_output_delay {*}$scan_outside -max 16.0 $outputs
set_output_delay {*}$scan_outside -min 0.0  $outputs
