# ==========================================================================
# grt.tcl
# Global routing, routed timing repair and antennas
# ==========================================================================

source flow/scripts/common.tcl

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------
# Hold is repaired in a session of its own with the fast corner alone. With
# both corners loaded, axi_clk takes the slow corner's latency up to its
# gate at the fast corner too, so core_clk to axi_clk paths read about
# 0.8 ns short of hold that they are not, and the repair put delay cells on
# clock gate enables that need their setup margin. Setup, the design rules
# and the antennas are repaired with both corners.
if {![info exists ::env(GRT_STEP)]} {
  set openroad [info nameofexecutable]
  foreach step {setup hold finish} {
    exec env GRT_STEP=$step $openroad -no_init -exit \
      -log $build/logs/grt_$step.log [info script] > /dev/null
  }
  puts [exec cat $reports/grt_area.rpt]
  puts [exec cat $reports/grt_timing.rpt]
  exit
}
set step $::env(GRT_STEP)
set input [dict get {setup cts hold grt_setup finish grt_hold} $step]
read_db $build/$input.odb
set block [ord::get_db_block]

# The clock tree stage leaves a fast-corner copy of each SRAM view under its
# own library name.
set corners $cts_corners
if {$step eq "hold"} {
  set corners [lrange $cts_corners end end]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args {}
  if {[llength $corners] > 1} {
    set corner_args [list -corner $corner]
  }
  read_liberty {*}$corner_args [format $flow_cell_lib $corner]
  foreach macro $flow_macros {
    set view $views/$macro.$corner.lib
    if {![file exists $view] || [llength $corners] == 1} {
      set view $views/$macro.lib
    }
    read_liberty {*}$corner_args $view
  }
}

set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_wire_parasitics
set_dont_use $flow_dont_use

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
# Signals stay on met1 to met4, as met5 carries power only. The adjustments
# apply here alone, since the placer would read them as cell inflation.
set_routing_layers -signal $grt_signal_layers -clock $grt_clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $reports/grt_congestion_$step.rpt -verbose

# --------------------------------------------------------------------------
# Setup and design rules
# --------------------------------------------------------------------------
# Each repair is followed by legalization and a reroute of the nets it
# changed. Setup is bounded in passes and in the share of failing endpoints,
# since part of the miss comes from the clock trees.
if {$step eq "setup"} {
  estimate_parasitics -global_routing

  # repair_design skips nets under case analysis. scan_mode is lifted for
  # it, because the tree stage moves the root muxes that its long net
  # reaches.
  unset_case_analysis [get_ports scan_mode]
  repair_design
  set_case_analysis 0 [get_ports scan_mode]

  global_route -start_incremental
  detailed_placement -max_displacement $place_max_displacement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $grt_setup_margin -skip_buffer_removal \
    -repair_tns $grt_setup_tns_percent -max_passes $grt_setup_passes

  global_route -start_incremental
  detailed_placement -max_displacement $place_max_displacement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

  write_db $build/grt_setup.odb
  exit
}

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
if {$step eq "hold"} {
  estimate_parasitics -global_routing
  repair_timing -hold -hold_margin $grt_hold_margin \
    -max_buffer_percent $grt_hold_buffer_percent -max_passes $grt_hold_passes

  global_route -start_incremental
  detailed_placement -max_displacement $place_max_displacement
  global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt

  sta::redirect_file_begin $reports/grt_hold.rpt
  report_checks -path_delay min -group_path_count 5 -format end
  sta::redirect_file_end
  write_db $build/grt_hold.odb
  exit
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The capture flops' dout nets are dont_touch, which stopped the repair
# (ODB-0373). The flag is lifted for it and set again after, because a
# jumper keeps their wire single and short.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# Diodes beside the SRAM data faces fall in the capture fences, where the
# legalizer admits no other cell, and 175 of them found no site (DPL-0036).
# The fences are lifted for the repair and set again after, and every diode
# that landed in one joins its group.
set fences {}
foreach region [$block getRegions] {
  set name [$region getName]
  set box [lindex [$region getBoundaries] 0]
  lappend fences [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getRegionInsts]]
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The legalizer pads only the cell it moves, so diodes take a site of space
# themselves to stay clear of conb_1.
set_placement_padding -masters $grt_diode_cell -left 1 -right 1
repair_antennas $grt_diode_cell -iterations $grt_antenna_iterations \
  -ratio_margin $grt_antenna_margin

foreach fence $fences {
  lassign $fence name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $grt_diode_cell} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      lappend members $inst
    }
  }
  foreach inst [lsort -unique $members] {
    $region addInst $inst
    $group addInst $inst
  }
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Diodes load long nets that were close to the 1 ns transition limit, and
# 565 diode pins broke it, so the design rules are repaired once more.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

global_route -start_incremental
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_diodes.rpt

check_antennas -report_file $reports/grt_antenna.rpt
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
global_connect
check_placement -verbose
write_db $build/grt.odb.tmp
file rename -force $build/grt.odb.tmp $build/grt.odb
write_guides $build/grt.guide

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
tee -file $reports/grt_area.rpt -quiet report_design_area

set timing $reports/grt_timing.rpt
set fh [open $timing w]
puts $fh "Timing after global routing, propagated clocks, global-route parasitics"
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

puts [exec cat $reports/grt_area.rpt]
puts [exec cat $timing]
