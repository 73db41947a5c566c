# ==========================================================================
# flow.sdc
# Implementation constraints: functional mode with scan_en free
# ==========================================================================

source constraints/func.sdc

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# The flow leaves scan_en free so that the scan enable and the chain links
# get setup and hold repair on the functional trees, which the shift mode
# shares behind the root muxes. Sign-off holds scan_en in each mode.
unset_case_analysis [get_ports scan_en]

# One delay on core_clk. The sym flops see scan_en through the core to sym
# bound.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable
