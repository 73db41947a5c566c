# ==========================================================================
# grt.tcl
# Global routing, antenna repair and routed timing
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/cts.odb

# The clock tree stage leaves a fast-corner copy of each SRAM view under its
# own library name.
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
  -congestion_report_file $reports/grt_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# The capture flops' dout nets are dont_touch, which stopped the repair
# (ODB-0373). The flag is lifted for it and set again after, because a
# jumper keeps their wire single and short.
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

# With diodes, 175 of them found no legal site (DPL-0036), so the repair
# uses jumpers alone and the rest is reported.
repair_antennas $grt_diode_cell -iterations $grt_antenna_iterations \
  -ratio_margin $grt_antenna_margin -jumper_only
foreach net $held_nets {
  $net setDoNotTouch 1
}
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

puts [exec cat $timing]
