# ==========================================================================
# place.tcl
# Timing-driven placement, repair and legalization
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/pdn.odb
read_timing_views $place_corner
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use $flow_dont_use
set_dont_use $place_dont_use
set block [ord::get_db_block]

# Clocks are ideal until the tree stage. The clock gates' pins are given the
# early latency that the tree will give them and the registers' and SRAMs'
# pins the late one, so that timing-driven placement and repair see the
# paths into gate enables as the tree stage will time them.
set_clock_latency $place_leaf_latency [get_clocks {core_clk axi_clk}]
set_clock_latency $place_gate_latency \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__*lclkp*"] -filter "name == CLK"]
set_clock_latency $place_leaf_latency [all_registers -edge_triggered -clock_pins]
set_clock_latency $place_leaf_latency \
  [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram*"] -filter "name =~ clk*"]

# Each read capture flop keeps a single short wire from its dout0 pin.
set capture_flops {}
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    [[$inst findITerm D] getNet] setDoNotTouch 1
    lappend capture_flops $inst
  }
}

# Global placement diverges on a fence whose cells are all fixed (GPL-0304),
# so the fences are lifted for it and put back before legalization.
proc lift_fences {} {
  global block
  set fences {}
  foreach region [$block getRegions] {
    set boxes {}
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set insts [$region getRegionInsts]
    lappend fences [list [$region getName] [$region getRegionType] $boxes $insts]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    foreach inst $insts {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  return $fences
}

proc restore_fences {fences} {
  global block
  foreach fence $fences {
    lassign $fence name type boxes insts
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    foreach box $boxes {
      odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $region addInst $inst
      $group addInst $inst
    }
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# The cells are spread once without the pins, which are then placed along
# their edge regions nearest to their logic.
set fences [lift_fences]

# The tree stage puts its root gates, group buffers and trunk buffers, about
# 13,000 um2, within 150 um of the core centre. Placed into logic at 48%
# there (run r21), they raised the window to 70% and up to 83% in 40 um
# bins, where both detailed routes spent most of their iterations. The
# placer leaves room for them behind a partial blockage, which is removed
# ahead of legalization.
set core [$block getCoreArea]
lassign $place_cluster_reserve reserve_width reserve_height
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reserve [odb::dbBlockage_create $block \
  [expr {$center_x - [to_dbu [expr {$reserve_width / 2.0}]]}] \
  [expr {$center_y - [to_dbu [expr {$reserve_height / 2.0}]]}] \
  [expr {$center_x + [to_dbu [expr {$reserve_width / 2.0}]]}] \
  [expr {$center_y + [to_dbu [expr {$reserve_height / 2.0}]]}]]
$reserve setMaxDensity $place_cluster_density

global_placement -skip_io -density $place_density
source flow/scripts/pins.tcl
lassign $floorplan_pin_layers vertical_layer horizontal_layer
place_pins -ver_layers $vertical_layer -hor_layers $horizontal_layer

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell $place_port_buffer

# buffer_ports skips inputs under case analysis, so scan_mode gets its port
# buffer here. insert_buffer crashes unless it is given names.
insert_buffer -buffer_cell $place_port_buffer -net scan_mode \
  -buffer_name scan_mode_buffer -net_name scan_mode_buffered
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $reserve
restore_fences $fences

# --------------------------------------------------------------------------
# Reset synchronizers at their pins
# --------------------------------------------------------------------------
# sym_rst_n has little room under the one-period reset bound once its input
# delay is taken, so its port buffer and the synchronizer it drives are
# placed at the pin, not among the trees that the synchronizer feeds.
set core [$block getCoreArea]
foreach port $place_pinned_resets {
  set box [[$block findBTerm $port] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_y [expr {[$core yMin] + [to_dbu 8.0]}]
  if {[$box yMin] > ([$core yMin] + [$core yMax]) / 2} {
    set row_y [expr {[$core yMax] - [to_dbu 8.0]}]
  }
  set cells {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set buffer [$iterm getInst]
    lappend cells $buffer
    foreach output [$buffer getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        foreach load [[$output getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend cells [$load getInst]
          }
        }
      }
    }
  }
  set offset 0
  foreach inst [lsort -unique $cells] {
    $inst setLocation [expr {$pin_x + [to_dbu [expr {6.0 * $offset}]]}] $row_y
    $inst setPlacementStatus PLACED
    incr offset
  }
  puts "Placed at $port: [lmap inst [lsort -unique $cells] {$inst getName}]"
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# repair_design also skips nets under case analysis. scan_mode is lifted for
# it, so that its long net to the root and bypass muxes is buffered too.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# The capture flops were fixed for global placement. The legalizer may now
# shift them within their fences where repair has resized them.
foreach inst $capture_flops {
  $inst setPlacementStatus PLACED
}

# Tie cells for the SRAMs' unused port 1 are pulled toward the outer macro
# faces, where the column strips have no rows, so they may travel far.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $place_max_displacement
estimate_parasitics -placement

# Buffers stay where repair_design put them: removing them for setup left
# slew violations on the long SRAM write-data nets.
repair_timing -setup -setup_margin $place_setup_margin -skip_buffer_removal
repair_design
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
global_connect
check_placement -verbose
write_db $build/place.odb.tmp
file rename -force $build/place.odb.tmp $build/place.odb
write_def $build/place.def

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
tee -file $reports/place_area.rpt -quiet report_design_area

set timing $reports/place_timing.rpt
set fh [open $timing w]
puts $fh "Timing at $place_corner after placement, ideal clocks"
close $fh
sta::redirect_file_append_begin $timing
report_tns
report_wns
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts [exec cat $reports/place_area.rpt]
puts [exec cat $timing]
