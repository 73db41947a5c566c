# ==========================================================================
# check.tcl
# Constraint, placement, macro and supply checks on a checkpoint
# ==========================================================================

source flow/scripts/common.tcl

set checkpoint $::env(CHECK_ODB)
set sdc_files  $::env(CHECK_SDC)
set failures   0

proc report_item {ok message} {
  global failures
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

read_db $checkpoint
read_timing_views $place_corner
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Constraints that match nothing
# --------------------------------------------------------------------------
# OpenSTA only warns when a query matches nothing, so each pattern of every
# query is tried on its own while the SDC is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::empty_queries {}
foreach command $queries {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {[lsearch -exact $args -of_objects] < 0 && [lsearch -exact $args -quiet] < 0} {
      set flags [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [::original_COMMAND -quiet {*}$flags [list $pattern]]] == 0} {
          lappend ::empty_queries "COMMAND $flags $pattern"
        }
      }
    }
    return [::original_COMMAND {*}$args]
  }]
}
foreach sdc $sdc_files {
  read_sdc $sdc
}
foreach command $queries {
  rename $command {}
  rename ::original_$command $command
}
foreach query $::empty_queries {
  report_item 0 "constraint matches nothing: $query"
}
report_item [expr {[llength $::empty_queries] == 0}] "every query in $sdc_files matches"

# --------------------------------------------------------------------------
# Unconstrained endpoints and clocking
# --------------------------------------------------------------------------
set_wire_parasitics
estimate_parasitics -placement

# The full report goes to the log. The SRAMs' port-1 clock pins are tied
# low and show there as unclocked register pins, which is intended.
check_setup -verbose
set problems [sta::check_timing_cmd 0 0 1 0 1 1 1]
foreach problem $problems {
  report_item 0 "[lindex $problem 0] [lrange $problem 1 5]"
}
report_item [expr {[llength $problems] == 0}] \
  "check_setup: no unconstrained endpoint, multiple clock, loop or bad generated clock"

# --------------------------------------------------------------------------
# Placement and macros
# --------------------------------------------------------------------------
report_item [expr {![catch {check_placement -verbose} message]}] "check_placement legal"

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set legal [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                   [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] &&
                   $x % $grid == 0 && $y % $grid == 0 && [$inst isFixed]}]
  report_item $legal "[$inst getName]: inside the core, on the grid, fixed"
}
set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[string compare [$first getName] [$second getName]] < 0 &&
        [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      report_item 0 "[$first getName] overlaps [$second getName]"
      incr overlaps
    }
  }
}
report_item [expr {$overlaps == 0}] "[llength $macros] macros, none overlapping"

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {$loose < 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a [[$iterm getMTerm] getSigType] net"
      }
      incr loose
    }
  }
}
report_item [expr {$loose == 0}] "every supply pin on a supply net of its kind ($loose loose)"

foreach net_name [list $flow_power $flow_ground] {
  set ok [expr {![catch {check_power_grid -net $net_name} message]}]
  report_item $ok "check_power_grid $net_name"
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {$failures} {
  puts "$failures check(s) failed on $checkpoint"
  exit 1
}
puts "all checks passed on $checkpoint"
