# ==========================================================================
# spoil_floorplan.tcl
# Deliberately bad floorplan for the floorplan check's own test
# ==========================================================================
#
# Turns one west frame buffer so that its control face looks at the core
# edge, moves a MAC pin to the south edge and drops a cell into a macro halo.
# The floorplan check must fail on exactly these items.

set build $::env(FLOW_DIR)
read_db $build/place.odb
set block [ord::get_db_block]

# Control face toward the core edge
set macro [$block findInst u_fb_ch0_buf0_a.u_macro]
set box   [$macro getBBox]
$macro setPlacementStatus PLACED
place_macro -macro_name [$macro getName] -orientation R0 -exact -allow_overlap \
  -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
$macro setPlacementStatus FIRM

# A MAC pin on the south edge
set bpin [lindex [[$block findBTerm mac_tvalid] getBPins] 0]
set box  [$bpin getBBox]
$bpin setPlacementStatus PLACED
foreach shape [$bpin getBoxes] {
  odb::dbBox_destroy $shape
}
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer met2] \
  [$box xMin] 0 [$box xMax] [expr {[$box yMax] - [$box yMin]}]

# A cell inside the halo of the tap SRAM
set tap_box [[$block findInst u_tap_sram.u_macro] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getRegion] eq "NULL" && ![$inst isFixed]} {
    $inst setLocation [expr {[$tap_box xMin] + 20000}] [expr {[$tap_box yMin] - 5440}]
    break
  }
}

file mkdir $build/bad
write_db $build/bad/place.odb
