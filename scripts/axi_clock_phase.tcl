# ==========================================================================
# axi_clock_phase.tcl
# Forwarded axi_clk against the slave's registers
# ==========================================================================
# Run from the repository root with ODB, SPEF and CORNER in the
# environment: openroad -no_init -exit scripts/axi_clock_phase.tcl

source flow/scripts/common.tcl
read_db $::env(ODB)
read_timing_views $::env(CORNER)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_wire_parasitics
read_spef $::env(SPEF)

# Port buffer of axi_clk_out
foreach pin [get_pins -of_objects [get_nets axi_clk_out]] {
  if {[get_property $pin direction] eq "output"} {
    puts "axi_clk_out driver [get_full_name $pin] rise [get_property $pin arrival_max_rise]"
  }
}

# Mean clock arrival at the slave's registers
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock axi_clk] {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
puts "axi_clk registers $count mean rise [format %.3f [expr {$sum / $count}]]"
