# ==========================================================================
# views.tcl
# Abstract, netlist, parasitics, timing models and SDC
# ==========================================================================

source flow/scripts/common.tcl

set handoff $build/handoff
file mkdir $handoff $build/logs
read_db $build/final.odb

# Timing models and SDCs are written by sessions that run this script again
# with VIEWS_CORNER or VIEWS_MODE set. With several corners loaded, the fast
# model takes the slow corner's delays.
proc run_session {name variable value} {
  global build
  set ::env($variable) $value
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  exec $openroad -no_init -exit -log $build/logs/views_$name.log [info script] >/dev/null 2>@ stderr
  unset ::env($variable)
}

proc read_spef_all {corners} {
  global handoff flow_top
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $handoff/$flow_top.spef
    }
  } else {
    read_spef $handoff/$flow_top.spef
  }
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  read_liberty [format $flow_cell_lib $corner]
  foreach macro $flow_macros {
    read_liberty $views/$macro.lib
  }

  read_spef_all [list $corner]

  # Port drivers are left out of the model, because write_timing_model would
  # count the driving cell into every arc from a port, the clocks included.
  set fh [open [dict get $views_modes func]]
  set text [read $fh]
  close $fh
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text
  set model_sdc $build/views_model_$corner.sdc
  set fh [open $model_sdc w]
  puts -nonewline $fh $text
  close $fh

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name ${flow_top}_$corner -cell_name $flow_top \
    $handoff/${flow_top}_$corner.lib
  exit
}

# --------------------------------------------------------------------------
# SDC of one mode
# --------------------------------------------------------------------------
# Port budgets are taken from the extracted clock arrivals at both corners.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  define_corners {*}$cts_corners
  foreach corner $cts_corners {
    read_liberty -corner $corner [format $flow_cell_lib $corner]
    foreach macro $flow_macros {
      set view $views/$macro.$corner.lib
      if {![file exists $view]} {
        set view $views/$macro.lib
      }
      read_liberty -corner $corner $view
    }
  }
  read_spef_all $cts_corners
  set ::clock_tree_built 1
  read_sdc [dict get $views_modes $mode]
  set_propagated_clock [all_clocks]
  write_sdc $handoff/$mode.sdc
  exit
}

# --------------------------------------------------------------------------
# Abstract and netlist
# --------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $handoff/$flow_top.lef
file copy -force $build/final.v $handoff/$flow_top.v

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route_rcx_rules
write_spef $handoff/$flow_top.spef

# --------------------------------------------------------------------------
# Timing models and SDCs
# --------------------------------------------------------------------------
foreach corner $cts_corners {
  run_session $corner VIEWS_CORNER $corner
}
foreach mode [dict keys $views_modes] {
  run_session $mode VIEWS_MODE $mode
}

puts "Views in $handoff:"
foreach path [lsort [glob $handoff/*]] {
  puts [format "  %-40s %10d" [file tail $path] [file size $path]]
}
