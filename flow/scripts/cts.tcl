# ==========================================================================
# cts.tcl
# Clock trees, post-tree timing repair and legalization
# ==========================================================================

source flow/scripts/common.tcl

# --------------------------------------------------------------------------
# Views at the slow and fast corners
# --------------------------------------------------------------------------
# The SRAMs' typical view serves both corners. The fast corner reads a copy
# under another library name, because a second library of the same name is
# dropped (STA-1140).
proc read_repair_views {} {
  global flow_cell_lib flow_macros views cts_corners
  define_corners {*}$cts_corners
  foreach corner $cts_corners {
    read_liberty -corner $corner [format $flow_cell_lib $corner]
    foreach macro $flow_macros {
      set view $views/$macro.lib
      if {$corner ne [lindex $cts_corners 0]} {
        set fh [open $view]
        set text [read $fh]
        close $fh
        regsub {library\s*\(\s*"?([^)"]+)"?\s*\)} $text "library (\\1_$corner)" text
        set view $views/$macro.$corner.lib
        set fh [open $view w]
        puts -nonewline $fh $text
        close $fh
      }
      read_liberty -corner $corner $view
    }
  }
}

read_db $build/scan.odb
read_repair_views
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use $flow_dont_use
source flow/scripts/clock_tree.tcl

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
# Hold is left to the global-route stage, which repairs it with the fast
# corner alone.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair_design skips nets under case analysis. scan_mode is lifted for it,
# because the tree stage moves the root muxes that its long net reaches.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
join_fences
legalize_tree
optimize_mirroring
check_placement -verbose
puts "Placement check passed"
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
global_connect
write_db $build/cts.odb.tmp
file rename -force $build/cts.odb.tmp $build/cts.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
tee -file $reports/cts_area.rpt -quiet report_design_area

set timing $reports/cts_timing.rpt
set fh [open $timing w]
puts $fh "Timing after the clock tree, propagated clocks, placement parasitics"
close $fh
sta::redirect_file_append_begin $timing
foreach corner $cts_corners {
  puts "== setup at $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end
  puts "== hold at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts [exec cat $reports/cts_area.rpt]
puts [exec cat $timing]
