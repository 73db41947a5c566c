# ==========================================================================
# eco_clock.tcl
# Clock edge session of the ECO stage
# ==========================================================================

# eco.tcl runs this session with ECO_MODE=clock on the routed database. It
# writes the edits that the functional session replays first.
read_db $build/route.odb
set block [ord::get_db_block]
set original [netlist_snapshot $block]
read_eco_views route [list $eco_clock_corner]
read_mode_sdc constraints/func.sdc

# --------------------------------------------------------------------------
# Core root mux
# --------------------------------------------------------------------------
# The tree stage builds the core root on a mux2_8, which took 0.59 ns at ss
# on run r44's routed tree with its slow input edge, the slowest cell on
# every core_clk and axi_clk path. An inverting mux with a clock inverter
# beside it passes the same clock about 0.15 ns sooner and gives the root
# cells a sharper edge.
lassign $eco_root_mux_cells mux_cell inverter_cell
set old_mux [$block findInst $eco_root_mux]
set root_net [[$old_mux findITerm X] getNet]
set inputs {}
foreach pin {A0 A1 S} {
  dict set inputs $pin [[$old_mux findITerm $pin] getNet]
}
lassign [$old_mux getLocation] x y
set orient [$old_mux getOrient]
odb::dbInst_destroy $old_mux

set mux [odb::dbInst_create $block [[ord::get_db] findMaster $mux_cell] eco_root_mux]
$mux setOrient $orient
$mux setLocation $x $y
$mux setPlacementStatus PLACED
set inverted [odb::dbNet_create $block eco_root_mux_net]
$inverted setSigType CLOCK
dict for {pin net} $inputs {
  [$mux findITerm $pin] connect $net
}
[$mux findITerm Y] connect $inverted

set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $inverter_cell] eco_root_inverter]
$inverter setOrient $orient
$inverter setLocation [expr {$x + [[$mux getMaster] getWidth]}] $y
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $inverted
[$inverter findITerm Y] connect $root_net
puts "Clock root: $eco_root_mux replaced by $mux_cell and $inverter_cell"

# --------------------------------------------------------------------------
# axi_clk balancing
# --------------------------------------------------------------------------
# The tree stage balances the axi_clk trees to core_clk's latest sink, with
# a chain of delay cells ahead of each tree below a Yosys gate. That target
# moved up with the mended RTL, and the chains then set axi_clk's insertion.
# The last cell of each chain steps down here: a clkbuf_2 is removed, which
# takes about 0.2 ns off its tree (run r48's routed database), and a
# clkdlybuf4s25_1 becomes a clkbuf_2, about 0.3 ns (run r55). The group
# behind one clkdlybuf4s50_1 keeps it, because a smaller delay cell would
# put that group 0.34 ns ahead of the rest and widen axi_clk's skew. Paths
# between core_clk and axi_clk are repaired by the later sessions.
set trim_cell [lindex [dict keys $cts_balance_cells] end]
set step_cell [lindex [dict keys $cts_balance_cells] end-1]
set trimmed {}
set stepped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clock_delay* [$inst getName]] || $master ni [list $trim_cell $step_cell]} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/X] clocks] {get_name $clock}]
  if {[lsearch -exact $clocks $eco_trim_clock] < 0} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set last 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match clock_delay* [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {$last && $master eq $trim_cell} {
    lappend trimmed $inst
  } elseif {$last} {
    lappend stepped $inst
  }
}
foreach inst $trimmed {
  set name [$inst getName]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}
foreach inst $stepped {
  $inst swapMaster [[ord::get_db] findMaster $trim_cell]
}
puts "Clock balancing of $eco_trim_clock: [llength $trimmed] $trim_cell removed,\
  [llength $stepped] $step_cell made $trim_cell"

# --------------------------------------------------------------------------
# Loaded forks on the latest trees
# --------------------------------------------------------------------------
# A fork buffer with a slow edge on one of the latest trees gets a copy
# beside it, from the same net, which takes half of its buffers. In run r55
# the symbol register tree below one Yosys gate hung 16 leaf buffers on one
# clkbuf_16 (0.34 pF, 0.62 ns at ss), and the framer table's trunk buffer
# drove eight forks 0.5 to 0.7 mm away (0.35 pF, 0.54 ns edge), and these
# two trees set core_clk's insertion. Only trees within the margin of the
# latest sink are touched, so the split cannot widen the skew.
proc clock_buffer_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc latest_below {inst} {
  set latest -1e9
  set pending [list [[$inst findITerm X] getNet]]
  while {$pending ne {}} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[$load findITerm X] ne "NULL" && [[[$load findITerm X] getNet] getSigType] eq "CLOCK"} {
        lappend pending [[$load findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set pin [get_pins -quiet "[$load getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
          set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
        }
      }
    }
  }
  return $latest
}

set latest -1e9
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[lsearch -exact $clocks $eco_fork_clock] >= 0 && [llength $clocks] == 1} {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
}
set forks {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set loads [clock_buffer_loads $inst]
  if {[llength $loads] < $eco_fork_loads || [get_property [get_pins [$inst getName]/X] slew_max] <= $eco_fork_slew} {
    continue
  }
  set clocks [lmap clock [get_property [get_pins [$inst getName]/X] clocks] {get_name $clock}]
  if {[lsearch -exact $clocks $eco_fork_clock] < 0} {
    continue
  }
  if {[latest_below $inst] >= $latest - $eco_fork_margin} {
    lappend forks $inst
  }
}
foreach inst $forks {
  set loads [clock_buffer_loads $inst]
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set loads [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set name [$inst getName]
  set copy [odb::dbInst_create $block [$inst getMaster] eco_fork_$name]
  lassign [$inst getLocation] x y
  $copy setOrient [$inst getOrient]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set net [odb::dbNet_create $block eco_fork_${name}_net]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $net
  foreach iterm [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
    $iterm disconnect
    $iterm connect $net
  }
  puts "Clock fork $name: [expr {[llength $loads] / 2}] of [llength $loads] buffers to its copy"
}

# --------------------------------------------------------------------------
# Clock pins with slow edges, by leaf net
# --------------------------------------------------------------------------
set leaves {}
foreach pin [all_registers -clock_pins] {
  if {[sta::get_property $pin slew_max] > $eco_clock_slew} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net [get_full_name $pin]
  }
}

# --------------------------------------------------------------------------
# Leaf drivers for far sinks
# --------------------------------------------------------------------------
# The sinks of a slow leaf can sit far from its driver (eleven AXI data
# registers 300 um from theirs, the sym reset synchronizer 900 um). Each
# group of such sinks gets a driver of its own, of the leaf driver's cell
# and from the same net, so the stage count stays the same. Within the near
# distance the new driver stands beside the leaf driver and carries the
# wire itself, because on the fork net above that wire would slow every
# other tree of the fork. A farther group gets its driver at its centre,
# since no driver gives a clean edge over that wire. Where every sink of
# the leaf is slow, the group nearest to the driver stays on it. Where one
# group is the whole leaf, the driver moves to it. Sinks are taken at their
# pins, because a macro's origin can lie 700 um from its clk0 pin.
proc sink_groups {pins reach} {
  set points {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] found x y
    if {!$found} {
      error "Clock pin $pin has no shape"
    }
    lappend points [list $pin $x $y]
  }
  set groups {}
  while {[llength $points]} {
    set group [list [lindex $points 0]]
    set points [lrange $points 1 end]
    set grown 1
    while {$grown} {
      set grown 0
      set rest {}
      foreach point $points {
        set near 0
        foreach member $group {
          if {abs([lindex $point 1] - [lindex $member 1]) + abs([lindex $point 2] - [lindex $member 2]) <= $reach} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend group $point
          set grown 1
        } else {
          lappend rest $point
        }
      }
      set points $rest
    }
    lappend groups $group
  }
  return $groups
}

set index 0
dict for {name pins} $leaves {
  set net [sta::sta_to_db_net [get_nets $name]]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [$driver findITerm A] eq "NULL"} {
    puts "Clock leaf $name: [llength $pins] slow pins, no buffer drives it"
    continue
  }
  set parent [[$driver findITerm A] getNet]
  set sinks [expr {[llength [$net getITerms]] - 1}]
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  foreach group [sink_groups $pins [to_dbu $eco_clock_reach]] {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    lappend groups [list $group $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  if {[llength $groups] > 1 && [llength $pins] == $sinks} {
    set groups [lrange [lsort -real -index 3 $groups] 1 end]
  }
  foreach entry $groups {
    lassign $entry group x y distance
    if {[llength $group] == $sinks} {
      $driver setLocation $x $y
      puts [format "Clock leaf %s: driver moved to (%.1f, %.1f) um" $name [to_um $x] [to_um $y]]
      continue
    }
    if {$distance <= [to_dbu $eco_clock_near]} {
      set x $driver_x
      set y $driver_y
    }
    set buffer_name eco_clock_leaf_[incr index]
    set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${buffer_name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm X] connect $leaf

    # A balancing cell of the tree stage above the leaf is a weak cell, so
    # the new driver gets a copy of it beside it, from the net above, and
    # the cell keeps its load.
    set feed $parent
    set delay {}
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set delay [$iterm getInst]
      }
    }
    if {$delay ne {} && [string match clock_delay* [$delay getName]]} {
      set copy [odb::dbInst_create $block [$delay getMaster] ${buffer_name}_delay]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set feed [odb::dbNet_create $block ${buffer_name}_delay_net]
      $feed setSigType CLOCK
      [$copy findITerm A] connect [[$delay findITerm A] getNet]
      [$copy findITerm X] connect $feed
    }
    [$buffer findITerm A] connect $feed
    foreach member $group {
      set iterm [sta::sta_to_db_pin [get_pins [lindex $member 0]]]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts [format "Clock leaf %s: %d of its sinks, %.0f um from the driver, to %s at (%.1f, %.1f) um" \
      $name [llength $group] [to_um $distance] $buffer_name [to_um $x] [to_um $y]]
  }
}
global_connect
set before $original
legalize_changes $before
write_edits $original [netlist_snapshot $block] $build/eco_clock_edits.tcl "clock edge session"
puts "Clock edge session: [dict size $leaves] slow leaves, $index new leaf drivers"
