# ==========================================================================
# pins.tcl
# Pin regions by interface, from the die centre
# ==========================================================================
#
# Offsets are in um from the vertical centre line of the die. North carries
# the MAC (west), clocks and resets, and AXI (east, above the tap SRAM);
# south carries the chip outputs and frame timing.

set die      [[ord::get_db_block] getDieArea]
set centre_x [expr {[to_um [$die xMax]] / 2.0}]

proc edge_region {side from to} {
  global centre_x
  return [format "%s:%.2f-%.2f" $side [expr {$centre_x + $from}] [expr {$centre_x + $to}]]
}

# North
set_io_pin_constraint -region [edge_region top -1300 -900] \
  -pin_names {scan_clk scan_mode scan_en scan_in[*] scan_out[*]}
set_io_pin_constraint -region [edge_region top -760 -120] \
  -pin_names {mac_tdata[*] mac_tuser mac_tlast mac_tvalid mac_tready}
set_io_pin_constraint -region [edge_region top -80 -25] \
  -pin_names {core_clk core_rst_n axi_rst_n}
set_io_pin_constraint -region [edge_region top -15 15] \
  -pin_names {axi_clk_out}
set_io_pin_constraint -region [edge_region top 60 900] \
  -pin_names {s_axi_*}

# South
set_io_pin_constraint -region [edge_region bottom -760 -150] \
  -pin_names {chip0_*}
set_io_pin_constraint -region [edge_region bottom -110 110] \
  -pin_names {frame_strobe frame_minislot[*] sym_clk sym_rst_n}
set_io_pin_constraint -region [edge_region bottom 150 760] \
  -pin_names {chip1_*}
