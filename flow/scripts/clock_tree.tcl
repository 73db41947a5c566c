# ==========================================================================
# clock_tree.tcl
# Clock roots, branch trees and branch balancing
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
  return [regexp {^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s)} [[$inst getMaster] getName]]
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
  lappend ::branch_buffers [list [[$new_net getFirstOutput] getInst] $x $y]
  return $new_net
}

# --------------------------------------------------------------------------
# Root cluster
# --------------------------------------------------------------------------
set core     [$block getCoreArea]
set center_x [to_um [expr {([$core xMin] + [$core xMax]) / 2}]]
set center_y [to_um [expr {([$core yMin] + [$core yMax]) / 2}]]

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

place_at $core_mux $center_x $center_y
set offset 0.0
foreach gate $root_gates {
  set x [expr {$center_x + $cts_root_pitch * (1 + $offset)}]
  place_at $gate $x [expr {$center_y + 2.72}]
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
  split_loads [$bterm getNet] [net_loads [$bterm getNet]] $cts_root_buffer $name $x $y
}

# The sym mux goes to the middle of its own registers
set sum_x 0.0
set sum_y 0.0
set count 0
foreach iterm [net_loads [[$sym_mux findITerm X] getNet]] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr count
}
set sym_x [to_um [expr {$sum_x / $count}]]
set sym_y [to_um [expr {$sum_y / $count}]]
place_at $sym_mux $sym_x $sym_y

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
# Branch roots
# --------------------------------------------------------------------------
# Every branch root (the free branch at the core mux, each root gate and
# the sym mux) drives two buffers of its own: one for the Yosys gates and
# one for the registers. Each gets a tree, so direct registers can be
# delayed at their root to meet the sub-gated ones.
set branches {}
set free_loads {}
foreach iterm [net_loads [[$core_mux findITerm X] getNet]] {
  if {[lsearch $root_gates [$iterm getInst]] < 0} {
    lappend free_loads $iterm
  }
}
lappend branches [list free core_clk [[$core_mux findITerm X] getNet] $free_loads $center_x $center_y]
foreach gate $root_gates {
  regexp {u_gate_(\w+)} [$gate getName] -> branch
  set domain [expr {$branch eq "axi" ? "axi_clk" : "core_clk"}]
  lassign [$gate getLocation] x y
  set net [[$gate findITerm GCLK] getNet]
  lappend branches [list $branch $domain $net [net_loads $net] [to_um $x] [expr {[to_um $y] - 2.72}]]
}
set sym_net [[$sym_mux findITerm X] getNet]
lappend branches [list sym sym_clk $sym_net [net_loads $sym_net] $sym_x [expr {$sym_y + 2.72}]]

set clock_nets {}
set branch_roots {}
set branch_buffers {}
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
  set gate_net     [split_loads $net $gates $cts_branch_buffer clk_${branch}_gates $x $y]
  set register_net [split_loads $net $registers $cts_branch_buffer clk_${branch}_registers [expr {$x + 5.0}] $y]
  split_loads $net $others $cts_branch_buffer clk_${branch}_output [expr {$x + 10.0}] $y
  foreach branch_net [list $gate_net $register_net] {
    if {$branch_net ne {}} {
      lappend clock_nets [$branch_net getName]
    }
  }
  dict set branch_roots $branch [list $domain $gate_net $register_net]
  puts [format "Branch %-6s %-8s %4d gates %5d registers" $branch $domain [llength $gates] [llength $registers]]
}

# --------------------------------------------------------------------------
# Yosys gates
# --------------------------------------------------------------------------
# A gate whose registers fit one leaf cluster is upsized and drives them
# without a tree. It is placed at the register nearest their center, since
# the center itself can fall on an SRAM. Larger gates get a tree.
set leaf_gate_count 0
set large_gates {}
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst] || [string match u_clock_reset.* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [net_loads $net]
  set xs {}
  set ys {}
  set best {}
  set sum_x 0.0
  set sum_y 0.0
  set nested 0
  foreach iterm $loads {
    lassign [center [[$iterm getInst] getBBox]] x y
    lappend xs [to_um $x]
    lappend ys [to_um $y]
    set sum_x [expr {$sum_x + [to_um $x]}]
    set sum_y [expr {$sum_y + [to_um $y]}]
    if {[is_clock_gate [$iterm getInst]]} {
      set nested 1
    }
  }
  set span 0.0
  if {$loads ne {}} {
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  if {!$nested && [llength $loads] > 0 && [llength $loads] <= $cts_leaf_gate_size
      && $span <= $cts_leaf_gate_span} {
    $inst swapMaster [master $cts_leaf_gate_cell]
    set count [llength $loads]
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set best_distance {}
    foreach x $xs y $ys {
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y]
      }
    }
    place_at $inst {*}$best
    incr leaf_gate_count
  } else {
    lappend clock_nets [$net getName]
    lappend large_gates $inst
  }
}
puts "Yosys gates: $leaf_gate_count as leaf drivers, [llength $large_gates] with trees"
puts "Clock nets: [llength $clock_nets]"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $place_max_displacement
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

# The builder moves a buffer that drives its root net to the middle of the
# sinks. The branch buffers are put back beside their roots, so the root
# gates see short nets.
foreach entry $branch_buffers {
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

# Trees start at the root
# The builder's root buffer of each tree takes the place of the branch
# buffer beside the root, which saves one stage on every path.
proc tree_at_root {net} {
  if {$net eq {}} {
    return {}
  }
  set loads [net_loads $net]
  if {[llength $loads] != 1 || ![is_clock_buffer [[lindex $loads 0] getInst]]} {
    return $net
  }
  set branch_buffer [[$net getFirstOutput] getInst]
  set tree_root [[lindex $loads 0] getInst]
  lassign [$branch_buffer getLocation] x y
  bypass_buffer $branch_buffer
  $tree_root setLocation $x $y
  return [[$tree_root findITerm X] getNet]
}

dict for {branch roots} $branch_roots {
  lassign $roots domain gate_net register_net
  dict set branch_roots $branch [list $domain [tree_at_root $gate_net] [tree_at_root $register_net]]
}

# Large Yosys gates drive their first level
# A gate is upsized and takes the place of its tree's root buffer where
# that root drives two buffers at most. A gate driving a wide first level
# is slower than the stage it saves.
foreach gate $large_gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads [net_loads $output]
  if {[llength $loads] != 1 || ![is_clock_buffer [[lindex $loads 0] getInst]]} {
    continue
  }
  set tree_root [[lindex $loads 0] getInst]
  if {[llength [net_loads [[$tree_root findITerm X] getNet]]] > 2} {
    continue
  }
  lassign [$tree_root getLocation] x y
  bypass_buffer $tree_root
  $gate swapMaster [master $cts_leaf_gate_cell]
  $gate setLocation $x $y
}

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
  set register_net [lindex [dict get $branch_roots $branch] 2]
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

# Flops and clk0 pins on a buffer that also drives buffers get a leaf
# buffer of their own. Otherwise the leaf pass cannot delay them and they
# set the skew.
estimate_parasitics -placement
set split_count 0
dict for {branch roots} $branch_roots {
  lassign $roots domain gate_net register_net
  set pending [lsearch -all -inline -not [list $gate_net $register_net] {}]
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
        lappend pending [[$inst findITerm GCLK] getNet]
        set drives_tree 1
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0}} {
        lappend sinks $iterm
      }
    }
    if {!$drives_tree || $sinks eq {}} {
      continue
    }
    lassign [[[$current getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $cts_split_buffer -net [$current getName] \
      -load_pins [lmap iterm $sinks {pin_name $iterm}] -buffer_name clock_leaf -net_name clock_leaf_net \
      -location [list [to_um $x] [to_um $y]]
    incr split_count
  }
}
puts "Split leaf buffers: $split_count"

detailed_placement -max_displacement $place_max_displacement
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
      } elseif {[is_clock_gate $inst]} {
        continue
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Yosys gates below a net through clock buffers
proc tree_gates {net} {
  set gates {}
  set pending [list $net]
  while {$pending ne {}} {
    set pending [lassign $pending current]
    foreach iterm [net_loads $current] {
      set inst [$iterm getInst]
      if {[is_clock_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[is_clock_gate $inst]} {
        lappend gates $inst
      }
    }
  }
  return $gates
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

# A group is a set of sinks with the pin ahead of which its delay goes: a
# register root buffer's input or a Yosys gate's CLK
proc balance_groups {} {
  global branch_roots
  set groups {}
  dict for {branch roots} $branch_roots {
    lassign $roots domain gate_net register_net
    if {$register_net ne {}} {
      set driver [[$register_net getFirstOutput] getInst]
      lappend groups [list $domain [$driver findITerm A] [tree_sinks $register_net]]
    }
    if {$gate_net ne {}} {
      foreach gate [tree_gates $gate_net] {
        lappend groups [list $domain [$gate findITerm CLK] [tree_sinks [[$gate findITerm GCLK] getNet]]]
      }
    }
  }
  return $groups
}

# Second pass groups: every leaf buffer, below gates too
proc leaf_groups {} {
  global branch_roots
  set groups {}
  dict for {branch roots} $branch_roots {
    lassign $roots domain gate_net register_net
    set pending [lsearch -all -inline -not [list $gate_net $register_net] {}]
    while {$pending ne {}} {
      set pending [lassign $pending current]
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
          set output [[$inst findITerm GCLK] getNet]
          if {[tree_gates $output] eq {} && [tree_sinks $output] eq [net_loads $output]} {
            lappend groups [list $domain [$inst findITerm CLK] [tree_sinks $output]]
          } else {
            lappend pending $output
          }
        } elseif {[is_clock_buffer $inst]} {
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

# Early groups get one delay cell a round until their latest sink is
# within the step of the domain's latest. The core and axi domains share
# one target, as they exchange data.
proc balance_round {groups} {
  global cts_balance_cells cts_balance_margin
  set rows {}
  foreach group $groups {
    lassign $group domain pin sinks
    lassign [arrival_range $sinks] earliest latest
    set target_domain [expr {$domain eq "sym_clk" ? "sym_clk" : "core_clk"}]
    lappend rows [list $target_domain $pin $latest]
    if {![info exists target($target_domain)] || $latest > $target($target_domain)} {
      set target($target_domain) $latest
    }
  }
  set inserted 0
  foreach row $rows {
    lassign $row target_domain pin latest
    set need [expr {$target($target_domain) - $cts_balance_margin - $latest}]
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

# Branch roots and gates first, then the leaves for the spread inside
# each tree
set groups [balance_groups]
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
foreach pass {branches leaves} {
  if {$pass eq "leaves"} {
    set groups [leaf_groups]
  }
  set total 0
  for {set round 1} {$round <= [dict get $cts_balance_rounds $pass]} {incr round} {
    set inserted [balance_round $groups]
    detailed_placement -max_displacement $place_max_displacement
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
