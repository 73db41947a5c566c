# ==========================================================================
# eco_shift.tcl
# Shift-mode session of the ECO stage
# ==========================================================================

# eco.tcl runs this session with ECO_MODE=shift and supplies the procedures.
# ECO_STEP=repair writes the edits for the functional session to replay, and
# ECO_STEP=check times the finished ECO database.
set step $::env(ECO_STEP)
if {$step eq "repair"} {
  read_db $build/route.odb
  read_eco_views $build/route.spef
} else {
  read_db $build/eco.odb
  read_eco_views $build/eco.spef
}
set block [ord::get_db_block]
read_mode_sdc constraints/shift.sdc

if {$step eq "check"} {
  report_mode $reports/eco_shift_after.rpt "Shift mode after the ECO, extracted parasitics"
  return
}
report_mode $reports/eco_shift_before.rpt "Shift mode before the ECO, extracted parasitics"
set before [netlist_snapshot $block]
set_wire_parasitics
set_dont_use $flow_dont_use

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
repair_timing -hold -hold_margin $eco_shift_hold_margin \
  -max_buffer_percent $eco_hold_buffer_percent -max_passes $eco_hold_passes -verbose
report_removal "after repair_timing -hold"

# --------------------------------------------------------------------------
# Removal
# --------------------------------------------------------------------------
# The hold repair counts removal checks too. Reset pins that it leaves short
# get a delay cell ahead of them, by driving net and one a round, until none
# misses by more than the margin at either corner.
set round 0
while {$round < $eco_removal_rounds} {
  set groups [removal_misses $eco_shift_hold_margin]
  if {![dict size $groups]} {
    break
  }
  incr round
  set index 0
  dict for {net pins} $groups {
    set name eco_removal_${round}_[incr index]
    insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $eco_removal_cell \
      -buffer_name $name -net_name ${name}_net
    puts "Removal round $round: $name ahead of [llength $pins] pins of [get_full_name $net]"
  }
}
report_removal "after $round padding rounds"

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
write_edits $before [netlist_snapshot $block] $build/eco_shift_edits.tcl
report_mode $reports/eco_shift_repaired.rpt "Shift mode after repair, edited nets not extracted"
