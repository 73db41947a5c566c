# ==========================================================================
# eco.tcl
# Timing, slew and antenna ECO on the routed database
# ==========================================================================

source flow/scripts/common.tcl

set mode  [expr {[info exists ::env(ECO_MODE)] ? $::env(ECO_MODE) : "func"}]
set logs  $build/logs
file mkdir $logs

# --------------------------------------------------------------------------
# Timing views and constraints
# --------------------------------------------------------------------------
# A session holds the constraints of one mode, and the functional timing
# repair also one corner. With two corners loaded, axi_clk took the slow
# corner's latency up to its gate at the fast corner too, and its enables
# read 0.5 to 1.0 ns worse than in a session of one corner, as sign-off
# times it. The fast corner reads the SRAM copies that the clock tree stage
# left.
proc read_eco_views {stage corners} {
  global flow_cell_lib flow_macros views eco_corners
  set eco_corners $corners
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [format $flow_cell_lib $corner]
    foreach macro $flow_macros {
      set view $views/$macro.$corner.lib
      if {![file exists $view]} {
        set view $views/$macro.lib
      }
      read_liberty -corner $corner $view
    }
  }
  read_eco_spef $stage
}

proc read_eco_spef {stage} {
  global build eco_corners
  foreach corner $eco_corners {
    read_spef -corner $corner $build/${stage}_$corner.spef
  }
}

# Parasitics of each corner from the kit's extraction rules for it, which
# give the slow corner about 5% more wire capacitance than the flow's own
# rules. With the flow's rules at every corner, the ECO read -0.53 ns on a
# path that sign-off read at -0.87 ns (run r16).
proc extract_corners {stage corners} {
  global build eco_rcx_rules eco_rcx_corners
  set openroad [info nameofexecutable]
  foreach corner $corners {
    exec env ECO_MODE=extract ECO_STAGE=$stage ECO_CORNER=$corner $openroad -no_init -exit \
      -log $build/logs/eco_extract_${stage}_$corner.log flow/scripts/eco.tcl > /dev/null
  }
}

# Parasitics come first, so that the port budgets are taken at the
# extracted tree arrivals, as sign-off takes them.
proc read_mode_sdc {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# Worst slack and failing endpoints by check and corner
proc slack_summary {} {
  global eco_corners
  set lines {}
  foreach corner $eco_corners {
    foreach side {max min} {
      set worst {}
      set misses {}
      foreach end [sta::find_timing_paths -path_delay $side -scenes $corner \
                     -group_path_count 1 -endpoint_path_count 1] {
        set role [$end check_role]
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
          dict set worst $role $slack
        }
      }
      foreach end [sta::find_timing_paths -path_delay $side -scenes $corner \
                     -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set role [$end check_role]
        set slack [expr {[$end slack] * 1e9}]
        dict incr misses $role
        if {![dict exists $worst $role] || $slack < [dict get $worst $role]} {
          dict set worst $role $slack
        }
      }
      foreach role [lsort [dict keys $worst]] {
        set count [expr {[dict exists $misses $role] ? [dict get $misses $role] : 0}]
        lappend lines [format "%-14s %-4s %-16s %9.3f %6d" $corner $side $role [dict get $worst $role] $count]
      }
    }
  }
  return $lines
}

# Slew and capacitance violators, those on SRAM pins counted apart, since
# sign-off holds the SRAM address and mask pins to the SDC limit instead
proc electrical_summary {} {
  set lines {}
  foreach check {max_slew max_capacitance max_fanout} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    set all 0
    set sram 0
    foreach line [split $text \n] {
      if {[string match "*VIOLATED*" $line]} {
        incr all
        if {[string match "*u_macro/*" $line]} {
          incr sram
        }
      }
    }
    lappend lines [format "%-16s %6d violators, %d on SRAM pins" $check $all $sram]
  }
  return $lines
}

proc report_mode {file title} {
  global eco_corners mode
  set fh [open $file w]
  puts $fh "$title ($mode)"
  puts $fh ""
  puts $fh [format "%-14s %-4s %-16s %9s %6s" corner path check "worst ns" misses]
  puts $fh [join [slack_summary] \n]
  puts $fh ""
  puts $fh [join [electrical_summary] \n]
  puts $fh ""
  close $fh
  sta::redirect_file_append_begin $file
  foreach corner $eco_corners {
    puts "== setup at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
    puts "== hold at $corner"
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  puts [exec head -40 $file]
}

# --------------------------------------------------------------------------
# Netlist edits
# --------------------------------------------------------------------------
# Cells, pin connections and nets, kept to find what a repair changed
proc netlist_snapshot {block} {
  set cells {}
  set pins {}
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [list $name [[$iterm getMTerm] getName]] [$net getName]
      }
    }
  }
  foreach net [$block getNets] {
    dict set nets [$net getName] [$net getSigType]
  }
  return [list $cells $pins $nets]
}

# The edits as commands that another session replays
proc write_edits {before after file session} {
  lassign $before cells0 pins0 nets0
  lassign $after cells1 pins1 nets1
  set fh [open $file w]
  puts $fh "# Generated by eco.tcl ($session): netlist edits to replay"
  dict for {name type} $nets1 {
    if {![dict exists $nets0 $name]} {
      puts $fh [list eco_net $name $type]
    }
  }
  dict for {name cell} $cells1 {
    if {![dict exists $cells0 $name]} {
      puts $fh [list eco_cell $name {*}$cell]
    } else {
      set old [dict get $cells0 $name]
      if {[lindex $cell 0] ne [lindex $old 0]} {
        puts $fh [list eco_resize $name [lindex $cell 0]]
      }
      if {[lrange $cell 1 end] ne [lrange $old 1 end]} {
        puts $fh [list eco_place $name {*}[lrange $cell 1 end]]
      }
    }
  }
  dict for {pin net} $pins0 {
    if {![dict exists $pins1 $pin] && [dict exists $cells1 [lindex $pin 0]]} {
      puts $fh [list eco_disconnect {*}$pin]
    }
  }
  dict for {pin net} $pins1 {
    if {![dict exists $pins0 $pin] || [dict get $pins0 $pin] ne $net} {
      puts $fh [list eco_connect {*}$pin $net]
    }
  }
  dict for {name cell} $cells0 {
    if {![dict exists $cells1 $name]} {
      puts $fh [list eco_remove $name]
    }
  }
  dict for {name type} $nets0 {
    if {![dict exists $nets1 $name]} {
      puts $fh [list eco_remove_net $name]
    }
  }
  close $fh
}

proc eco_net {name {type SIGNAL}} {
  [odb::dbNet_create [ord::get_db_block] $name] setSigType $type
}

proc eco_cell {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_resize {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

proc eco_place {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc eco_disconnect {name pin} {
  [[[ord::get_db_block] findInst $name] findITerm $pin] disconnect
}

proc eco_connect {name pin net} {
  set iterm [[[ord::get_db_block] findInst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [[ord::get_db_block] findNet $net]
}

proc eco_remove {name} {
  odb::dbInst_destroy [[ord::get_db_block] findInst $name]
}

proc eco_remove_net {name} {
  odb::dbNet_destroy [[ord::get_db_block] findNet $name]
}

# Cells that are new, moved or of another master, and the nets whose pins
# changed
proc changed_since {before block} {
  lassign $before cells0 pins0
  lassign [netlist_snapshot $block] cells1 pins1
  set cells {}
  set nets {}
  dict for {name cell} $cells1 {
    if {![dict exists $cells0 $name] || $cell ne [dict get $cells0 $name]} {
      lappend cells $name
    }
  }
  dict for {pin net} $pins1 {
    if {![dict exists $pins0 $pin] || [dict get $pins0 $pin] ne $net} {
      lappend nets $net
      if {[dict exists $pins0 $pin]} {
        lappend nets [dict get $pins0 $pin]
      }
    }
  }
  dict for {pin net} $pins0 {
    if {![dict exists $pins1 $pin]} {
      lappend nets $net
    }
  }
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [list [lsort -unique $cells] [lsort -unique $nets]]
}

# Nets whose pins differ from the routed database take placement estimates,
# and the rest the extraction of that database
proc restore_extraction {stage original} {
  read_eco_spef $stage
  lassign $original - pins0
  lassign [netlist_snapshot [ord::get_db_block]] - pins1
  set nets {}
  dict for {pin net} $pins1 {
    if {![dict exists $pins0 $pin] || [dict get $pins0 $pin] ne $net} {
      dict set nets $net 1
      if {[dict exists $pins0 $pin]} {
        dict set nets [dict get $pins0 $pin] 1
      }
    }
  }
  dict for {pin net} $pins0 {
    if {![dict exists $pins1 $pin]} {
      dict set nets $net 1
    }
  }
  set count 0
  foreach name [dict keys $nets] {
    set net [get_nets -quiet $name]
    if {$net ne ""} {
      est::estimate_parasitic_net $net
      incr count
    }
  }
  puts "Extraction restored, $count changed nets estimated"
}

# Pins that miss a hold or removal check at the loaded corners, by the net
# that drives them
proc short_pins {role margin} {
  global eco_corners
  set groups {}
  foreach corner $eco_corners {
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
      if {[$end check_role] ne $role} {
        continue
      }
      set pin [$end pin]
      set net [get_nets -of_objects $pin]
      set name [get_full_name $pin]
      if {![dict exists $groups $net] || $name ni [dict get $groups $net]} {
        dict lappend groups $net $name
      }
    }
  }
  return $groups
}

# Pins that the repair leaves short get a delay cell ahead of them, by
# driving net and one a round, until none misses by more than the margin.
# repair_timing gave up on some hold endpoints (RSZ-0064 in run r16).
proc pad_short_pins {role margin rounds prefix} {
  global eco_removal_cell
  set round 0
  while {$round < $rounds} {
    set groups [short_pins $role $margin]
    if {![dict size $groups]} {
      break
    }
    incr round
    set index 0
    dict for {net pins} $groups {
      set name ${prefix}_${round}_[incr index]
      insert_buffer -net [get_full_name $net] -load_pins $pins -buffer_cell $eco_removal_cell \
        -buffer_name $name -net_name ${name}_net
      puts "$role round $round: $name ahead of [llength $pins] pins of [get_full_name $net]"
    }
  }
  return $round
}

# Removal pads from the shift session that lie on a reset port's path: each
# is fed from the port's input buffer, directly or through other such pads.
proc reset_port_pads {ports} {
  set block [ord::get_db_block]
  set pads {}
  foreach inst [$block getInsts] {
    if {![string match eco_removal_* [$inst getName]]} {
      continue
    }
    set cell $inst
    while {1} {
      set net [[$cell findITerm A] getNet]
      if {$net eq "NULL"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {[string match eco_removal_* [$cell getName]]} {
        continue
      }
      set input [$cell findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        foreach bterm [[$input getNet] getBTerms] {
          if {[$bterm getName] in $ports} {
            lappend pads $inst
          }
        }
      }
      break
    }
  }
  # By name, so that the trim takes the pads in the same order in every run
  set named {}
  foreach inst [lsort -unique $pads] {
    lappend named [list [$inst getName] $inst]
  }
  return [lmap pair [lsort -index 0 $named] {lindex $pair 1}]
}

# Worst slack at the pins that a pad's output reaches, through other pads.
# The pads drive only clear and preset pins, so this is their removal
# slack. Path searches through a pad never ended on this design.
proc pad_removal_slack {name} {
  set block [ord::get_db_block]
  set worst 1e9
  set cells [list [$block findInst $name]]
  while {$cells ne {}} {
    set cell [lindex $cells 0]
    set cells [lrange $cells 1 end]
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match eco_removal_* [$load getName]]} {
        lappend cells $load
        continue
      }
      set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {min($worst, [sta::get_property $pin slack_min])}]
    }
  }
  if {$worst == 1e9} {
    error "Pad $name reaches no pin"
  }
  return $worst
}

# Each pad on a reset port's path goes down the ladder while the checks it
# reaches keep the margin. The shift session pads against the routed tree,
# before the clock session's edits: in run r38 two delay cells at sym_rst_n
# (2.29 ns at ss) broke the functional bound on that input by 0.84 ns, and
# the final tree left 1.67 ns of removal slack on them.
proc trim_reset_port_pads {ports ladder margin} {
  foreach inst [reset_port_pads $ports] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set step [lsearch -exact $ladder $master]
    if {$step < 0} {
      puts "Removal pad $name ($master) is not on the ladder, left as it is"
      continue
    }
    set start [pad_removal_slack $name]
    set kept $master
    set slack $start
    foreach smaller [lrange $ladder [expr {$step + 1}] end] {
      replace_cell $name $smaller
      set trial [pad_removal_slack $name]
      if {$trial < $margin} {
        replace_cell $name $kept
        break
      }
      set kept $smaller
      set slack $trial
    }
    puts [format "Removal pad %s: %s at %.3f ns of slack, %s at %.3f ns" $name $master $start \
      $kept $slack]
  }
}

proc report_removal {title} {
  global eco_corners
  foreach corner $eco_corners {
    set count 0
    foreach end [sta::find_timing_paths -path_delay min -scenes $corner \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
      if {[$end check_role] eq "removal"} {
        incr count
      }
    }
    puts [format "Removal %s at %s: %d pins miss" $title $corner $count]
  }
}

# --------------------------------------------------------------------------
# Legalization and held nets
# --------------------------------------------------------------------------
# Only new and resized cells move in legalization. The rest are locked for
# the legalizer and placed again after it. Padding is set on conb_1 alone,
# as in the other stages, to keep the moved cells a site clear of it. A
# global padding also applies to the locked cells, and capture flops that
# abut in their fences then fail legalization (DPL-0017 in run r16). The
# padding is taken off again before the placement check, which would
# otherwise count cells that earlier stages placed beside conb_1.
proc legalize_changes {before} {
  global place_max_displacement
  set block [ord::get_db_block]
  set changed [lindex [changed_since $before $block] 0]
  puts "ECO: legalizing [llength $changed] new or resized cells"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement $place_max_displacement
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Pins over the slew limit, by the net that reaches them
proc slew_violator_nets {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![string match "*VIOLATED*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set pin [get_pins -quiet $name]
    set port [[ord::get_db_block] findBTerm $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {$port ne "NULL"} {
      set net [get_nets -quiet [[$port getNet] getName]]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne ""} {
      set db_net [sta::sta_to_db_net $net]
      dict set nets [$db_net getName] $db_net
    }
  }
  return [dict values $nets]
}

# A net that the design repair leaves over the slew limit is long, and its
# driver is already large (the AXI write data into the tap SRAM runs 450 um
# around the macro), so a buffer is put halfway between its driver and its
# loads and drives every load. Pins are taken where they lie, since a
# macro's origin can be 680 um from its pin, and diodes are left out of the
# centre of the loads.
# Nets are taken as database objects, since a name read back from the
# timer has lost the escapes of its brackets: looked up by that name, the
# nets of u_tap_sram.u_macro/din0[0] and wmask0[1] were not found in run
# r34, and both stayed over the limit at 1.022 and 1.016 ns.
proc split_slow_nets {buffer prefix} {
  global route_diode_cell
  set block [ord::get_db_block]
  set index 0
  foreach net [slew_violator_nets] {
    set name [$net getName]
    if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set source {}
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      if {[$iterm isOutputSignal]} {
        set source [list $x $y]
      } elseif {[[[$iterm getInst] getMaster] getName] ne $route_diode_cell} {
        lappend loads [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list [$box xMin] [$box yMin]]
      } else {
        set source [list [$box xMin] [$box yMin]]
      }
    }
    if {$source eq {} || $loads eq {}} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      set sum_x [expr {$sum_x + [lindex $load 0]}]
      set sum_y [expr {$sum_y + [lindex $load 1]}]
    }
    set x [to_um [expr {([lindex $source 0] + $sum_x / [llength $loads]) / 2}]]
    set y [to_um [expr {([lindex $source 1] + $sum_y / [llength $loads]) / 2}]]
    set buffer_name ${prefix}_[incr index]
    insert_buffer -net [get_nets $name] -buffer_cell $buffer -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "Split %s at (%.1f, %.1f) um, %d loads" $name $x $y [llength $loads]]
  }
  return $index
}

# A trunk net of the clock tree stage runs from its buffer beside a clock
# gate at the centre to the gate's tree in a column. The design repair
# leaves clock nets alone, and the longest trunk (clock_trunk_net_7, about
# 1,300 um west to the tree of u_fb_ch0_buf1_a's capture clock) read
# 0.989 ns at ss after routing and 1.003 ns at sign-off once the ECO had
# routed it again (run r34), against 1.0 ns. The next slowest trunk read
# 0.691 ns. A trunk whose slowest load is within the slew margin of the
# limit gets a copy of its buffer halfway between the buffer and the
# centre of its loads, and the copy drives those loads. Halving the wire
# about offsets the added stage, and the timing repair that follows sees
# the new latency. Diodes stay on the far half, where the router put them.
proc split_slow_trunks {limit margin prefix} {
  set block [ord::get_db_block]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set index 0
  foreach net [$block getNets] {
    if {![string match clock_trunk_net_* [$net getName]]} {
      continue
    }
    set driver {}
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      lappend loads $iterm
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [sta::get_property $pin slew_max])}]
    }
    if {$worst <= $bound} {
      continue
    }
    if {$driver eq {} || $loads eq {}} {
      error "Trunk net [$net getName] has no driver or no loads"
    }
    lassign [[$driver findITerm X] getAvgXY] found x0 y0
    if {!$found} {
      lassign [$driver getLocation] x0 y0
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($x0 + $sum_x / [llength $loads]) / 2}]
    set y [expr {($y0 + $sum_y / [llength $loads]) / 2}]
    set name ${prefix}_[incr index]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set far [odb::dbNet_create $block ${name}_net]
    $far setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far
    }
    [$copy findITerm A] connect $net
    [$copy findITerm X] connect $far
    puts [format "Trunk %s at %.3f ns: %s at (%.1f, %.1f) um drives its %d loads" [$net getName] \
      $worst $name [to_um $x] [to_um $y] [llength $loads]]
  }
  return $index
}

# A clock net near the slew limit after routing has its slow loads taken
# over by a copy of its buffer, placed halfway to them, and the other
# loads keep their latency. The copy takes the buffer's input, so the slow
# loads gain no stage. Fed from the buffer's output, the copy added a stage
# of about 0.6 ns at ss to nine loads of a free register fork in run r38. In run r35 the ECO's reroute put 540 um of a
# 2,560 um clock net on met2 (73 um in r34) and 11 diodes on it, and the
# clock edge session's copies of clock_delay12291 in the east column read
# 1.000 ns at ss in the ECO's extraction and 1.003 ns in sign-off's, so
# the margin covers the difference between the two.
proc split_slow_clock_nets {limit margin prefix} {
  global route_diode_cell
  set block [ord::get_db_block]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set index 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isDoNotTouch] || [$net getSigType] ne "CLOCK"} {
      continue
    }

    # Loads over the bound
    set driver {}
    set slow {}
    set worst 0.0
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [sta::get_property $pin slew_max]
      if {$slew <= $bound} {
        continue
      }
      set worst [expr {max($worst, $slew)}]
      lappend slow $iterm
      if {[[[$iterm getInst] getMaster] getName] ne $route_diode_cell} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {!$count} {
      continue
    }
    if {$driver eq {} || [$driver findITerm A] eq "NULL" || [$driver findITerm X] eq "NULL"} {
      puts [format "Clock net %s at %.3f ns: no buffer drives it, left as it is" $name $worst]
      continue
    }
    set feed [[$driver findITerm A] getNet]
    if {$feed eq "NULL"} {
      puts [format "Clock net %s at %.3f ns: its buffer has no input net, left as it is" $name $worst]
      continue
    }

    # Copy of the driver halfway to them
    lassign [[$driver findITerm X] getAvgXY] found x0 y0
    if {!$found} {
      lassign [$driver getLocation] x0 y0
    }
    set x [expr {($x0 + $sum_x / $count) / 2}]
    set y [expr {($y0 + $sum_y / $count) / 2}]
    set copy_name ${prefix}_[incr index]
    set copy [odb::dbInst_create $block [$driver getMaster] $copy_name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set slow_net [odb::dbNet_create $block ${copy_name}_net]
    $slow_net setSigType CLOCK
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $slow_net
    }
    [$copy findITerm A] connect $feed
    [$copy findITerm X] connect $slow_net
    puts [format "Clock net %s at %.3f ns: %s at (%.1f, %.1f) um, fed from %s, drives its %d slow loads" \
      $name $worst $copy_name [to_um $x] [to_um $y] [$feed getName] [llength $slow]]
  }
  return $index
}

# scan_clk is data in the functional mode, so a timing repair would resize
# its buffers and skew the shift-mode ports. Its nets up to the root muxes
# are kept there. The design repair may size them for slew (a buf_2 drove
# the sym root mux at 1.10 ns in run r18), and the shift-mode hold is
# repaired again after it.
proc hold_scan_clk_nets {} {
  set nets [list [[[ord::get_db_block] findBTerm scan_clk] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *buf_* [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}

# --------------------------------------------------------------------------
# Routing and checks of the edited database
# --------------------------------------------------------------------------
# Nets of the pins that a routing session's log names in DRT-1231. The log
# gives the instance name as the database holds it, brackets escaped.
proc access_stopped_nets {log} {
  set block [ord::get_db_block]
  set channel [open $log]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return [lsort -unique $nets]
}

# Routing sessions in the order of eco_route_attempts, each from the placed
# database named, which write eco.odb
proc route_placed {input tag} {
  global build logs eco_route_attempts eco_route_retries
  set openroad [info nameofexecutable]
  file delete -force $build/eco_route_stopped.txt
  foreach wires $eco_route_attempts {
    set retries [expr {$wires eq "keep" ? $eco_route_retries : 0}]
    for {set attempt 0} {$attempt <= $retries} {incr attempt} {
      set status [catch {exec env ECO_MODE=route ECO_WIRES=$wires ECO_INPUT=$input $openroad \
        -no_init -exit -log $logs/${tag}_${wires}_$attempt.log flow/scripts/eco.tcl \
        > /dev/null} message]
      if {!$status || [lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 4} {
        break
      }
      set nets [access_stopped_nets $logs/${tag}_${wires}_$attempt.log]
      if {![llength $nets]} {
        break
      }
      set channel [open $build/eco_route_stopped.txt a]
      puts $channel [join $nets \n]
      close $channel
      puts "ECO: routing with $wires wires stopped on DRT-1231, nets $nets"
    }
    if {!$status} {
      return
    }
    puts "ECO: routing with $wires wires stopped: $message"
  }
  error "ECO routing failed"
}

# No repair of one mode may break the other, so both are timed again on the
# extracted ECO database, the functional mode one corner a session.
proc check_modes {} {
  global logs reports cts_corners
  set openroad [info nameofexecutable]
  extract_corners eco $cts_corners
  foreach corner $cts_corners {
    exec env ECO_MODE=func ECO_STEP=check ECO_CORNER=$corner $openroad -no_init -exit \
      -log $logs/eco_func_check_$corner.log flow/scripts/eco.tcl > /dev/null
    puts [exec head -14 $reports/eco_func_after_$corner.rpt]
  }
  exec env ECO_MODE=shift ECO_STEP=check $openroad -no_init -exit \
    -log $logs/eco_shift_check.log flow/scripts/eco.tcl > /dev/null
  puts [exec head -20 $reports/eco_shift_after.rpt]
}

# ==========================================================================
# Shift-mode and one-corner functional sessions
# ==========================================================================
if {$mode eq "extract"} {
  set stage $::env(ECO_STAGE)
  set corner $::env(ECO_CORNER)
  read_db $build/$stage.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [format $eco_rcx_rules [dict get $eco_rcx_corners $corner]]
  write_spef $build/${stage}_$corner.spef.tmp
  file rename -force $build/${stage}_$corner.spef.tmp $build/${stage}_$corner.spef
  exit
}
if {$mode eq "shift"} {
  source flow/scripts/eco_shift.tcl
  exit
}
if {$mode eq "clock"} {
  source flow/scripts/eco_clock.tcl
  exit
}
if {$mode eq "route"} {
  source flow/scripts/eco_route.tcl
  exit
}
if {[info exists ::env(ECO_STEP)]} {
  source flow/scripts/eco_func.tcl
  exit
}

# ==========================================================================
# Functional-mode session
# ==========================================================================
# --------------------------------------------------------------------------
# Shift-mode repair
# --------------------------------------------------------------------------
# Its own session, since a session holds one mode's constraints
extract_corners route [concat $cts_corners [list $eco_clock_corner]]
set openroad [info nameofexecutable]
exec env ECO_MODE=shift ECO_STEP=repair $openroad -no_init -exit \
  -log $logs/eco_shift.log flow/scripts/eco.tcl > /dev/null
exec env ECO_MODE=clock $openroad -no_init -exit \
  -log $logs/eco_clock.log flow/scripts/eco.tcl > /dev/null
puts [exec grep "^Clock" $logs/eco_clock.log]

read_db $build/route.odb
set block [ord::get_db_block]
read_eco_views route $cts_corners
read_mode_sdc constraints/func.sdc
set before [netlist_snapshot $block]
set_wire_parasitics

# --------------------------------------------------------------------------
# Incremental route and replayed edits
# --------------------------------------------------------------------------
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $build/eco_shift_edits.tcl
source $build/eco_clock_edits.tcl
global_connect
set replayed [netlist_snapshot $block]

# --------------------------------------------------------------------------
# Design repair
# --------------------------------------------------------------------------
# The design repair works on the extracted parasitics, since estimates miss
# the slew that the diodes cause. New nets have none there, so the repair
# sized clkbuf_1 for 500 um of fb_rdata wire that legalization made when it
# moved the buffer out of a capture fence (3.6 ns at ss). Small buffers are
# left out, and a second pass on placement estimates mends stretched nets.
# scan_mode and scan_en are lifted for it, since the repair skips nets under
# case analysis. With scan_en held, 103 of the 127 slew pins left at ss were
# test enables of clock gates (run r16's routed database).
set_dont_use [concat $flow_dont_use $eco_dont_use]
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
legalize_changes $before
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -verbose
legalize_changes $before
restore_extraction route $before
split_slow_nets $eco_split_buffer eco_split
split_slow_trunks $eco_slew_limit $eco_slew_margin eco_trunk
legalize_changes $before
set_case_analysis 0 [get_ports {scan_mode scan_en}]
write_edits $replayed [netlist_snapshot $block] $build/eco_design_edits.tcl "design repair"

# --------------------------------------------------------------------------
# Timing repair, one corner a session
# --------------------------------------------------------------------------
# Setup and hold are repaired at the slow corner, then hold at the fast
# corner, each session on the edits before it.
set edits [list $build/eco_shift_edits.tcl $build/eco_clock_edits.tcl $build/eco_design_edits.tcl]
foreach {corner step} [list [lindex $cts_corners 0] setup [lindex $cts_corners 1] hold] {
  exec env ECO_MODE=func ECO_STEP=$step ECO_CORNER=$corner ECO_EDITS=$edits \
    $openroad -no_init -exit -log $logs/eco_func_$corner.log flow/scripts/eco.tcl > /dev/null
  puts [exec head -14 $reports/eco_func_repaired_$corner.rpt]
  source $build/eco_func_${corner}_edits.tcl
  lappend edits $build/eco_func_${corner}_edits.tcl
}

# Shift-mode hold once more, on every edit so far
exec env ECO_MODE=shift ECO_STEP=final ECO_EDITS=$edits $openroad -no_init -exit \
  -log $logs/eco_shift_final.log flow/scripts/eco.tcl > /dev/null
puts [exec head -14 $reports/eco_shift_final.rpt]
source $build/eco_shift_final_edits.tcl
global_connect
legalize_changes $before
check_placement -verbose

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
lassign [changed_since $before $block] changed_cells changed_nets
foreach name $changed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

write_db $build/eco_placed.odb

route_placed eco_placed eco_route

# --------------------------------------------------------------------------
# Both modes again
# --------------------------------------------------------------------------
check_modes

# --------------------------------------------------------------------------
# Slew after the diodes
# --------------------------------------------------------------------------
# The antenna rounds load the long nets with diodes after the design repair
# has sized them. In run r24 one wmask0 net of about 700 um took 22 diodes
# beside its two SRAM pins and reached 1.14 ns at ss. A net still over the
# slew limit is split, routed again with the other wires kept, and both
# modes are timed again. An output port counts as a load, so a net that
# reaches its pin late is split too (s_axi_rdata[29] at 1.03 ns in r28).
for {set round 1} {$round <= $eco_slew_rounds} {incr round} {
  exec env ECO_MODE=func ECO_STEP=slew ECO_CORNER=[lindex $cts_corners 0] ECO_ROUND=$round \
    $openroad -no_init -exit -log $logs/eco_slew_$round.log flow/scripts/eco.tcl > /dev/null
  set split [string trim [exec cat $build/eco_slew_split.txt]]
  puts "ECO: slew round $round split $split nets"
  if {!$split} {
    break
  }
  route_placed eco_slew_placed eco_slew_${round}_route
  check_modes
}

puts [exec cat $reports/eco_area.rpt]
