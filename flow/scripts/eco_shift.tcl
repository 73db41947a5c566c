# ==========================================================================
# eco_shift.tcl
# Shift-mode session of the ECO stage
# ==========================================================================

# eco.tcl runs this session with ECO_MODE=shift and supplies the procedures.
# ECO_STEP=repair writes the edits for the functional session to replay, and
# ECO_STEP=check times the finished ECO database.
set step $::env(ECO_STEP)
if {$step eq "check"} {
  read_db $build/eco.odb
  read_eco_views eco $cts_corners
} else {
  read_db $build/route.odb
  read_eco_views route $cts_corners
}
set block [ord::get_db_block]
read_mode_sdc constraints/shift.sdc

if {$step eq "check"} {
  report_mode $reports/eco_shift_after.rpt "Shift mode after the ECO, extracted parasitics"
  return
}
# ECO_STEP=final repairs hold again on all functional edits, which can take
# delay out of shift paths (an input path missed by 0.021 ns at ff in run
# r18 after the design repair resized its buffer).
if {$step eq "final"} {
  set original [netlist_snapshot $block]
  foreach file $::env(ECO_EDITS) {
    source $file
  }
  global_connect
  set before [netlist_snapshot $block]
  set_wire_parasitics
  estimate_parasitics -placement
  restore_extraction route $original
  report_mode $reports/eco_shift_final_before.rpt \
    "Shift mode on the functional edits, edited nets estimated"
  set_dont_use $flow_dont_use
  hold_scan_clk_nets
  trim_reset_port_pads $eco_reset_ports $eco_removal_ladder $eco_shift_hold_margin

  # replace_cell leaves the estimate stale (EST-0104)
  estimate_parasitics -placement
  restore_extraction route $original
  pad_short_pins removal 0.0 $eco_removal_rounds eco_removal_final
  repair_timing -hold -hold_margin $eco_shift_final_margin \
    -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -verbose
  pad_short_pins hold 0.0 $eco_removal_rounds eco_shift_hold_final
  legalize_changes $before
  write_edits $before [netlist_snapshot $block] $build/eco_shift_final_edits.tcl \
    "shift-mode session on the functional edits"
  report_mode $reports/eco_shift_final.rpt "Shift mode after its final repair, edited nets estimated"
  return
}

report_mode $reports/eco_shift_before.rpt "Shift mode before the ECO, extracted parasitics"
set before [netlist_snapshot $block]
set_wire_parasitics
set_dont_use $flow_dont_use

# --------------------------------------------------------------------------
# Removal, then hold
# --------------------------------------------------------------------------
# Removal misses get delay cells ahead of the missing pins alone, before
# the hold repair, which counts removal checks too but buffers at the
# driver. In run r28 it put its cell at sym_rst_n, ahead of the bypass mux
# input as well as the synchronizer's reset pins, and the functional bound
# on that input then missed by 0.62 ns at ss.
report_removal "before repair"
set round [pad_short_pins removal $eco_shift_hold_margin $eco_removal_rounds eco_removal]
report_removal "after $round padding rounds"
repair_timing -hold -hold_margin $eco_shift_hold_margin \
  -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -verbose
report_removal "after repair_timing -hold"
pad_short_pins hold 0.0 $eco_removal_rounds eco_shift_hold

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
write_edits $before [netlist_snapshot $block] $build/eco_shift_edits.tcl "shift-mode session"
report_mode $reports/eco_shift_repaired.rpt "Shift mode after repair, edited nets not extracted"
