# ==========================================================================
# floorplan.tcl
# Outline, macros, fences, pins, taps and scan flops
# ==========================================================================

source flow/scripts/common.tcl

# --------------------------------------------------------------------------
# Views and netlist
# --------------------------------------------------------------------------
read_lef $flow_tech_lef
foreach lef $flow_cell_lefs {
  read_lef $views/[file tail $lef]
}
foreach macro $flow_macros {
  read_lef $views/$macro.lef
}
read_timing_views $place_corner
read_verilog $build/synth.v
link_design $flow_top

set db    [ord::get_db]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# Every flop becomes its scan twin in place and keeps its name. SCE goes to
# scan_en and SCD to the flop's own Q until the chains are stitched.
set scan_enable [$block findNet $floorplan_scan_enable]
set scan_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(df\w+)$} $master_name -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name ([$inst getName])"
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set q_net [[$inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    error "$name has no Q net"
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect $q_net
  odb::dbInst_destroy $inst
  $twin rename $name
  incr scan_count
}

# Clock gate test enables
set gate_count 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gate_count
  }
}
puts "Scan flops: $scan_count swapped, $gate_count clock gate test enables joined to $floorplan_scan_enable"

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [$db findMaster $floorplan_tap_cell]
set tap_area   [expr {[to_um [$tap_master getWidth]] * [to_um [$tap_master getHeight]]}]

# Macros by master and instance name
set frame_macros {}
set tap_macro ""
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    if {![regexp {fb_ch(\d)_buf(\d)_([ab])} [$inst getName] -> channel buffer half]} {
      error "frame buffer macro [$inst getName] does not name its channel, buffer and half"
    }
    dict set frame_macros $channel $buffer $half $inst
  } elseif {$master_name eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    set tap_macro $inst
  }
}
if {[dict size $frame_macros] != 2 || $tap_macro eq ""} {
  error "expected two channels of frame buffer macros and one tap SRAM"
}

# Top edges sit 0.8 um above a global-route cell boundary, rounded down so
# that no channel comes out narrower than set.
proc snap_top {top} {
  global floorplan_gcell floorplan_gcell_offset
  set cells [expr {floor(($top - $floorplan_gcell_offset) / $floorplan_gcell)}]
  return [expr {$cells * $floorplan_gcell + $floorplan_gcell_offset}]
}

proc snap_grid {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_site {value} {
  global block
  set core_x0 [to_um [[$block getCoreArea] xMin]]
  return [expr {$core_x0 + [snap_grid [expr {$value - $core_x0}] 0.46]}]
}

proc capture_flops {macro} {
  set flops {}
  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[$macro getName] [[$iterm getMTerm] getName] is unconnected"
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro} {
        continue
      }
      if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
        error "dout0 of [$macro getName] drives [$inst getName], not a capture flop"
      }
      lappend flops $inst
    }
  }
  return $flops
}

proc dout_span {macro} {
  set x0 1e9
  set x1 -1e9
  foreach iterm [$macro getITerms] {
    if {[string match {dout0*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set x0 [expr {min($x0, [to_um [$box xMin]])}]
      set x1 [expr {max($x1, [to_um [$box xMax]])}]
    }
  }
  return [list $x0 $x1]
}

# Fences and keep-outs of one frame buffer's data channel, and of the gap
# below it for the first buffer of a column. Each half of the buffer gets a
# band of rows along its own data face.
proc channel_geometry {channel buffer} {
  global block frame_macros floorplan_halo floorplan_fence_margin floorplan_fence_rows
  lassign $floorplan_halo halo_x halo_y
  set core [$block getCoreArea]
  set upper_box [[dict get $frame_macros $channel $buffer a] getBBox]
  set lower_box [[dict get $frame_macros $channel $buffer b] getBBox]
  set core_y0 [to_um [$core yMin]]
  set rows_y0 [expr {$core_y0 + ceil(([to_um [$lower_box yMax]] + $halo_y - $core_y0) / 2.72) * 2.72}]
  set rows_y1 [expr {$core_y0 + floor(([to_um [$upper_box yMin]] - $halo_y - $core_y0) / 2.72) * 2.72}]

  # From the core edge to the end of the halo on the centre side
  if {$channel == 0} {
    set reach_x0 [to_um [$core xMin]]
    set reach_x1 [expr {[to_um [$upper_box xMax]] + $halo_x}]
  } else {
    set reach_x0 [expr {[to_um [$upper_box xMin]] - $halo_x}]
    set reach_x1 [to_um [$core xMax]]
  }

  lassign [dout_span [dict get $frame_macros $channel $buffer a]] upper_x0 upper_x1
  lassign [dout_span [dict get $frame_macros $channel $buffer b]] lower_x0 lower_x1
  set fence_x0 [snap_site [expr {min($upper_x0, $lower_x0) - $floorplan_fence_margin}]]
  set fence_x1 [snap_site [expr {max($upper_x1, $lower_x1) + $floorplan_fence_margin}]]

  set band    [expr {$floorplan_fence_rows * 2.72}]
  set upper_y0 [expr {$rows_y1 - $band}]
  set lower_y1 [expr {$rows_y0 + $band}]

  set keepouts [list \
    [list $reach_x0 $rows_y0 $fence_x0 $rows_y1] \
    [list $fence_x1 $rows_y0 $reach_x1 $rows_y1] \
    [list $fence_x0 $lower_y1 $fence_x1 $upper_y0]]
  if {$buffer == 0} {
    set next_box [[dict get $frame_macros $channel 1 a] getBBox]
    lappend keepouts [list $reach_x0 [expr {[to_um [$next_box yMax]] + $halo_y}] \
      $reach_x1 [expr {[to_um [$lower_box yMin]] - $halo_y}]]
  }
  set fences [dict create \
    a [list $fence_x0 $upper_y0 $fence_x1 $rows_y1] \
    b [list $fence_x0 $rows_y0 $fence_x1 $lower_y1]]
  return [dict create fences $fences keepouts $keepouts]
}

# Rows that cross a keep-out are split around it.
proc cut_rows_in {box} {
  global block
  lassign $box x0 y0 x1 y1
  set x0 [to_dbu $x0]
  set y0 [to_dbu $y0]
  set x1 [to_dbu $x1]
  set y1 [to_dbu $y1]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y1 || [$row_box yMax] <= $y0 ||
        [$row_box xMin] >= $x1 || [$row_box xMax] <= $x0} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set row_y  [$row_box yMin]
    set west_sites [expr {max(0, ($x0 - $row_x0) / $pitch)}]
    set east_x0    [expr {$row_x0 + (($x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {max(0, ($row_x1 - $east_x0) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x0 $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

proc add_fence {name box flops} {
  global block
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $flops {
    $region addInst $inst
    $group addInst $inst
  }
}

# Each capture flop goes right under its dout0 pin, in the band row nearest
# the macro that is free there, and stays fixed from here on.
proc place_capture_flops {macro box} {
  global block
  lassign $box x0 y0 x1 y1
  set face_y [expr {abs([to_um [[$macro getBBox] yMin]] - $y1) < abs([to_um [[$macro getBBox] yMax]] - $y0) ? $y1 : $y0}]

  # Rows of the band, nearest the macro first, with what they already hold
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[to_um [$row_box yMin]] >= $y0 - 0.01 && [to_um [$row_box yMax]] <= $y1 + 0.01 &&
        [to_um [$row_box xMin]] < $x1 && [to_um [$row_box xMax]] > $x0} {
      lappend rows [list [expr {abs([to_um [$row_box yMin]] + 1.36 - $face_y)}] $row]
    }
  }
  set rows [lmap entry [lsort -real -index 0 $rows] {lindex $entry 1}]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      set inst_box [$inst getBBox]
      if {[to_um [$inst_box yMin]] >= $y0 - 0.01 && [to_um [$inst_box yMax]] <= $y1 + 0.01} {
        dict lappend taken [$inst_box yMin] [list [$inst_box xMin] [$inst_box xMax]]
      }
    }
  }

  foreach iterm [$macro getITerms] {
    if {![string match {dout0*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop eq $macro} {
        continue
      }
      set width [[$flop getMaster] getWidth]
      set placed 0
      foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 12 -12 16 -16 20 -20} {
        foreach row $rows {
          set site  [[$row getSite] getWidth]
          set row_x [[$row getBBox] xMin]
          set row_y [[$row getBBox] yMin]
          set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site + $shift) * $site}]
          if {$x < $row_x || $x + $width > [[$row getBBox] xMax] ||
              $x < [to_dbu $x0] || $x + $width > [to_dbu $x1]} {
            continue
          }
          set clear 1
          if {[dict exists $taken $row_y]} {
            foreach span [dict get $taken $row_y] {
              if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                set clear 0
                break
              }
            }
          }
          if {$clear} {
            $flop setOrient [$row getOrient]
            $flop setLocation $x $row_y
            $flop setPlacementStatus FIRM
            dict lappend taken $row_y [list $x [expr {$x + $width}]]
            set placed 1
            break
          }
        }
        if {$placed} {
          break
        }
      }
      if {!$placed} {
        error "no room for [$flop getName] under [$macro getName]"
      }
    }
  }
}

# The outline, macros and taps are built twice: the first pass measures the
# tap area, which the second adds to the area that sets the core.
proc build_floorplan {core_area} {
  global block flow_site floorplan_aspect floorplan_core_margin
  global floorplan_column_inset floorplan_data_channel floorplan_pair_gap
  global floorplan_tap_sram_gap floorplan_halo floorplan_tap_cell
  global floorplan_tap_distance frame_macros tap_macro

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan_tap_cell} {
      odb::dbInst_destroy $inst
    } elseif {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus UNPLACED
    }
  }

  # Core and die
  set site_height 2.72
  set core_height [snap_grid [expr {sqrt($core_area / $floorplan_aspect)}] $site_height]
  set core_width  [snap_grid [expr {$core_height * $floorplan_aspect}] 0.46]
  set margin_x    [snap_grid $floorplan_core_margin 0.46]
  set margin_y    [snap_grid $floorplan_core_margin $site_height]
  set die_width   [expr {$core_width + 2 * $margin_x}]
  set die_height  [expr {$core_height + 2 * $margin_y}]
  initialize_floorplan -site $flow_site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  make_tracks

  set core [$block getCoreArea]
  set core_x0 [to_um [$core xMin]]
  set core_y0 [to_um [$core yMin]]
  set core_x1 [to_um [$core xMax]]
  set core_y1 [to_um [$core yMax]]

  # Frame buffer columns: the two halves of a buffer face their data pins
  # across one channel, and the control face (clk0, csb0, web0, addr0) of
  # every macro looks toward the centre.
  set sample [dict get $frame_macros 0 0 a]
  set width  [to_um [[$sample getMaster] getWidth]]
  set height [to_um [[$sample getMaster] getHeight]]
  set stack  [expr {4 * $height + 2 * $floorplan_data_channel + $floorplan_pair_gap}]
  set top    [expr {($core_y0 + $core_y1 + $stack) / 2.0}]

  set orient_west {a MY b R180}
  set orient_east {a R0 b MX}
  set x_west [expr {$core_x0 + ceil($floorplan_column_inset / 0.46) * 0.46}]
  set x_east [expr {$core_x0 + floor(($core_x1 - $core_x0 - $floorplan_column_inset - $width) / 0.46) * 0.46}]

  set edge $top
  foreach buffer {0 1} {
    foreach half {a b} {
      set y [expr {[snap_top $edge] - $height}]
      foreach channel {0 1} {
        set inst [dict get $frame_macros $channel $buffer $half]
        if {$channel == 0} {
          set x $x_west
          set orient [dict get $orient_west $half]
        } else {
          set x $x_east
          set orient [dict get $orient_east $half]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] \
          -orientation $orient -exact
        $inst setPlacementStatus FIRM
      }
      set edge [expr {$y - $floorplan_data_channel}]
    }
    set edge [expr {$y - $floorplan_pair_gap}]
  }

  # Tap SRAM: north centre, data face south, set east of the centre line so
  # that the clock and reset pins drop straight to the clock root.
  set tap_width  [to_um [[$tap_macro getMaster] getWidth]]
  set tap_height [to_um [[$tap_macro getMaster] getHeight]]
  set x_tap [expr {$core_x0 + [snap_grid [expr {($core_x1 - $core_x0) / 2.0 + $floorplan_tap_sram_gap}] 0.46]}]
  set y_tap [expr {[snap_top [expr {$core_y1 - $floorplan_column_inset}]] - $tap_height}]
  place_macro -macro_name [$tap_macro getName] -location [list $x_tap $y_tap] \
    -orientation R0 -exact
  $tap_macro setPlacementStatus FIRM

  # Channels between macros keep rows only under the capture fences. These
  # keep-outs are cut from the rows rather than set as placement blockages,
  # because global placement counts every hard blockage as fixed area inside
  # each fence region and then diverges (GPL-0304).
  foreach channel {0 1} {
    foreach buffer {0 1} {
      foreach box [dict get [channel_geometry $channel $buffer] keepouts] {
        cut_rows_in $box
      }
    }
  }

  # Taps, with the rows cut around every macro and its halo
  lassign $floorplan_halo halo_x halo_y
  tapcell -tapcell_master $floorplan_tap_cell -distance $floorplan_tap_distance \
    -halo_width_x $halo_x -halo_width_y $halo_y
}

proc utilization {} {
  global block
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {$used / ([to_um [$core dx]] * [to_um [$core dy]])}]
}

proc count_taps {} {
  global block floorplan_tap_cell
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $floorplan_tap_cell} {
      incr count
    }
  }
  return $count
}

set core_area [expr {($cell_area + $macro_area) / $floorplan_utilization}]
build_floorplan $core_area
set core_area [expr {($cell_area + $macro_area + [count_taps] * $tap_area) / $floorplan_utilization}]
build_floorplan $core_area
set tap_count [count_taps]

# --------------------------------------------------------------------------
# Capture fences
# --------------------------------------------------------------------------
# The read capture flops sit in a band under the dout0 pins of their macro,
# because dout0 drives at most 27.6 fF. Each fence is an exclusive region.
set fence_count 0
foreach channel {0 1} {
  foreach buffer {0 1} {
    set fences [dict get [channel_geometry $channel $buffer] fences]
    foreach half {a b} {
      set flops [capture_flops [dict get $frame_macros $channel $buffer $half]]
      add_fence capture_ch${channel}_buf${buffer}_$half [dict get $fences $half] $flops
      place_capture_flops [dict get $frame_macros $channel $buffer $half] [dict get $fences $half]
      incr fence_count [llength $flops]
    }
  }
}

# Tap SRAM capture flops, in a band under its south face
lassign $floorplan_halo halo_x halo_y
set tap_box  [$tap_macro getBBox]
lassign [dout_span $tap_macro] tap_x0 tap_x1
set core_y0  [to_um [[$block getCoreArea] yMin]]
set fence_y1 [expr {$core_y0 + floor(([to_um [$tap_box yMin]] - $halo_y - $core_y0) / 2.72) * 2.72}]
set fence_x0 [snap_site [expr {$tap_x0 - $floorplan_fence_margin}]]
set fence_x1 [snap_site [expr {$tap_x1 + $floorplan_fence_margin}]]
set tap_flops [capture_flops $tap_macro]
set fence_y0 [expr {$fence_y1 - $floorplan_fence_rows * 2.72}]
add_fence capture_tap [list $fence_x0 $fence_y0 $fence_x1 $fence_y1] $tap_flops
place_capture_flops $tap_macro [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]
incr fence_count [llength $tap_flops]
puts "Capture fences: $fence_count flops"

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
source flow/scripts/pins.tcl
lassign $floorplan_pin_layers vertical_layer horizontal_layer
place_pins -ver_layers $vertical_layer -hor_layers $horizontal_layer

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------
lassign $synth_tie_cell tie_cell tie_high tie_low
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
repair_tie_fanout -separation $floorplan_tie_separation $tie_library/$tie_cell/$tie_low
repair_tie_fanout -separation $floorplan_tie_separation $tie_library/$tie_cell/$tie_high

# --------------------------------------------------------------------------
# Report and checkpoint
# --------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set fh [open $reports/floorplan.rpt w]
puts $fh [format "%-22s %10.2f x %.2f um" "die" [to_um [$die dx]] [to_um [$die dy]]]
puts $fh [format "%-22s %10.2f x %.2f um" "core" [to_um [$core dx]] [to_um [$core dy]]]
puts $fh [format "%-22s %10.4f mm2" "standard cells" [expr {$cell_area / 1e6}]]
puts $fh [format "%-22s %10.4f mm2" "macros" [expr {$macro_area / 1e6}]]
puts $fh [format "%-22s %10d" "taps" $tap_count]
puts $fh [format "%-22s %10.2f %%" "utilization" [expr {100.0 * [utilization]}]]
puts $fh [format "%-22s %10d" "scan flops" $scan_count]
puts $fh [format "%-22s %10d" "capture flops fenced" $fence_count]
puts $fh ""
puts $fh [format "%-28s %-6s %10s %10s %10s %10s" macro orient x0 y0 x1 y1]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $fh [format "%-28s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
      [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
  }
}
close $fh
puts [exec cat $reports/floorplan.rpt]

write_db $build/floorplan.odb.tmp
file rename -force $build/floorplan.odb.tmp $build/floorplan.odb
