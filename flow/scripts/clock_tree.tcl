# ==========================================================================
# clock_tree.tcl
# Clock roots, gate cluster, trees and balancing
# ==========================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc master {name} {
  return [$::db findMaster $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc place_at {inst x y} {
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp* [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s|buf)_} [[$inst getMaster] getName]]
}

proc is_sink {iterm} {
  return [expr {[[$iterm getMTerm] getName] in {CLK clk0} && ![is_clock_gate [$iterm getInst]]}]
}

# Loads of a net other than its driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Mean location of the given pins, in um
proc pins_center {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [center [[$iterm getInst] getBBox]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [to_um [expr {$sum_x / $count}]] [to_um [expr {$sum_y / $count}]]]
}

# Cells added inside an exclusive fence join it. The capture fences hold
# the flops between the SRAMs, and a tree buffer left outside the fence
# group was moved out of the channel, up to 556 um from its flops.
proc join_fences {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [center [$inst getBBox]] x y
    foreach entry $boxes {
      lassign $entry region x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $region addInst $inst
        set group [$block findGroup [$region getName]]
        if {$group ne "NULL"} {
          $group addInst $inst
        }
        incr joined
        break
      }
    }
  }
  return $joined
}

# The frame buffers' capture flops stay under their dout0 pins while the
# tree's buffers and delay cells are legalized. Left free, they were pushed
# up to 146 um along their fence (run r16), and dout0 then drove 44 fF
# against its 27.6 fF limit. A flop that repair has resized since the stage
# began may move.
proc capture_flops {} {
  global cts_locked_fences
  set flops {}
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match $cts_locked_fences [$region getName]]} {
      continue
    }
    foreach inst [$region getRegionInsts] {
      if {[$inst findITerm D] ne "NULL"} {
        lappend flops $inst [[$inst getMaster] getName]
      }
    }
  }
  return $flops
}

# The tree's buffers in those fences take no padding, since the flops leave
# them only the gaps between their rows.
proc legalize_tree {} {
  global place_max_displacement tree_capture_flops cts_locked_fences
  set locked {}
  foreach {inst master} $tree_capture_flops {
    if {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set unpadded {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[string match $cts_locked_fences [$region getName]]} {
      foreach inst [$region getRegionInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          lappend unpadded [$inst getName]
        }
      }
    }
  }
  if {[llength $unpadded]} {
    set_placement_padding -instances [get_cells $unpadded] -left 0 -right 0
  }
  detailed_placement -max_displacement $place_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Buffer with its own net in front of the given loads
proc split_loads {net loads cell name x y} {
  if {$loads eq {}} {
    return {}
  }
  set pins [lmap iterm $loads {pin_name $iterm}]
  insert_buffer -buffer_cell $cell -net [$net getName] -load_pins $pins \
    -buffer_name $name -net_name ${name}_net
  set new_net [[lindex $loads 0] getNet]
  place_at [[$new_net getFirstOutput] getInst] $x $y
  lappend ::cluster_cells [list [[$new_net getFirstOutput] getInst] $x $y]
  return $new_net
}

set tree_capture_flops [capture_flops]

# --------------------------------------------------------------------------
# Root cluster
# --------------------------------------------------------------------------
# The cluster sits at the core centre. The mean location of the clock
# sinks, 150 um higher, gave a 0.06 ns later tree.
set core     [$block getCoreArea]
set center_x [to_um [expr {([$core xMin] + [$core xMax]) / 2}]]
set center_y [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]
puts [format "Root cluster at %.1f %.1f" $center_x $center_y]

set core_mux [$block findInst u_clock_reset.u_mux_core.u_cell]
set sym_mux  [$block findInst u_clock_reset.u_mux_sym.u_cell]
$core_mux swapMaster [master $cts_mux_cell]
$sym_mux  swapMaster [master $cts_mux_cell]

# Gates and their enable flops sit in two rows beside the mux. Each flop
# is found as the driver of its gate's GATE pin.
set root_gates {}
foreach iterm [net_loads [[$core_mux findITerm X] getNet]] {
  if {[is_clock_gate [$iterm getInst]] && [string match u_clock_reset.* [[$iterm getInst] getName]]} {
    lappend root_gates [$iterm getInst]
  }
}
puts "Root gates: [lmap gate $root_gates {$gate getName}]"

set cluster_cells {}
place_at $core_mux $center_x $center_y
lappend cluster_cells [list $core_mux $center_x $center_y]
set offset 0.0
foreach gate $root_gates {
  $gate swapMaster [master $cts_root_gate_cell]
  set x [expr {$center_x + $cts_root_pitch * (1 + $offset)}]
  place_at $gate $x [expr {$center_y + 2.72}]
  lappend cluster_cells [list $gate $x [expr {$center_y + 2.72}]]
  set enable_net [[$gate findITerm GATE] getNet]
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      place_at [$iterm getInst] $x [expr {$center_y + 5.44}]
    }
  }
  set offset [expr {$offset + 1.0}]
}

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# A strong buffer at each clock pin drives the trunk to its mux, so the
# port sees only one input pin.
foreach {port name} {core_clk clk_core_port sym_clk clk_sym_port} {
  set bterm [$block findBTerm $port]
  lassign [center [$bterm getBBox]] x y
  set x [to_um $x]
  set y [expr {min(max([to_um $y], [to_um [$core yMin]] + 4.0), [to_um [$core yMax]] - 4.0)}]
  split_loads [$bterm getNet] [net_loads [$bterm getNet]] $cts_port_buffer $name $x $y
}

# The sym mux goes to the middle of its own registers
lassign [pins_center [net_loads [[$sym_mux findITerm X] getNet]]] sym_x sym_y
place_at $sym_mux $sym_x $sym_y
lappend cluster_cells [list $sym_mux $sym_x $sym_y]

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and clocks them well
# ahead of the registers. Their clk0 pins are lifted for the build and then
# hung on the nearest leaf of their own root net's register tree.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm clk0]
  lappend macro_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------
# Every branch root (the core mux for the free branch, each root gate and
# the sym mux) drives one buffer for its registers and one buffer for each
# group of its Yosys gates. The free branch reaches its group buffers
# through one more buffer, which stands in for a root gate and keeps the
# mux load low. The gates are placed in the cluster beside their buffers,
# and each drives its own tree, so no path has two gates in series with a
# tree between them.
set branches {}
set free_loads {}
foreach iterm [net_loads [[$core_mux findITerm X] getNet]] {
  if {[lsearch $root_gates [$iterm getInst]] < 0} {
    lappend free_loads $iterm
  }
}
lappend branches [list free core_clk [[$core_mux findITerm X] getNet] $free_loads $center_x [expr {$center_y - 2.72}]]
foreach gate $root_gates {
  regexp {u_gate_(\w+)} [$gate getName] -> branch
  set domain [expr {$branch eq "axi" ? "axi_clk" : "core_clk"}]
  lassign [$gate getLocation] x y
  set net [[$gate findITerm GCLK] getNet]
  lappend branches [list $branch $domain $net [net_loads $net] [to_um $x] [expr {[to_um $y] - 5.44}]]
}
set sym_net [[$sym_mux findITerm X] getNet]
lappend branches [list sym sym_clk $sym_net [net_loads $sym_net] $sym_x [expr {$sym_y - 2.72}]]

set clock_nets {}
set tree_roots {}
set register_roots {}
foreach entry $branches {
  lassign $entry branch domain net loads x y
  set gates {}
  set registers {}
  set others {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } else {
      lappend others $iterm
    }
  }
  set gate_net $net
  if {$branch eq "free" && $gates ne {}} {
    set gate_net [split_loads $net $gates $cts_gate_buffer clk_free_root $x [expr {$y + 2.72}]]
  }
  set group_count [expr {([llength $gates] + $cts_gate_group - 1) / $cts_gate_group}]
  for {set index 0} {$index < $group_count} {incr index} {
    set group [lrange $gates [expr {$index * $cts_gate_group}] [expr {($index + 1) * $cts_gate_group - 1}]]
    split_loads $gate_net $group $cts_gate_buffer clk_${branch}_gates $x [expr {$y - 2.72 * $index}]
  }
  foreach iterm $gates {
    set gate [$iterm getInst]
    $gate swapMaster [master $cts_leaf_gate_cell]
    place_at $gate $x $y
    lappend cluster_cells [list $gate $x $y]
    set output [[$gate findITerm GCLK] getNet]
    if {$output ne "NULL" && [net_loads $output] ne {}} {
      lappend clock_nets [$output getName]
      lappend tree_roots [list $domain $gate]
    }
  }
  set register_net [split_loads $net $registers $cts_branch_buffer clk_${branch}_registers [expr {$x + 5.0}] $y]
  split_loads $net $others $cts_branch_buffer clk_${branch}_output [expr {$x + 10.0}] $y
  if {$register_net ne {}} {
    lappend clock_nets [$register_net getName]
    dict set register_roots $branch [list $domain $register_net]
  }
  puts [format "Branch %-6s %-8s %4d gates %5d registers" $branch $domain [llength $gates] [llength $registers]]
}
puts "Clock nets: [llength $clock_nets]"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The cluster packed to 95% within 40 um of the centre (run r13), so the
# router crawled there and the datapath was pushed out. Its cells keep
# free sites beside them.
set_placement_padding -masters [list $cts_leaf_gate_cell $cts_gate_buffer $cts_trunk_buffer] \
  -left $cts_cluster_padding -right $cts_cluster_padding
legalize_tree
foreach entry $cluster_cells {
  lassign $entry inst
  lassign [$inst getLocation] x y
  lset cluster_cells [lsearch -exact -index 0 $cluster_cells $inst] [list $inst [to_um $x] [to_um $y]]
}
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
# Dummy loads are left out, as the builder finds no layout for its inv_6
# (CTS-0118). The trees take no non-default rule, which stops the repair
# after the tree on sky130 (ODB-0445).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  {*}$cts_tree_options \
  -apply_ndr none -dont_use_dummy_load

# The builder moves a cell that drives its root net to the middle of the
# sinks. The cluster is put back, so the roots see short nets.
foreach entry $cluster_cells {
  place_at {*}$entry
}

# Loads of a buffer's output go to its input net, and the buffer goes
proc bypass_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# Register trees start at the root
# The builder's root buffer of each register tree takes the place of the
# register buffer beside the root, which saves one stage on every path. A
# root that drives flops itself stays among them.
proc tree_at_root {net} {
  set loads [net_loads $net]
  if {[llength $loads] != 1 || ![is_clock_buffer [[lindex $loads 0] getInst]]} {
    return $net
  }
  set branch_buffer [[$net getFirstOutput] getInst]
  set tree_root [[lindex $loads 0] getInst]
  foreach iterm [net_loads [[$tree_root findITerm X] getNet]] {
    if {[is_sink $iterm]} {
      return $net
    }
  }
  lassign [$branch_buffer getLocation] x y
  bypass_buffer $branch_buffer
  $tree_root setLocation $x $y
  return [[$tree_root findITerm X] getNet]
}

dict for {branch entry} $register_roots {
  lassign $entry domain net
  set net [tree_at_root $net]
  dict set register_roots $branch [list $domain $net]
  lappend tree_roots [list $domain [[$net getFirstOutput] getInst]]
}

# Gate trees start at the gate
# A gate in the cluster cannot drive the long net to its tree, so a trunk
# buffer is put beside it. It is made in the database directly, because
# insert_buffer needs parasitics (EST-0104) and the builder's nets have
# none yet.
set trunk_count 0
foreach entry $tree_roots {
  lassign $entry domain gate
  if {![is_clock_gate $gate]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $net]
  if {[llength $loads] != 1 || ![is_clock_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set trunk [odb::dbInst_create $block [master $cts_trunk_buffer] clock_trunk_$trunk_count]
  set trunk_net [odb::dbNet_create $block clock_trunk_net_$trunk_count]
  $trunk_net setSigType CLOCK
  [lindex $loads 0] disconnect
  [lindex $loads 0] connect $trunk_net
  [$trunk findITerm A] connect $net
  [$trunk findITerm X] connect $trunk_net
  lassign [$gate getLocation] x y
  place_at $trunk [expr {[to_um $x] + 5.0}] [to_um $y]
  incr trunk_count
}
puts "Trunk buffers: $trunk_count"

# Tree levels that only fork
# A buffer that drives only buffers is bypassed where its driver then
# keeps to the fanout limit, and its driver takes its loads. This takes
# out the builder's root behind each trunk buffer and most of its forks in
# pairs. The loads of a register tree's root are kept, as they are far
# from the cluster.
proc forks_only {buffer} {
  set loads [net_loads [[$buffer findITerm X] getNet]]
  foreach load $loads {
    if {![is_clock_buffer [$load getInst]]} {
      return 0
    }
  }
  return [llength $loads]
}

set bypass_count 0
foreach entry $tree_roots {
  lassign $entry domain driver
  set net [expr {[is_clock_gate $driver] ? [[$driver findITerm GCLK] getNet] : [[$driver findITerm X] getNet]}]
  set pending [list $net]
  set top 1
  while {$pending ne {}} {
    set pending [lassign $pending current]
    set again [expr {!$top}]
    while {$again} {
      set again 0
      set loads [net_loads $current]
      foreach iterm $loads {
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst]} {
          continue
        }
        set forks [forks_only $inst]
        if {$forks > 0 && [llength $loads] - 1 + $forks <= $cts_bypass_fanout} {
          bypass_buffer $inst
          incr bypass_count
          set again 1
          break
        }
      }
    }
    foreach iterm [net_loads $current] {
      if {[is_clock_buffer [$iterm getInst]]} {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
    set top 0
  }
}
puts "Bypassed fork buffers: $bypass_count"

# Leaves of a register tree: buffers below the root that drive any flop
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        lappend pending $output
        foreach load [net_loads $output] {
          if {![is_clock_buffer [$load getInst]]} {
            lappend leaves $inst
            break
          }
        }
      }
    }
  }
  return $leaves
}

foreach entry $macro_clocks {
  lassign $entry inst root_net
  set branch [expr {$root_net eq "clk_sym" ? "sym" : "free"}]
  set register_net [lindex [dict get $register_roots $branch] 1]
  lassign [center [[$inst findITerm clk0] getBBox]] pin_x pin_y
  set best {}
  set best_distance {}
  foreach buffer [tree_leaves $register_net] {
    lassign [center [$buffer getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf buffer under [$register_net getName] for [$inst getName]"
  }
  set leaf_net [[$best findITerm X] getNet]
  [$inst findITerm clk0] connect $leaf_net
  puts "Macro [$inst getName]: clk0 on [$leaf_net getName], [format %.0f [to_um $best_distance]] um from [$best getName]"
}

# Driver of a tree root's net
proc root_net {driver} {
  if {[is_clock_gate $driver]} {
    return [[$driver findITerm GCLK] getNet]
  }
  return [[$driver findITerm X] getNet]
}

# Sinks on a gate output, or beside buffers on a tree net, get a leaf
# buffer of their own at their middle. A gate in the cluster cannot drive
# far sinks itself, and the leaf pass can only delay sinks behind a leaf.
estimate_parasitics -placement
set split_count 0
foreach entry $tree_roots {
  lassign $entry domain driver
  set pending [list [root_net $driver]]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    set sinks {}
    set drives_tree 0
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
        set drives_tree 1
      } elseif {[is_clock_gate $inst]} {
        set drives_tree 1
      } elseif {[is_sink $iterm]} {
        lappend sinks $iterm
      }
    }
    if {$sinks eq {} || (!$drives_tree && ![is_clock_gate [[$current getFirstOutput] getInst]])} {
      continue
    }
    insert_buffer -buffer_cell $cts_split_buffer -net [$current getName] \
      -load_pins [lmap iterm $sinks {pin_name $iterm}] -buffer_name clock_leaf -net_name clock_leaf_net \
      -location [pins_center $sinks]
    incr split_count
  }
}
puts "Split leaf buffers: $split_count"

puts "Cells joining fences: [join_fences]"
legalize_tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Branch balancing
# --------------------------------------------------------------------------
# Sinks below a net through clock buffers: flop clock pins and clk0
proc tree_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[is_sink $iterm]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc arrival_range {sinks} {
  set latest -1e9
  set earliest 1e9
  foreach iterm $sinks {
    set arrival [sta::get_property [sta::find_pin [pin_name $iterm]] arrival_max_rise]
    set latest   [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  return [list $earliest $latest]
}

# A group is the set of sinks of one tree with the pin ahead of which its
# delay goes: the input of the tree's first buffer. Delay behind a gate
# stops with the gate, so in idle only the delay cells of the free-running
# register trees switch.
proc tree_groups {} {
  global tree_roots
  set groups {}
  foreach entry $tree_roots {
    lassign $entry domain driver
    set net [root_net $driver]
    set loads [net_loads $net]
    if {[llength $loads] == 1 && [is_clock_buffer [[lindex $loads 0] getInst]]} {
      set pin [lindex $loads 0]
    } elseif {[is_clock_gate $driver]} {
      set pin [$driver findITerm CLK]
    } else {
      set pin [$driver findITerm A]
    }
    lappend groups [list $domain $pin [tree_sinks $net]]
  }
  return $groups
}

# Second pass groups: every leaf buffer
proc leaf_groups {} {
  global tree_roots
  set groups {}
  foreach entry $tree_roots {
    lassign $entry domain driver
    set pending [list [root_net $driver]]
    while {$pending ne {}} {
      set pending [lassign $pending current]
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        if {![is_clock_buffer $inst]} {
          continue
        }
        set output [[$inst findITerm X] getNet]
        set leaf 1
        foreach load [net_loads $output] {
          if {[is_clock_buffer [$load getInst]] || [is_clock_gate [$load getInst]]} {
            set leaf 0
          }
        }
        if {$leaf} {
          lappend groups [list $domain [$inst findITerm A] [tree_sinks $output]]
        } else {
          lappend pending $output
        }
      }
    }
  }
  return $groups
}

proc delay_pin {iterm cell count} {
  for {set index 0} {$index < $count} {incr index} {
    lassign [center [[$iterm getInst] getBBox]] x y
    insert_buffer -buffer_cell $cell -load_pins [pin_name $iterm] \
      -location [list [to_um $x] [to_um $y]] -buffer_name clock_delay -net_name clock_delay_net
  }
}

proc report_groups {groups} {
  set ranges {}
  foreach group $groups {
    lassign $group domain pin sinks
    if {$sinks eq {}} {
      continue
    }
    lassign [arrival_range $sinks] earliest latest
    dict lappend ranges $domain [list $earliest $latest $pin [llength $sinks]]
  }
  dict for {domain list} $ranges {
    set first [lindex [lsort -real -index 0 $list] 0]
    set last  [lindex [lsort -real -index 1 $list] end]
    lassign $first earliest
    lassign $last -> latest
    puts [format "Domain %-8s %4d groups  earliest %.3f  latest %.3f  skew %.3f  latest group %s (%d sinks)" \
      $domain [llength $list] $earliest $latest [expr {$latest - $earliest}] [pin_name [lindex $last 2]] [lindex $last 3]]
  }
  return $ranges
}

# Latest sink of each target domain. The core and axi domains share one
# target, as they exchange data.
proc balance_targets {groups} {
  set targets {}
  foreach group $groups {
    lassign $group domain pin sinks
    if {$sinks eq {}} {
      continue
    }
    set latest [lindex [arrival_range $sinks] 1]
    set target_domain [expr {$domain eq "sym_clk" ? "sym_clk" : "core_clk"}]
    if {![dict exists $targets $target_domain] || $latest > [dict get $targets $target_domain]} {
      dict set targets $target_domain $latest
    }
  }
  return $targets
}

# Early groups get one delay cell a round until their latest sink is
# within the step of the target. The target is held for the whole pass,
# so that a cell slower than its step cannot raise it.
proc balance_round {groups targets} {
  global cts_balance_cells cts_balance_margin
  set inserted 0
  foreach group $groups {
    lassign $group domain pin sinks
    if {$sinks eq {}} {
      continue
    }
    set latest [lindex [arrival_range $sinks] 1]
    set target [dict get $targets [expr {$domain eq "sym_clk" ? "sym_clk" : "core_clk"}]]
    set need [expr {$target - $cts_balance_margin - $latest}]
    foreach {cell step} $cts_balance_cells {
      if {$need >= $step} {
        delay_pin $pin $cell 1
        incr inserted
        break
      }
    }
  }
  return $inserted
}

# Tree roots first, then the leaves for the spread inside each tree
set groups [tree_groups]
report_groups $groups
set rows {}
foreach group $groups {
  lassign $group domain pin sinks
  if {$sinks ne {}} {
    lappend rows [list [lindex [arrival_range $sinks] 1] [pin_name $pin] [llength $sinks]]
  }
}
foreach row [lrange [lsort -real -index 0 -decreasing $rows] 0 4] {
  puts [format "Late group %-45s %4d sinks  latest %.3f" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
foreach pass {trees leaves} {
  if {$pass eq "leaves"} {
    set groups [leaf_groups]
  }
  set targets [balance_targets $groups]
  set total 0
  for {set round 1} {$round <= [dict get $cts_balance_rounds $pass]} {incr round} {
    set inserted [balance_round $groups $targets]
    join_fences
    legalize_tree
    estimate_parasitics -placement
    puts "Balance $pass round $round: $inserted delay cells"
    report_groups $groups
    incr total $inserted
    if {$inserted == 0} {
      break
    }
  }
  puts "Balance $pass: $total delay cells in [llength $groups] groups"
}
