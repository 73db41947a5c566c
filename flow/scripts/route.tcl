# ==========================================================================
# route.tcl
# Detailed routing and antenna repair
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/grt.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
# The router follows the guides stored with the global route.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set route_args [list \
  -droute_end_iter $route_end_iteration \
  -output_drc $reports/route_drc.rpt \
  -verbose 1]

detailed_route {*}$route_args

# Clean routing before any diode, kept as a fallback. A later session cannot
# take the antenna rounds up from it, because the router then finds reset
# pins without access points (DRT-1231).
write_db $build/route_first.odb

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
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

set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# No conb_1 padding is set here. The legalizer pads only the cell that it
# moves, so a diode still landed against a conb_1 and the padding check then
# failed (DPL-0033). The diode cell has no poly and no npc, so the pair is
# clean.
set round 0
while {[check_antennas] > 0 && $round < $route_antenna_rounds} {
  incr round
  puts "Antenna round $round"
  if {[catch {repair_antennas $route_diode_cell -iterations $route_antenna_iterations \
                -ratio_margin $route_antenna_margin} inserted]} {
    puts "Antenna repair stopped: $inserted"
    break
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$route_args
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

foreach fence $fences {
  lassign $fence name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $route_diode_cell} {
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

check_antennas -report_file $reports/route_antenna.rpt

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
# A placement error leaves the routed database behind as route.odb.tmp.
global_connect
write_db $build/route.odb.tmp
check_placement -verbose
file rename -force $build/route.odb.tmp $build/route.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
tee -file $reports/route_area.rpt -quiet report_design_area
puts [exec cat $reports/route_area.rpt]

# Routed timing from extracted parasitics, both corners in one session. The
# fast corner reads the SRAM copies that the clock tree stage left.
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
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route_rcx_rules
write_spef $build/route.spef
foreach corner $cts_corners {
  read_spef -corner $corner $build/route.spef
}

set timing $reports/route_timing.rpt
set fh [open $timing w]
puts $fh "Timing after detailed routing, propagated clocks, extracted parasitics"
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

puts [exec cat $timing]
