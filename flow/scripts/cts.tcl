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
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. Their clk0 pins are lifted for the build and then
# hung on the nearest leaf of the free branch.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk0]
  set net [$clock_pin getNet]
  lappend macro_clocks [list $inst [$net getName]]
  $clock_pin disconnect
}

# --------------------------------------------------------------------------
# Clock trees
# --------------------------------------------------------------------------
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# Trees are built for the named nets alone: the root mux outputs and every
# gate output. Left to itself, the builder balanced the gated branches with
# chains of up to 30 delay buffers and took axi_clk to 10.9 ns at ss.
set clock_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_roots [$inst getName]]} {
    set output [$inst findITerm X]
  } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  if {[$output getNet] ne "NULL"} {
    lappend clock_nets [[$output getNet] getName]
  }
}
puts "Clock nets: [llength $clock_nets]"

# Dummy loads are left out, as the builder finds no layout for its inv_6
# (CTS-0118). The trees take no non-default rule, which stops the repair
# after the tree on sky130 (ODB-0445).

clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none -dont_use_dummy_load

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $macro_clocks {
  lassign $entry inst root_net
  lassign [center [[$inst findITerm clk0] getBBox]] pin_x pin_y
  set best {}
  set best_distance {}
  foreach buffer [$block getInsts] {
    if {![regexp "^clkbuf_leaf_\\d+_${root_net}(_regs)?\$" [$buffer getName]]} {
      continue
    }
    lassign [center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer of $root_net for [$inst getName]"
  }
  set leaf_net [[$best findITerm X] getNet]
  [$inst findITerm clk0] connect $leaf_net
  puts "Macro [$inst getName]: clk0 on [$leaf_net getName], [format %.0f [to_um $best_distance]] um from [$best getName]"
}

detailed_placement -max_displacement $place_max_displacement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
detailed_placement -max_displacement $place_max_displacement
optimize_mirroring
check_placement -verbose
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
