# ==========================================================================
# scan.tcl
# Scan enable hookup and chain stitching by location
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/place.odb
read_timing_views $scan_corner
read_sdc $flow_sdc
set_wire_parasitics
set_dont_use $flow_dont_use
set_dont_use $place_dont_use
set block [ord::get_db_block]

set buffer_master {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Source of a net through buffers: a port name or an instance pin
proc net_source {net} {
  global buffer_master
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $net ne ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp $buffer_master [[$inst getMaster] getName]]} {
      return [list pin [$inst getName] [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

proc is_scan_flop {inst} {
  return [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

# --------------------------------------------------------------------------
# Scan enable
# --------------------------------------------------------------------------
# The floorplan ties SCE to scan_en already. Any pin that lost it since is
# put back on the port buffer's output.
set enable_port [$block findBTerm $floorplan_scan_enable]
set enable_buffer [[lindex [[$enable_port getNet] getITerms] 0] getInst]
set enable_net [[$enable_buffer findITerm X] getNet]

set scan_flops {}
set rejoined 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] && ![is_clock_gate $inst]} {
    continue
  }
  if {[is_scan_flop $inst]} {
    lappend scan_flops $inst
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if {$net eq "NULL" || [net_source $net] ne [list port $floorplan_scan_enable]} {
    $enable disconnect
    $enable connect $enable_net
    incr rejoined
  }
}
puts "Scan enable: [llength $scan_flops] scan flops, $rejoined SCE pins joined to $floorplan_scan_enable"

# --------------------------------------------------------------------------
# Clock roots
# --------------------------------------------------------------------------
# Each flop is traced back through gates and buffers to its root mux.
array set root_of_net {}
proc clock_root {net} {
  global root_of_net scan_roots buffer_master
  set seen {}
  set root unknown
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[info exists root_of_net([$net getName])]} {
      set root $root_of_net([$net getName])
      break
    }
    lappend seen [$net getName]
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $scan_roots [$inst getName]]} {
      set root [dict get $scan_roots [$inst getName]]
      break
    } elseif {[string match sky130_fd_sc_hd__sdlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp $buffer_master $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $seen {
    set root_of_net($name) $root
  }
  return $root
}

set domain_flops [dict create core {} sym {}]
foreach inst $scan_flops {
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domain_flops $root]} {
    error "scan flop [$inst getName] has no known clock root ($root)"
  }
  dict lappend domain_flops $root $inst
}
dict for {root flops} $domain_flops {
  puts "Root $root: [llength $flops] scan flops"
}

# --------------------------------------------------------------------------
# Ordering
# --------------------------------------------------------------------------
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Snake through bands of fixed height, north to south or south to north
proc snake {flops band downward} {
  set banded {}
  foreach inst $flops {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend banded [list [expr {$downward ? -$row : $row}] $x $inst]
  }
  set order {}
  set row_flops {}
  set current {}
  set flip 0
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $banded]] {
    lassign $entry row x inst
    if {$current ne "" && $row != $current} {
      lappend order {*}[expr {$flip ? [lreverse $row_flops] : $row_flops}]
      set row_flops {}
      set flip [expr {!$flip}]
    }
    set current $row
    lappend row_flops $inst
  }
  lappend order {*}[expr {$flip ? [lreverse $row_flops] : $row_flops}]
  return $order
}

# A chain runs down the west half of its strip and back up the east half,
# so that both ends lie near the scan pins on the north edge.
proc order_chain {flops band} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [center $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [snake $west $band 1] [snake $east $band 0]]
}

proc is_sync_flop {inst} {
  return [regexp {\.stage[12][^.]*$} [$inst getName]]
}

# A chain never ends on a synchronizer flop: trailing ones move ahead of the
# last ordinary flop.
proc fix_chain_end {chain} {
  set tail {}
  while {[llength $chain] > 1 && [is_sync_flop [lindex $chain end]]} {
    set tail [linsert $tail 0 [lindex $chain end]]
    set chain [lrange $chain 0 end-1]
  }
  return [concat [lrange $chain 0 end-1] $tail [lindex $chain end]]
}

# Core flops are cut into equal strips by x, one for each core chain
set core_flops [lsort -integer -index 0 \
  [lmap inst [dict get $domain_flops core] {list [lindex [center $inst] 0] $inst}]]
set core_count [llength $core_flops]
set band [to_dbu $scan_band]
set chains {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set first [expr {$chain * $core_count / $scan_core_chains}]
  set last  [expr {($chain + 1) * $core_count / $scan_core_chains - 1}]
  set strip [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]
  lappend chains [fix_chain_end [order_chain $strip $band]]
}
lappend chains [fix_chain_end [order_chain [dict get $domain_flops sym] $band]]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
set chain_lengths {}
set chain 0
set tie_nets {}
foreach flops $chains {
  # Input buffer beside the scan_in pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $buffered
  set pin_box [$port getBBox]
  set pin_y [expr {min([$pin_box yMin], [[$block getCoreArea] yMax] - [to_dbu 10])}]
  $buffer setLocation [$pin_box xMin] $pin_y
  $buffer setPlacementStatus PLACED

  set previous $buffered
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The scan_out port buffer leaves its tie cell for the last Q
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_buffer [[driver_of [$out_port getNet]] getInst]
  set out_input [$out_buffer findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }

  lappend chain_lengths [llength $flops]
  incr chain
}

# Tie cells left with no load are removed
set ties_removed 0
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set tie [$driver getInst]
      set other 0
      foreach iterm [$tie getITerms] {
        if {$iterm ne $driver && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          if {[llength [[$iterm getNet] getITerms]] > 1} {
            set other 1
          }
        }
      }
      if {!$other} {
        odb::dbInst_destroy $tie
        incr ties_removed
      }
    }
    odb::dbNet_destroy $net
  }
}
puts "Chains: $chain_lengths, $ties_removed tie cells removed"

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------
# The chain heads and tails run to the pins on the north edge and need
# buffering, which repair_design gives them.
estimate_parasitics -placement
repair_design
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $place_max_displacement
check_placement -verbose

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
global_connect
write_db $build/scan.odb.tmp
file rename -force $build/scan.odb.tmp $build/scan.odb

set fh [open $reports/scan.rpt w]
puts $fh "Scan chains after stitching"
puts $fh [format "%-6s %-6s %8s  %-40s %s" chain root flops first last]
set chain 0
foreach flops $chains {
  set root [expr {$chain < $scan_core_chains ? "core" : "sym"}]
  puts $fh [format "%-6d %-6s %8d  %-40s %s" $chain $root [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $fh
puts [exec cat $reports/scan.rpt]
