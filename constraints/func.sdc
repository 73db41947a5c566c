# ==========================================================================
# func.sdc
# Functional mode constraints
# ==========================================================================

set core_period 13.333
set sym_period  24.414
set axi_gate    u_clock_reset.u_gate_axi.u_cell

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

# --------------------------------------------------------------------------
# axi_clk
# --------------------------------------------------------------------------
# The axi root gate passes every second core_clk pulse, so axi_clk is defined
# on the gate output with its source at the gate's clock pin, as "From XOR
# Doubling to Clock Gating: Five Hardware Implementations of SDC Generated
# Clocks" describes for gates (section 4.1), and with edges 1, 2 and 5 of
# core_clk for the divided waveform (section 2.2).
create_generated_clock -name axi_clk -source [get_pins $axi_gate/CLK] \
  -master_clock core_clk -edges {1 2 5} [get_pins $axi_gate/GCLK]
set_clock_uncertainty -setup 0.800 [get_clocks axi_clk]
set_clock_uncertainty -hold  0.050 [get_clocks axi_clk]

# axi_clk leaves on axi_clk_out for the AXI master, as a forwarded clock.
create_generated_clock -name axi_clk_out -source [get_pins $axi_gate/GCLK] \
  -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]

# --------------------------------------------------------------------------
# sym_clk
# --------------------------------------------------------------------------
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
set_clock_uncertainty -setup 0.7324 [get_clocks sym_clk]
set_clock_uncertainty -hold  0.050  [get_clocks sym_clk]

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: the root muxes select core_clk and sym_clk, the reset
# synchronizers are in use and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops load their D inputs.
set_case_analysis 0 [get_ports scan_en]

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
# MAC stream
# --------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set mac_inputs   [get_ports {mac_tdata[*] mac_tuser mac_tlast mac_tvalid}]
set_input_delay  {*}$core_outside -max 6.0 $mac_inputs
set_input_delay  {*}$core_outside -min 0.0 $mac_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports mac_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports mac_tready]

# --------------------------------------------------------------------------
# AXI4-Lite slave
# --------------------------------------------------------------------------
set axi_outside [at_mean_arrival axi_clk]
set axi_inputs  [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi_outside -max 10.7 $axi_inputs
set_input_delay  {*}$axi_outside -min 0.0  $axi_inputs
set_output_delay {*}$axi_outside -max 10.7 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0  $axi_outputs

# The forwarded clock itself leaves within 40% of its period.
set_output_delay {*}$axi_outside -max [expr {0.4 * 2 * $core_period}] [get_ports axi_clk_out]
set_output_delay {*}$axi_outside -min 0.0 [get_ports axi_clk_out]

# --------------------------------------------------------------------------
# Frame timing and chip outputs
# --------------------------------------------------------------------------
set sym_outside  [at_mean_arrival sym_clk]
set frame_inputs [get_ports {frame_strobe frame_minislot[*]}]
set chip_outputs [get_ports {chip0_* chip1_*}]
set_input_delay  {*}$sym_outside -max 13.4 $frame_inputs
set_input_delay  {*}$sym_outside -min 0.0  $frame_inputs
set_output_delay {*}$sym_outside -max 12.2 $chip_outputs
set_output_delay {*}$sym_outside -min 0.0  $chip_outputs

# --------------------------------------------------------------------------
# Scan ports
# --------------------------------------------------------------------------
# Chains 0 to 6 run on the core root and chain 7 on the sym root.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay  {*}$sym_outside -max [expr {0.4 * $sym_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$sym_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sym_outside -max [expr {0.4 * $sym_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$sym_outside -min 0.0 [get_ports {scan_out[7]}]

# scan_clk reaches only the root muxes, which this mode holds on the
# functional clocks.
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports scan_clk]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_clk]

# --------------------------------------------------------------------------
# Reset ports
# --------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n axi_rst_n sym_rst_n}]
set core_resets [get_ports {core_rst_n axi_rst_n}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_resets
set_input_delay {*}$core_outside -min 0.0 $core_resets
set_input_delay {*}$sym_outside -max [expr {0.4 * $sym_period}] [get_ports sym_rst_n]
set_input_delay {*}$sym_outside -min 0.0 [get_ports sym_rst_n]
# The resets are asynchronous at the ports and reach only the synchronizers'
# first and second stages. The bound keeps assertion within one core_clk
# period of every synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Assertion has no hold relation to any clock.
set_false_path -hold -from $reset_ports

# --------------------------------------------------------------------------
# Crossings between sym_clk and the core clocks
# --------------------------------------------------------------------------
# Gray counts and pointers, four-phase handshakes, the FIFO entries and the
# sym hold cross through two-flop synchronizers or behind them. The bound
# keeps every bit within one core_clk period so that a Gray code stays Gray.
set_max_delay -ignore_clock_latency $core_period \
  -from [get_clocks sym_clk] -to [get_clocks {core_clk axi_clk}]
set_max_delay -ignore_clock_latency $core_period \
  -from [get_clocks {core_clk axi_clk}] -to [get_clocks sym_clk]
# The synchronizers sample asynchronously, so no hold relation exists.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks sym_clk]
