# ==========================================================================
# synth.tcl
# Yosys synthesis to sky130hd cells
# ==========================================================================

yosys -import
source flow/config.tcl

set build      $::env(FLOW_DIR)
set reports    $build/reports
set liberty    [format $flow_cell_lib $synth_corner]
set rtl_files  $::env(RTL_FILES)
file mkdir $reports

set dont_use {}
foreach pattern $flow_dont_use {
  lappend dont_use -dont_use $pattern
}

# --------------------------------------------------------------------------
# Kit cells and macros as black boxes
# --------------------------------------------------------------------------
read_liberty -lib $liberty
foreach macro $flow_macros {
  read_liberty -lib $flow_macro_dir/lib/${macro}_${flow_macro_corner}.lib
}

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------
set slang_args [list -D SYNTHESIS --top $flow_top --ignore-assertions]
if {[info exists ::env(CODES_PER_CYCLE)] && $::env(CODES_PER_CYCLE) ne ""} {
  lappend slang_args -G CODES_PER_CYCLE=$::env(CODES_PER_CYCLE)
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $flow_top

# --------------------------------------------------------------------------
# Generic synthesis
# --------------------------------------------------------------------------
# Flat, with Booth multipliers and Kogge-Stone carry chains. No full-adder
# cells are extracted, because ABC cannot restructure through them.
synth -top $flow_top -flatten -booth -noabc -extra-map $synth_adder_map
chformal -remove
delete t:\$print

# An undriven net or a second driver stops the run here, before constants
# are tied and the logic behind them is swept away.
check -assert

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------
clockgate -pos $synth_clock_gate $synth_clock_gate_pins \
  -tie_lo $synth_clock_gate_test -min_net_size $synth_clock_gate_min

# --------------------------------------------------------------------------
# Register names
# --------------------------------------------------------------------------
# Each flop is named after the register bit that it drives (acc[3]_reg).
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------
dfflibmap -liberty $liberty {*}$dont_use
opt
abc -D $synth_delay_target -liberty $liberty {*}$dont_use
setundef -zero
splitnets
opt_clean -purge

lassign $synth_tie_cell tie_cell tie_high tie_low
hilomap -singleton -hicell $tie_cell $tie_high -locell $tie_cell $tie_low
insbuf -buf {*}$synth_port_buffer

check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v.tmp
file rename -force $build/synth.v.tmp $build/synth.v

# --------------------------------------------------------------------------
# Cell count
# --------------------------------------------------------------------------
tee -q -o $reports/synth_stat.txt stat -liberty $liberty

set counts [dict create]
set fh [open $reports/synth_stat.txt]
foreach line [split [read $fh] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+((sky130_)\S+)\s*$} $line -> count cell]} {
    dict incr counts $cell $count
  }
}
close $fh

set groups {
  flops        {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf*}
  clock_gates  {sky130_fd_sc_hd__*dlclkp*}
  buffers      {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkbuf_*}
  inverters    {sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkinv_*}
  ties         {sky130_fd_sc_hd__conb_*}
  macros       {sky130_sram_*}
}
set totals [dict create all 0]
dict for {cell count} $counts {
  dict incr totals all $count
  foreach {group patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $cell]} {
        dict incr totals $group $count
        break
      }
    }
  }
}
foreach {group patterns} $groups {
  if {![dict exists $totals $group]} {
    dict set totals $group 0
  }
}
set logic [expr {[dict get $totals all] - [dict get $totals buffers] \
                 - [dict get $totals ties] - [dict get $totals macros]}]

set codes "default"
if {[info exists ::env(CODES_PER_CYCLE)] && $::env(CODES_PER_CYCLE) ne ""} {
  set codes $::env(CODES_PER_CYCLE)
}
set fh [open $reports/synth_cells.rpt w]
puts $fh "CODES_PER_CYCLE  $codes"
puts $fh [format "%-16s %8d" "cells" [dict get $totals all]]
puts $fh [format "%-16s %8d" "logic_cells" $logic]
foreach group {flops clock_gates buffers inverters ties macros} {
  puts $fh [format "%-16s %8d" $group [dict get $totals $group]]
}
close $fh
puts [exec cat $reports/synth_cells.rpt]
