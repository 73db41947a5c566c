# ==========================================================================
# views.tcl
# Abstract, netlist, parasitics, timing models and SDC
# ==========================================================================

# --------------------------------------------------------------------------
# Stand-alone check of one hand-off SDC
# --------------------------------------------------------------------------
# Runs in a fresh OpenSTA session (sta), with the hand-off netlist and the
# kit views only. Prints one PASS or FAIL line per finding.
if {[info exists ::env(VIEWS_CHECK)]} {
  source flow/config.tcl
  set build $::env(FLOW_DIR)
  set sdc $::env(VIEWS_CHECK)
  set failures 0

  proc finding {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
      incr failures
    }
  }

  set fh [open $sdc]
  set text [read $fh]
  close $fh
  set sourced  [regexp -all -line -inline {^\s*source\s.*$} $text]
  set procs    [regexp -all -inline {\m(?:at_mean_arrival|mean_clock_arrival|clock_arrival)\M} $text]
  set paths    {}
  foreach {match path} [regexp -all -inline {(?:^|[\s\{\["'])(/[A-Za-z][^\s\}\]"']*)} $text] {
    lappend paths $path
  }
  set machine  [list $::env(PDK_ROOT) [pwd] $build]
  set local {}
  foreach word $machine {
    if {[string first $word $text] >= 0} {
      lappend local $word
    }
  }
  finding [expr {![llength $sourced]}] "$sdc sources no file [lrange $sourced 0 0]"
  finding [expr {![llength $procs]}] "$sdc calls no sign-off procedure [lsort -unique $procs]"
  finding [expr {![llength $paths] && ![llength $local]}] \
    "$sdc names no path of this machine [lrange [lsort -unique [concat $paths $local]] 0 3]"
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  finding [expr {[llength $references] > 0}] "$sdc writes out [llength $references] reference pins"

  foreach corner $views_sdc_corners {
    read_liberty [format $flow_cell_lib $corner]
  }
  foreach macro $flow_macros {
    read_liberty $build/views/$macro.lib
  }
  read_verilog $build/handoff/$flow_top.v
  link_design $flow_top

  # Anything the file sources is refused, so sign-off procedures installed
  # on this machine can't hide behind a successful read.
  rename ::source ::source_refused
  proc ::source {args} {
    error "sources [lindex $args end]"
  }

  sta::redirect_string_begin
  set read_ok [expr {![catch {read_sdc $sdc} message]}]
  set log [sta::redirect_string_end]
  if {!$read_ok} {
    append log "Error: [regsub {^Error: } $message {}]\n"
  }
  set complaints [regexp -all -line -inline {^(?:Warning|Error).*$} $log]
  finding [expr {![llength $complaints]}] \
    "$sdc reads into a fresh session with the netlist without warnings [lrange $complaints 0 2]"
  if {$read_ok} {
    set clocks [lsort [lmap clock [all_clocks] {get_property $clock name}]]
    finding [expr {[llength $clocks] > 0}] "$sdc defines clocks $clocks"
  }

  puts [expr {$failures ? "FAIL $sdc" : "PASS $sdc"}]
  exit [expr {$failures ? 1 : 0}]
}

source flow/scripts/common.tcl

set handoff $build/handoff
file mkdir $handoff $build/logs

# --------------------------------------------------------------------------
# Source stamp and file headers
# --------------------------------------------------------------------------
set commit [exec git rev-parse HEAD]
set tree [expr {[string length [exec git status --porcelain --untracked-files=no]] ? "with local changes" : "clean"}]
set stamp "commit [string range $commit 0 11] ($tree)"

# Prepends comment lines to a written file
proc add_header {path prefix lines {below_first_line 0}} {
  set fh [open $path]
  set body [read $fh]
  close $fh
  set header ""
  foreach line $lines {
    append header "$prefix$line\n"
  }
  if {$below_first_line} {
    set cut [expr {[string first "\n" $body] + 1}]
    set body "[string range $body 0 [expr {$cut - 1}]]$header[string range $body $cut end]"
  } else {
    set body "$header$body"
  }
  set fh [open $path.tmp w]
  puts -nonewline $fh $body
  close $fh
  file rename -force $path.tmp $path
}

proc generated {what} {
  global stamp
  return [list "$what" "Written by flow/scripts/views.tcl at $stamp from final.odb"]
}

# Parasitics, timing models, SDCs and their checks are written by sessions
# that run this script again with VIEWS_RC, VIEWS_CORNER, VIEWS_MODE or
# VIEWS_CHECK set. With several corners loaded, the fast model takes the
# slow corner's delays.
proc run_session {name variable value {program ""}} {
  global build
  if {$program eq ""} {
    set program [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  }
  set ::env($variable) $value
  set status [catch {exec $program -no_init -exit [info script] > $build/logs/views_$name.log 2>@1}]
  unset ::env($variable)
  return $status
}

proc read_spef_all {corners path} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $path
    }
  } else {
    read_spef $path
  }
}

# --------------------------------------------------------------------------
# Parasitics of one corner
# --------------------------------------------------------------------------
# Capacitance comes from the extraction rules, and resistance per layer and
# via from the kit's tech LEF of the corner (its min, nom and max files
# differ in resistance only). The placement stage rewrote the via
# resistances in the database, so they are all loaded again here.
if {[info exists ::env(VIEWS_RC)]} {
  set corner $::env(VIEWS_RC)
  read_db $build/final.odb
  set tech [[ord::get_db] getTech]
  set tech_lef [format $views_rc_tech_lef [dict get $views_rc_lefs $corner]]

  set fh [open $tech_lef]
  set layer ""
  while {[gets $fh line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([-0-9.eE+]+)\s*;} $line -> value]} {
      [$tech findLayer $layer] setResistance $value
      puts [format "%-6s %10.4f ohm" $layer $value]
    }
  }
  close $fh

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $route_rcx_rules -lef_res
  set spef $handoff/${flow_top}_$corner.spef
  write_spef $spef
  add_header $spef "// " [concat [generated "Parasitics at $corner"] \
    [list "Capacitance from the sky130hd extraction rules, resistance from [file tail $tech_lef]"]] 1
  exit
}

# --------------------------------------------------------------------------
# Timing model of one corner
# --------------------------------------------------------------------------
if {[info exists ::env(VIEWS_CORNER)]} {
  set corner $::env(VIEWS_CORNER)
  read_db $build/final.odb
  read_liberty [format $flow_cell_lib $corner]
  foreach macro $flow_macros {
    read_liberty $views/$macro.lib
  }
  read_spef_all [list $corner] $handoff/${flow_top}_$corner.spef

  # Port drivers are left out of the model, because write_timing_model would
  # count the driving cell into every arc from a port, the clocks included.
  set fh [open [dict get $views_modes func]]
  set text [read $fh]
  close $fh
  regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text

  # write_timing_model gives no arc to a port whose registers run on a clock
  # generated inside (the AXI slave on axi_clk), so such a clock is taken as
  # its source clock here. The arcs then refer to the source clock's edges.
  foreach {clock source} $views_model_clocks {
    set create [string map [list CLOCK $clock] {create_generated_clock -name CLOCK (?:[^\n]*\\\n)*[^\n]*\n}]
    if {![regsub $create $text "" text]} {
      error "[dict get $views_modes func] creates no clock $clock"
    }
    regsub -all -line "^\\s*set_clock_uncertainty .*\\\[get_clocks $clock\\\].*\$" $text "" text
    regsub -all "\\m$clock\\M" $text $source text
  }
  set model_sdc $build/views_model_$corner.sdc
  set fh [open $model_sdc w]
  puts -nonewline $fh $text
  close $fh

  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]

  set model $handoff/${flow_top}_$corner.lib
  write_timing_model -library_name ${flow_top}_$corner -cell_name $flow_top $model

  # A forwarded clock comes out related to itself, which a reader drops
  # (STA-1212), so the chip would see no delay from its source port. Its
  # edge arcs are turned into one arc from the source port, taking the rise
  # of the rising-edge arc and the fall of the falling-edge arc.
  set fh [open $model]
  set text [read $fh]
  close $fh
  foreach {port source} $views_forwarded_clocks {
    set start [string first "    pin(\"$port\") \{\n" $text]
    set end [string first "\n    \}\n" $text $start]
    if {$start < 0 || $end < 0} {
      error "$model has no pin $port"
    }
    set block [string range $text $start [expr {$end + 6}]]
    set tables {}
    foreach {edge names} {rising_edge {cell_rise rise_transition} falling_edge {cell_fall fall_transition}} {
      foreach name $names {
        set pattern "timing_type : $edge;.*?\n(        $name\\(\[^\n\]*\\) \\{\n.*?\n        \\}\n)"
        if {![regexp $pattern $block -> table]} {
          error "$model: $port has no $name in its $edge arc"
        }
        append tables $table
      }
    }
    regexp {^(.*?\n)      timing\(\) \{} $block -> head
    set arc "${head}      timing() \{\n        related_pin : \"$source\";\n"
    append arc "        timing_sense : positive_unate;\n        timing_type : combinational;\n"
    append arc "$tables      \}\n    \}\n"
    set text [string replace $text $start [expr {$end + 6}] $arc]
  }
  set fh [open $model w]
  puts -nonewline $fh $text
  close $fh
  set lines [generated "Timing model at $corner, functional mode, propagated clocks"]
  if {$corner ne $views_macro_corner} {
    lappend lines "SRAM arcs use the macros' typical view at this corner and are an estimate"
  }
  add_header $model "" [concat [list "/*"] [lmap line $lines {string cat "  " $line}] [list "*/"]]
  exit
}

# --------------------------------------------------------------------------
# SDC of one mode
# --------------------------------------------------------------------------
# Port budgets are taken from the extracted clock arrivals at the sign-off
# corners, with the nominal parasitics that sign-off reads.
if {[info exists ::env(VIEWS_MODE)]} {
  set mode $::env(VIEWS_MODE)
  read_db $build/final.odb
  define_corners {*}$views_sdc_corners
  foreach corner $views_sdc_corners {
    read_liberty -corner $corner [format $flow_cell_lib $corner]
    foreach macro $flow_macros {
      set view $views/$macro.$corner.lib
      if {![file exists $view]} {
        set view $views/$macro.lib
      }
      read_liberty -corner $corner $view
    }
  }
  read_spef_all $views_sdc_corners $handoff/$flow_top.spef
  set ::clock_tree_built 1
  read_sdc [dict get $views_modes $mode]
  set_propagated_clock [all_clocks]

  set sdc $handoff/$mode.sdc
  write_sdc -no_timestamp $sdc

  # Derates name the SRAM libraries by a run-time name, which the chip's
  # session won't have, so they are written against any library.
  set fh [open $sdc]
  set text [read $fh]
  close $fh
  regsub -all {get_lib_cells \{[^/\}]+/([^\}]+)\}} $text {get_lib_cells {*/\1}} text
  set seen {}
  set kept {}
  foreach line [split $text \n] {
    if {[string match "set_timing_derate *" $line]} {
      if {[dict exists $seen $line]} {
        continue
      }
      dict set seen $line 1
    }
    lappend kept $line
  }
  set fh [open $sdc w]
  puts -nonewline $fh [join $kept \n]
  close $fh

  set lines [generated "Constraints of the $mode mode from [dict get $views_modes $mode]"]
  lappend lines "Port budgets count from these registers, nearest the mean clock arrival at $views_sdc_corners:"
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    lappend lines [format "  %-12s %s" $clock $pin]
  }
  add_header $sdc "# " $lines
  exit
}

# --------------------------------------------------------------------------
# Abstract with antenna areas
# --------------------------------------------------------------------------
read_db $build/final.odb
set lef $handoff/$flow_top.lef
write_abstract_lef -bloat_occupied_layers $lef

# Gate and diffusion areas per cell pin, from the kit and SRAM LEFs. The
# diode cell lists a gate area as well, which is not a gate and is skipped.
set gate_area {}
set diff_area {}
foreach cell_lef [concat $flow_cell_lefs [lmap macro $flow_macros {string cat $views/$macro.lef}]] {
  set fh [open $cell_lef]
  set cell ""
  set pin ""
  set diode 0
  while {[gets $fh line] >= 0} {
    regexp {^\s*PIN\s+(\S+)} $line -> pin
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> cell]} {
      set diode 0
    } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL} $line]} {
      set diode 1
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> value] && !$diode} {
      dict set gate_area $cell/$pin $value
    } elseif {[regexp {^\s*ANTENNADIFFAREA\s+([0-9.eE+-]+)} $line -> value]} {
      dict set diff_area $cell/$pin $value
    }
  }
  close $fh
}

set antenna {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set gate 0.0
  set diff 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $gate_area $key]} {
      set gate [expr {$gate + [dict get $gate_area $key]}]
    }
    if {[dict exists $diff_area $key]} {
      set diff [expr {$diff + [dict get $diff_area $key]}]
    }
  }
  dict set antenna [$bterm getName] [list $gate $diff]
}

set fh [open $lef]
set text [read $fh]
close $fh
set out {}
set pin ""
set counts {gate 0 diff 0 bare 0}
foreach line [split $text \n] {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  lappend out $line
  if {[regexp {^\s*USE\s+(SIGNAL|CLOCK)\s*;} $line] && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] gate diff
    if {$gate > 0} {
      lappend out [format "    ANTENNAGATEAREA %.6f ;" $gate]
      dict incr counts gate
    }
    if {$diff > 0} {
      lappend out [format "    ANTENNADIFFAREA %.6f ;" $diff]
      dict incr counts diff
    }
    if {$gate == 0 && $diff == 0} {
      dict incr counts bare
    }
  }
}
set fh [open $lef w]
puts -nonewline $fh [join $out \n]
close $fh
add_header $lef "# " [concat [generated "Abstract of $flow_top"] \
  [list "Antenna areas (um2) sum the kit cells' pins on each pin's net inside the block"]]
puts "Antenna areas in the abstract: [dict get $counts gate] pins with gate area,\
  [dict get $counts diff] with diffusion area, [dict get $counts bare] with neither"

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
file copy -force $build/final.v $handoff/$flow_top.v
add_header $handoff/$flow_top.v "// " [concat [generated "Final netlist of $flow_top"] \
  [list "Taken from final.v, written ahead of the filler; power pins are left out"]]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The nominal extraction serves the SDC sessions, the clock report and the
# power estimate, as at sign-off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $route_rcx_rules
write_spef $handoff/$flow_top.spef
add_header $handoff/$flow_top.spef "// " \
  [generated "Parasitics at the nominal corner of the sky130hd extraction rules"] 1

set failed {}
foreach corner $views_corners {
  if {[run_session rc_$corner VIEWS_RC $corner]} {
    lappend failed "parasitics $corner"
  }
}

# --------------------------------------------------------------------------
# Timing models and SDCs
# --------------------------------------------------------------------------
foreach corner $views_corners {
  if {[run_session $corner VIEWS_CORNER $corner]} {
    lappend failed "timing model $corner"
  }
}
foreach mode [dict keys $views_modes] {
  if {[run_session $mode VIEWS_MODE $mode]} {
    lappend failed "SDC $mode"
  }
}

# --------------------------------------------------------------------------
# Stand-alone SDC check
# --------------------------------------------------------------------------
set sta [expr {[info exists ::env(STA)] ? $::env(STA) : "sta"}]
foreach mode [dict keys $views_modes] {
  set status [run_session check_$mode VIEWS_CHECK $handoff/$mode.sdc $sta]
  set fh [open $build/logs/views_check_$mode.log]
  puts [string trimright [join [regexp -all -line -inline {^(?:PASS|FAIL) .*$} [read $fh]] \n]]
  close $fh
  if {$status} {
    lappend failed "SDC check $mode"
  }
}

puts "Views in $handoff:"
foreach path [lsort [glob $handoff/*]] {
  puts [format "  %-40s %10d" [file tail $path] [file size $path]]
}
if {[llength $failed]} {
  puts "FAIL views: [join $failed {, }]"
  exit 1
}
