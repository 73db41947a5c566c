# ==========================================================================
# eco_route.tcl
# Routing session of the ECO stage
# ==========================================================================

# eco.tcl runs this session with ECO_MODE=route on the placed edits named
# by ECO_INPUT, and ECO_WIRES set to keep, signals or all.
read_db $build/$::env(ECO_INPUT).odb
set block [ord::get_db_block]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set route_args [list \
  -droute_end_iter $route_end_iteration \
  -output_drc $reports/eco_drc.rpt \
  -verbose 1]

# In a new session the router can stop on a pin without access point
# (DRT-1231) on a net that the ECO did not touch. The session then exits
# with status 4, eco.tcl adds the nets of the pins that its log names to a
# list whose wires the next session destroys, and starts it again. The
# error that reaches Tcl names no pin. The other attempts destroy the wires
# of every signal net, and in the attempt named all those of the clock nets
# too, and route them again along the stored guides.
set stopped_nets $build/eco_route_stopped.txt
if {$::env(ECO_WIRES) eq "keep"} {
  if {[file exists $stopped_nets]} {
    set channel [open $stopped_nets]
    foreach name [split [string trim [read $channel]] \n] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO: wires of $name destroyed"
      }
    }
    close $channel
  }
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "ECO: detailed route stopped: $message"
    if {[string match *DRT-1231* $message]} {
      exit 4
    }
    exit 3
  }
} else {
  set kept {POWER GROUND CLOCK}
  if {$::env(ECO_WIRES) eq "all"} {
    set kept {POWER GROUND}
  }
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in $kept || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr destroyed
    if {![llength [$net getGuides]]} {
      incr unguided
    }
  }
  puts "ECO: wires destroyed on $destroyed nets, $unguided without guides"
  detailed_route {*}$route_args
}
write_db $build/eco_routed.odb

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
# As in the route stage, the capture fences and dont_touch flags are lifted
# for the diodes and set again after.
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
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
}

set round 0
while {[check_antennas] > 0 && $round < $eco_antenna_rounds} {
  incr round
  puts "Antenna round $round"
  if {[catch {repair_antennas $route_diode_cell -iterations $eco_antenna_iterations \
                -ratio_margin $eco_antenna_margin} inserted]} {
    puts "Antenna repair stopped: $inserted"
    break
  }
  if {!$inserted} {
    break
  }
  detailed_route {*}$route_args
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

foreach fence $fences {
  lassign $fence name x0 y0 x1 y1 members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $route_diode_cell} {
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
check_antennas -report_file $reports/eco_antenna.rpt

# --------------------------------------------------------------------------
# Checkpoint
# --------------------------------------------------------------------------
global_connect
write_db $build/eco.odb.tmp
check_placement -verbose
file rename -force $build/eco.odb.tmp $build/eco.odb

tee -file $reports/eco_area.rpt -quiet report_design_area
