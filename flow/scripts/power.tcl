# ==========================================================================
# power.tcl
# Netlist export and activity-based power at typical
# ==========================================================================
#
# Run by scripts/idle_power.py, which sets the POWER_* variables.

source flow/config.tcl

set power_corner tt_025C_1v80

read_db $::env(POWER_ODB)

# --------------------------------------------------------------------------
# Netlist for simulation
# --------------------------------------------------------------------------
# Tap, fill and decap cells have supply pins only and no model.
if {[info exists ::env(POWER_NETLIST)]} {
  write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*
                               sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_*} \
    $::env(POWER_NETLIST)
  exit
}

set_thread_count 4

# --------------------------------------------------------------------------
# Views and parasitics
# --------------------------------------------------------------------------
read_liberty [format $flow_cell_lib $power_corner]
foreach macro $flow_macros {
  read_liberty $flow_macro_dir/lib/${macro}_$flow_macro_corner.lib
}
read_sdc constraints/func.sdc

# Extracted parasitics where the routed database has them, else placement
# estimates
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  foreach {layer resistance capacitance} $place_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $place_via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Activity and power
# --------------------------------------------------------------------------
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

puts "POWER annotation"
report_activity_annotation
puts "POWER groups"
report_power -digits 6
exit
