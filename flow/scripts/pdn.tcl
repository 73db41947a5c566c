# ==========================================================================
# pdn.tcl
# Power grid: rails, met4 and met5 straps, macro joins
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Supply connections
# --------------------------------------------------------------------------
add_global_connection -net $flow_power  -pin_pattern {^VPWR$}  -power
add_global_connection -net $flow_power  -pin_pattern {^VPB$}
add_global_connection -net $flow_power  -pin_pattern {^vccd1$}
add_global_connection -net $flow_ground -pin_pattern {^VGND$}  -ground
add_global_connection -net $flow_ground -pin_pattern {^VNB$}
add_global_connection -net $flow_ground -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name Core -power $flow_power -ground $flow_ground

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------
define_pdn_grid -name core_grid -voltage_domains Core -pins met5

add_pdn_stripe -grid core_grid -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $pdn_met4_width \
  -pitch $pdn_met4_pitch -offset $pdn_met4_offset
add_pdn_stripe -grid core_grid -layer met5 -width $pdn_met5_width \
  -pitch $pdn_met5_pitch -offset $pdn_met5_offset

add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# --------------------------------------------------------------------------
# Macro grids
# --------------------------------------------------------------------------
# Each SRAM has its supply rings on met4. The met5 straps of the core grid
# run over the macros and drop onto those rings.
set halo [list $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo $pdn_macro_halo]
define_pdn_grid -name macro_grid -voltage_domains Core -macro \
  -cells $flow_macros -halo $halo -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen

# --------------------------------------------------------------------------
# Report and checkpoint
# --------------------------------------------------------------------------
set fh [open $reports/pdn.rpt w]
foreach net_name [list $flow_power $flow_ground] {
  set net [$block findNet $net_name]
  set wires 0
  foreach swire [$net getSWires] {
    incr wires [llength [$swire getWires]]
  }
  puts $fh [format "%-8s %8d special wire shapes %4d block pins" $net_name $wires [llength [$net getBTerms]]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net_name [list $flow_power $flow_ground] {
    set iterm [$inst findITerm $net_name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
      error "[$inst getName] $net_name is not on net $net_name"
    }
  }
}
close $fh
puts [exec cat $reports/pdn.rpt]

write_db $build/pdn.odb.tmp
file rename -force $build/pdn.odb.tmp $build/pdn.odb
