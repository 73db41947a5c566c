# ==========================================================================
# final.tcl
# Filler cells and the final database
# ==========================================================================

source flow/scripts/common.tcl

read_db $build/eco.odb

# The netlist is written ahead of the filler, which has no logic.
write_verilog $build/final.v

# --------------------------------------------------------------------------
# Filler
# --------------------------------------------------------------------------
# One pass with both lists, since a pass of decap alone stops on the first
# gap that it cannot fill exactly (DPL-0002).
filler_placement -prefix FILLER_ [concat $final_decap_cells $final_fill_cells]
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
write_db $build/final.odb.tmp
file rename -force $build/final.odb.tmp $build/final.odb
write_def $build/final.def

tee -file $reports/final_area.rpt -quiet report_design_area
puts [exec cat $reports/final_area.rpt]
