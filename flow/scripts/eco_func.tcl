# ==========================================================================
# eco_func.tcl
# One-corner functional session of the ECO stage
# ==========================================================================

# eco.tcl runs this session with ECO_MODE=func, ECO_CORNER and ECO_STEP,
# and supplies the procedures. ECO_STEP=setup repairs setup and hold,
# ECO_STEP=hold repairs hold only, each on the edits named in ECO_EDITS,
# and ECO_STEP=check times the finished ECO database.
set step   $::env(ECO_STEP)
set corner $::env(ECO_CORNER)

if {$step eq "check"} {
  read_db $build/eco.odb
  read_eco_views eco [list $corner]
  read_mode_sdc constraints/func.sdc
  report_mode $reports/eco_func_after_$corner.rpt \
    "Functional mode after the ECO at $corner, extracted parasitics"
  return
}

# ECO_STEP=slew splits the nets over the slew limit on the routed ECO
# database, with scan_mode and scan_en lifted as in the design repair, and
# leaves their wires to route again.
if {$step eq "slew"} {
  read_db $build/eco.odb
  set block [ord::get_db_block]
  read_eco_views eco [list $corner]
  read_mode_sdc constraints/func.sdc
  set before [netlist_snapshot $block]
  set_dont_use [concat $flow_dont_use $eco_dont_use]
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
  foreach {layer adjustment} $grt_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  unset_case_analysis [get_ports {scan_mode scan_en}]
  report_check_types -max_slew -violators
  set split [split_slow_nets $eco_split_buffer eco_slew_$::env(ECO_ROUND)]
  incr split [split_slow_clock_nets $eco_slew_limit $eco_clock_split_margin eco_slew_clock_$::env(ECO_ROUND)]
  legalize_changes $before
  check_placement -verbose

  lassign [changed_since $before $block] changed_cells changed_nets
  foreach name $changed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_slew_congestion.rpt
  write_edits $before [netlist_snapshot $block] $build/eco_slew_$::env(ECO_ROUND)_edits.tcl \
    "slew round $::env(ECO_ROUND)"
  write_db $build/eco_slew_placed.odb
  set channel [open $build/eco_slew_split.txt w]
  puts $channel $split
  close $channel
  return
}

read_db $build/route.odb
set block [ord::get_db_block]
set original [netlist_snapshot $block]
read_eco_views route [list $corner]
read_mode_sdc constraints/func.sdc
report_mode $reports/eco_func_before_$corner.rpt \
  "Functional mode before the ECO at $corner, extracted parasitics"

# --------------------------------------------------------------------------
# Earlier edits
# --------------------------------------------------------------------------
foreach file $::env(ECO_EDITS) {
  source $file
}
global_connect
set before [netlist_snapshot $block]

# Edited nets have no extracted parasitics, so they take placement
# estimates, and the rest are read from the extraction again.
set_wire_parasitics
estimate_parasitics -placement
restore_extraction route $original

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
set_dont_use [concat $flow_dont_use $eco_dont_use]
hold_scan_clk_nets

# The shift session's delay cells stay as they are. In run r29 the setup
# repair resized the removal cell ahead of the sym reset synchronizer to a
# faster one, the final shift session put a second cell there, and the
# functional bound on those reset pins then missed by 1.11 ns at ss.
set shift_cells {}
set channel [open $build/eco_shift_edits.tcl]
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "eco_cell"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      lappend shift_cells $inst
    }
  }
}
close $channel

# The repair estimates every net that it touches from placement, a resized
# driver's too, and read 0.43 ns better than the extraction on the same
# netlist (run r18: +0.011 against -0.421 ns). After each round the nets
# that kept their pins take the extraction back, and the next round starts
# from that.
if {$step eq "setup"} {
  for {set round 1} {$round <= $eco_setup_rounds} {incr round} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal \
      -max_passes $eco_setup_passes -verbose
    restore_extraction route $original
    set worst [sta::worst_slack_cmd max]
    puts [format "Setup round %d: worst slack %.3f ns with extracted nets" $round [expr {$worst * 1e9}]]
    if {$worst >= $eco_setup_goal * 1e-9} {
      break
    }
  }
}
repair_timing -hold -hold_margin $eco_hold_margin \
  -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -verbose
pad_short_pins hold 0.0 $eco_removal_rounds eco_hold_$step

# Reset pins short of removal get delay cells too, with a margin for the
# reroute. The clock edge session moved the clock leaves of 12 AXI data and
# address registers in run r19, which then missed removal at ss by up to
# 0.069 ns after the reroute, and the hold repair had left them.
pad_short_pins removal $eco_func_removal_margin $eco_removal_rounds eco_removal_$step
legalize_changes $before
foreach inst $shift_cells {
  $inst setDoNotTouch 0
}

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
write_edits $before [netlist_snapshot $block] $build/eco_func_${corner}_edits.tcl \
  "functional session at $corner"
report_mode $reports/eco_func_repaired_$corner.rpt \
  "Functional mode at $corner after repair, edited nets estimated"
