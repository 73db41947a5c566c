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
# The fences are lifted for the repair and set again after, and every diode,
# antenna buffer or shared tie cell that landed in one joins its group.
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

# SRAM tie-offs. The tied pins of one macro face and one value share one
# net, whose gates add up, from the tie cell nearest to them, moved beside
# the pin closest to their centre. A macro's outer face lies in its halo at
# the core edge, where no row can hold a diode. A net shared across faces
# can reach its tie cell and diodes from there only through met4, which
# leaves its met3 with the limit of a net without diffusion. A tie cell has
# no diffusion in the views, so each tie-off net also gets a diode beside
# its tie cell.
global_route -start_incremental
set moved_ties {}
set tie_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set ties [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set edges [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
                 south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
    set face ""
    foreach {edge distance} $edges {
      if {$face eq "" || $distance < $nearest} {
        set face $edge
        set nearest $distance
      }
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq [lindex $synth_tie_cell 0]} {
        dict lappend ties "$face [[$other getMTerm] getName]" [list $iterm $net [$other getInst]]
      }
    }
  }
  dict for {key members} $ties {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [[lindex $member 0] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set kept ""
    set anchor ""
    foreach member $members {
      lassign $member iterm net tie
      lassign [$iterm getAvgXY] found x y
      lassign [$tie getLocation] tie_x tie_y
      set tie_distance [expr {abs($x - $tie_x) + abs($y - $tie_y)}]
      set centre_distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$kept eq "" || $tie_distance < [lindex $kept 3]} {
        set kept [list $iterm $net $tie $tie_distance]
      }
      if {$anchor eq "" || $centre_distance < [lindex $anchor 2]} {
        set anchor [list $x $y $centre_distance]
      }
    }
    lassign $kept kept_iterm kept_net kept_tie
    foreach member $members {
      lassign $member iterm net tie
      if {$net eq $kept_net} {
        continue
      }
      $iterm disconnect
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      $iterm connect $kept_net
    }
    lassign $anchor x y
    $kept_tie setLocation $x $y
    $kept_tie setPlacementStatus PLACED
    lappend moved_ties $kept_tie

    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $grt_diode_cell] tie_diode_[llength $moved_ties]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $kept_net
    lappend tie_diodes $diode
  }
}
puts "SRAM tie-offs: [llength $moved_ties] shared tie cells, [llength $tie_diodes] diodes"
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_ties.rpt

# Jumpers first. They lift vertical met1 and met2 runs to met4, but a
# horizontal met3 run has no routing layer above it to hop to. The diode
# cell's pin has no gate area in the views, so a diode counts as diffusion
# alone, as in the GDS.
repair_antennas $grt_diode_cell -iterations $grt_jumper_iterations \
  -ratio_margin $grt_antenna_margin -jumper_only
check_antennas -report_file $reports/grt_antenna_jumpers.rpt

# Gate areas of the views' input pins (um2)
set gate_area [dict create]
foreach lef [glob $views/*.lef] {
  set fh [open $lef]
  foreach line [split [read $fh] \n] {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      continue
    }
    if {[regexp {^\s*PIN (\S+)} $line -> pin_name]} {
      continue
    }
    if {[regexp {^\s*ANTENNAGATEAREA ([0-9.]+)} $line -> area]} {
      dict set gate_area $master/$pin_name $area
    }
  }
  close $fh
}

# Worst side-area ratio and its limit for each pin
set worst [dict create]
set fh [open $reports/grt_antenna_jumpers.rpt]
foreach line [split [read $fh] \n] {
  if {[regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
    continue
  }
  if {[regexp {^\s*Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    continue
  }
  if {[regexp {^\s*Required ratio:\s+([0-9.]+)\s+\(Side area\)\s+\(VIOLATED\)} $line -> limit]} {
    if {![dict exists $worst $pin_name] || $ratio / $limit > [lindex [dict get $worst $pin_name] 0]} {
      dict set worst $pin_name [list [expr {$ratio / $limit}] $ratio $limit $master]
    }
  }
}
close $fh

# A diode raises a metal's limit by 400 per um2 of diffusion, and the first
# one lifts a net without any from 400 to 2,774. A wire that needs more than
# a few diodes ends instead at a buffer placed beside its gate, sized so
# that its larger input gate holds the ratio with the diodes allowed. Clock
# nets are left to the diodes, so that the trees keep their cells, and a net
# from a port has no buffer to spare the gate.
set diode_area 0.4347
set antenna_buffers {}
set buffer_index 0
global_route -start_incremental
dict for {pin_name entry} $worst {
  lassign $entry excess ratio limit master
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }

  set diffusion [expr {$limit > 400.5 ? 0.0225 + ($limit - 2609.0) / 400.0 : 0.0}]
  set allowed [expr {2609.0 + 400.0 * ($diffusion + $grt_antenna_diodes * $diode_area - 0.0225)}]
  set target [expr {(1.0 - $grt_antenna_margin / 100.0) * $allowed}]
  if {$ratio <= $target} {
    continue
  }
  set side_area [expr {$ratio * [dict get $gate_area $master/[[$iterm getMTerm] getName]]}]
  set cell [lindex $grt_antenna_buffers end]
  foreach candidate $grt_antenna_buffers {
    if {[dict get $gate_area $candidate/A] * $target >= $side_area} {
      set cell $candidate
      break
    }
  }
  lassign [$iterm getAvgXY] found x y
  incr buffer_index
  if {[catch {insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] -location [list [to_um $x] [to_um $y]] \
                -buffer_name antenna_buffer_$buffer_index -net_name antenna_net_$buffer_index} buffer]} {
    puts "Antenna buffer for $pin_name not inserted: $buffer"
    continue
  }
  lappend antenna_buffers [sta::sta_to_db_inst $buffer]
}
puts "Antenna buffers: [llength $antenna_buffers] inserted"
detailed_placement -max_displacement $place_max_displacement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_buffers.rpt

repair_antennas $grt_diode_cell -iterations $grt_antenna_iterations \
  -ratio_margin $grt_antenna_margin

foreach fence $fences {
  lassign $fence name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $grt_diode_cell && $inst ni $antenna_buffers
        && $inst ni $moved_ties} {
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
