# ==========================================================================
# common.tcl
# Settings, views and procedures shared by the stages
# ==========================================================================

source flow/config.tcl

set build   $::env(FLOW_DIR)
set reports $build/reports
set views   $build/views
file mkdir $reports

# A development run beside another may pin a smaller count
if {[info exists ::env(FLOW_THREADS)]} {
  set flow_threads $::env(FLOW_THREADS)
}
set_thread_count $flow_threads

# --------------------------------------------------------------------------
# Timing views
# --------------------------------------------------------------------------
# The SRAMs have a typical view only, which stands in at every corner.
proc read_timing_views {corners} {
  global flow_cell_lib flow_macros views
  set corner_args {}
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    read_liberty {*}$corner_args [format $flow_cell_lib $corner]
    foreach macro $flow_macros {
      read_liberty {*}$corner_args $views/$macro.lib
    }
  }
}

# --------------------------------------------------------------------------
# Wire parasitics for placement estimates
# --------------------------------------------------------------------------
proc set_wire_parasitics {} {
  global place_layer_rc place_via_rc place_signal_layers place_clock_layers
  foreach {layer resistance capacitance} $place_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach {via resistance} $place_via_rc {
    set_layer_rc -via $via -resistance $resistance
  }
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met4
  set_routing_layers -signal $place_signal_layers -clock $place_clock_layers
}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
