# ==========================================================================
# config.tcl
# Flow settings by stage
# ==========================================================================
#
# Every stage script sources this file. Make keys each stage on the values of
# the flow_* variables and of its own prefix, so a change here reruns exactly
# the stages that read it.

# --------------------------------------------------------------------------
# Design and kit
# --------------------------------------------------------------------------
set flow_top          passaic_sctx
set flow_threads      12
set flow_pdk          $::env(PDK_ROOT)/sky130A/libs.ref
set flow_tech_lef     $flow_pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set flow_cell_lefs    [list $flow_pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                            $flow_pdk/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef]
set flow_cell_lib     $flow_pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__%s.lib
set flow_site         unithd
set flow_macros       {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set flow_macro_dir    $flow_pdk/sky130_sram_macros
set flow_macro_corner TT_1p8V_25C
set flow_power        vccd1
set flow_ground       vssd1
set flow_sdc          constraints/flow.sdc

# o21ai_0 and and2_0 broke npc.2 where they abut some neighbours (o21ai_1,
# buf_1, a21boi_0, or3_1), in 84 and then 26 places of the routed block, so
# synthesis and repair leave both out.
set flow_dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__o21ai_0
  sky130_fd_sc_hd__and2_0
}

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
# ABC maps for delay at the slow corner against the core_clk period (ps).
set synth_corner        ss_100C_1v60
set synth_delay_target  13333
set synth_adder_map     +/choices/kogge-stone.v

# Yosys clock gates on enable registers. SCE is tied low here and joined to
# scan_en at the floorplan.
set synth_clock_gate      sky130_fd_sc_hd__sdlclkp_1
set synth_clock_gate_pins GATE:CLK:GCLK
set synth_clock_gate_test SCE
set synth_clock_gate_min  4

set synth_tie_cell      {sky130_fd_sc_hd__conb_1 HI LO}
set synth_port_buffer   {sky130_fd_sc_hd__buf_4 A X}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
set floorplan_utilization  0.46
set floorplan_aspect       1.4
set floorplan_core_margin  10.0

# Macro columns and channels (um)
set floorplan_column_inset  20.0
set floorplan_data_channel  100.0
set floorplan_pair_gap      60.0
set floorplan_tap_sram_gap  40.0
set floorplan_halo          {20.0 10.0}
set floorplan_fence_margin  10.0
set floorplan_fence_rows    4

# Global-route cells are 6.9 um, and macro top edges 0.8 um above a cell
# boundary routed cleanly where 2.5 and 3.6 overflowed.
set floorplan_gcell         6.9
set floorplan_gcell_offset  0.8

set floorplan_tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set floorplan_tap_distance  14
set floorplan_tie_separation 10
set floorplan_pin_layers    {met2 met3}
set floorplan_scan_enable   scan_en

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set pdn_rail_width    0.48
set pdn_met4_width    1.6
set pdn_met4_pitch    54.28
set pdn_met4_offset   13.57
set pdn_met5_width    1.6
set pdn_met5_pitch    54.4
set pdn_met5_offset   13.6
set pdn_macro_halo    2.0

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
set place_density         0.50
set place_signal_layers   met1-met4
set place_clock_layers    met3-met4
set place_setup_margin    0.0

# Ideal clock latencies (ns) that placement times with. The tree puts every
# clock gate near the root, ahead of the registers and SRAMs that it feeds:
# at ss on the tree stage of run r43 the gates' clock pins read 0.6 to
# 1.4 ns and the leaves 3.5 to 3.9 ns. With one ideal latency for all,
# placement met the paths into gate enables that the tree then left 2.4 ns
# short.
set place_leaf_latency    3.7
set place_gate_latency    1.2
set place_corner          ss_100C_1v60
set place_port_buffer     sky130_fd_sc_hd__buf_4
set place_max_displacement {800 400}
set place_pinned_resets   {sym_rst_n}

# Window at the core centre kept for the root cluster (um), and the share
# of it that global placement may fill (%)
set place_cluster_reserve {300 260}
set place_cluster_density 30

# Delay cells are kept for hold repair after the clock tree.
set place_dont_use {
  sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd*
  sky130_fd_sc_hd__dlymetal6s*
}

# Wire RC per layer (kOhm/um, pF/um), as in the OpenROAD flow scripts'
# sky130hd platform
set place_layer_rc {
  li1   7.176e-02 1.499e-04
  met1  8.929e-04 1.72375e-04
  met2  8.929e-04 1.36233e-04
  met3  1.567e-04 2.14962e-04
  met4  1.567e-04 1.48128e-04
  met5  1.781e-05 1.54087e-04
}
set place_via_rc {
  mcon 9.249146e-03
  via  4.5e-03
  via2 3.368786e-03
  via3 0.376635e-03
  via4 0.00580e-03
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Chains 0 to 6 hold the core root's flops and chain 7 the sym root's.
set scan_corner       ss_100C_1v60
set scan_core_chains  7
set scan_roots        {u_clock_reset.u_mux_core.u_cell core u_clock_reset.u_mux_sym.u_cell sym}
set scan_band         20.0
set scan_port_buffer  sky130_fd_sc_hd__buf_4

# --------------------------------------------------------------------------
# Clock trees and post-tree repair
# --------------------------------------------------------------------------
# Setup is repaired at the slow corner, hold at the fast one.
set cts_corners           {ss_100C_1v60 ff_n40C_1v95}
set cts_root_buffer       sky130_fd_sc_hd__clkbuf_16
set cts_port_buffer       sky130_fd_sc_hd__buf_16
set cts_trunk_buffer      sky130_fd_sc_hd__buf_16
set cts_mux_cell          sky130_fd_sc_hd__mux2_8
set cts_branch_buffer     sky130_fd_sc_hd__buf_16
set cts_gate_buffer       sky130_fd_sc_hd__clkbuf_16
set cts_gate_group        16
set cts_root_gate_cell    sky130_fd_sc_hd__sdlclkp_4
set cts_root_pitch        12.0
set cts_cluster_padding   6
set cts_tree_options      {}
set cts_buffers           {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_cluster_size      30
set cts_cluster_diameter  60
set cts_bypass_fanout     8

# Yosys gates sit in the root cluster, 16 to a group buffer, and each
# drives a trunk buffer to its own tree. A tree buffer that only forks is
# bypassed while its driver keeps to 8 loads; at 12 the deepest gate tree
# was 0.10 ns later.
set cts_leaf_gate_cell    sky130_fd_sc_hd__sdlclkp_4
set cts_split_buffer      sky130_fd_sc_hd__clkbuf_8

# Balancing: a cell is added to an early group while its latest sink
# trails the target by at least the step, which is the cell's late delay
# at ss (ns)
set cts_balance_margin    0.05
set cts_balance_rounds    {trees 6 leaves 2}
set cts_balance_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.05
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.65
  sky130_fd_sc_hd__clkbuf_2        0.30
}
# Frame buffer capture flops stay in place through the tree's legalization.
# The tap SRAM's fence is half full, and its flops must make room there.
set cts_locked_fences     capture_ch*

# Placement parasitics read each stage about 12% faster than global-route
# parasitics (the worst core_clk path 1.4 ns). Setup after the tree is
# repaired 1.0 ns past zero to cover that gap.
set cts_setup_margin      1.0

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------
# Capacity left to the router by layer. Stronger cuts on met1 and met2 ease
# detailed routing beside the SRAMs.
set grt_signal_layers         met1-met4
set grt_clock_layers          met3-met4
set grt_layer_adjustments     {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set grt_congestion_iterations 50

# Repair at global-route parasitics. Setup works on every failing endpoint,
# and both repairs stop after a fixed number of passes.
set grt_setup_margin        0.0
set grt_setup_tns_percent   100
set grt_setup_passes        50
set grt_hold_margin         0.05
set grt_hold_buffer_percent 5
set grt_hold_passes         50

set grt_diode_cell          sky130_fd_sc_hd__diode_2
set grt_jumper_iterations   2
set grt_antenna_iterations  5
set grt_antenna_margin      10

# A gate whose wire would need more diodes than this gets a buffer in front
# of it, the smallest below whose input gate takes the wire.
set grt_antenna_diodes      2
set grt_antenna_buffers {
  sky130_fd_sc_hd__buf_4
  sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_12
  sky130_fd_sc_hd__buf_16
}

# --------------------------------------------------------------------------
# Detailed routing
# --------------------------------------------------------------------------
set route_signal_layers      met1-met4
set route_clock_layers       met3-met4
set route_end_iteration      64
# Extraction rules of the OpenROAD flow scripts' sky130hd platform, read
# where they are installed. Without FLOW_HOME the extraction steps fail.
set route_rcx_rules          [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "FLOW_HOME-unset"}] \
                                platforms/sky130hd/rcx_patterns.rules]

# Each antenna round adds diodes and routes the touched nets again.
set route_diode_cell         sky130_fd_sc_hd__diode_2
set route_antenna_rounds     3
set route_antenna_iterations 1
set route_antenna_margin     10

# --------------------------------------------------------------------------
# ECO on the routed database
# --------------------------------------------------------------------------
# The flow repairs the functional mode only, so the ECO repairs hold and
# removal in shift as well. Reset pins that the hold repair leaves short of
# removal get delay cells, one a round. Buffers below size 4 are left out of
# the design repair, which sizes new nets without parasitics. Setup is
# repaired past its goal by the margin, in rounds that each start from the
# extraction, since the repair reads estimates on every net it touches.
# The reroute took 0.24 ns from the repaired paths in run r25 and 0.17 ns in
# run r27, because edited nets are estimated from placement until then, so
# the repair aims 0.40 ns past zero and stops its rounds at 0.30 ns.
set eco_shift_hold_margin   0.10
set eco_shift_final_margin  0.05
set eco_removal_cell        sky130_fd_sc_hd__dlygate4sd3_1
set eco_removal_rounds      4
# The shift session pads removal against the routed tree, before the clock
# session's edits. Its pads on a reset port's path are resized down this
# ladder in the final shift session while their loads keep the margin: the
# functional mode times those paths only against the port bound.
set eco_reset_ports         {core_rst_n axi_rst_n sym_rst_n}
set eco_removal_ladder {
  sky130_fd_sc_hd__dlygate4sd3_1
  sky130_fd_sc_hd__dlygate4sd2_1
  sky130_fd_sc_hd__dlygate4sd1_1
  sky130_fd_sc_hd__buf_4
}
set eco_func_removal_margin 0.10
set eco_hold_margin         0.02
set eco_hold_buffer_percent 1
set eco_hold_passes         20
set eco_setup_margin        0.40
set eco_setup_goal          0.30
set eco_setup_rounds        4
set eco_setup_passes        10
set eco_slew_margin         20
# The slew limit of both modes' constraints (set_max_transition)
set eco_slew_limit          1.0
set eco_split_buffer        sky130_fd_sc_hd__buf_8
set eco_cap_margin          10
set eco_dont_use {
  sky130_fd_sc_hd__buf_1
  sky130_fd_sc_hd__buf_2
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkbuf_2
}

# The kit's extraction rules, by the corner that each serves
set eco_rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
set eco_rcx_corners {ss_100C_1v60 max ff_n40C_1v95 min tt_025C_1v80 nom}

# The core root mux, and the inverting mux and clock inverter that take its
# place
set eco_root_mux            u_clock_reset.u_mux_core.u_cell
set eco_root_mux_cells      {sky130_fd_sc_hd__mux2i_4 sky130_fd_sc_hd__clkinv_8}

# The clock whose chains of balancing cells step down their last cell
set eco_trim_clock          axi_clk

# A fork buffer of this clock with at least this many buffers, an edge
# slower than this (ns, typical corner) and a sink within the margin (ns) of
# the clock's latest sink is split in two
set eco_fork_clock          core_clk
set eco_fork_loads          4
set eco_fork_slew           0.25
set eco_fork_margin         0.05

# Clock pins are held to the edge limit at the typical corner. A leaf with
# slower pins gets a driver beside each group of them within the reach.
set eco_clock_corner        tt_025C_1v80
set eco_clock_slew          0.140
set eco_clock_reach         100

# A new leaf driver stands beside the leaf driver for a group of sinks
# within this distance (um) of it, and at the group's centre beyond it,
# where the wire from the leaf driver gave clock pins 248 ps of slew at
# typical (run r53, 1,155 um).
set eco_clock_near          500

# Routing attempts in order: keep the untouched wires, route every net but
# the clock nets again along its guides, or every net. Keeping stopped on
# DRT-1231 on r16's and r18's databases and on r21's first route, each time
# on a net that the ECO had not touched, so such a net's wires are destroyed
# and the attempt is made again. Routing every net again took 2 h 35 min on
# r21's ECO and still left 611 violations.
set eco_route_attempts      {keep all}
set eco_route_retries       8

# One repair iteration a round, as in the route stage. With two, the
# repair warned that a detailed route allows one (GRT-0121), and run r19's
# first round put 191 diodes whose reroute took 20 iterations and 55
# minutes, where the route stage's 178 cleared in 7.
set eco_antenna_rounds      3
set eco_antenna_iterations  1
set eco_antenna_margin      10

# Rounds that split a net still over the slew limit after the diodes, each
# routed and timed again
set eco_slew_rounds         2

# Clock nets within this margin (percent) of the slew limit are split in
# those rounds, since the ECO's extraction reads a little below sign-off's
set eco_clock_split_margin  5

# --------------------------------------------------------------------------
# Final database and views
# --------------------------------------------------------------------------
set final_decap_cells    {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
                          sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set final_fill_cells     {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                          sky130_fd_sc_hd__fill_1}

# Hand-off SDCs, one per mode, with port budgets at the sign-off corners
set views_modes          {func constraints/func.sdc shift constraints/shift.sdc}
set views_sdc_corners    $cts_corners

# Timing models and parasitics, one per corner. The SRAMs' typical view
# matches tt_025C_1v80 only.
set views_corners        {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set views_macro_corner   tt_025C_1v80
set views_rc_tech_lef    $flow_pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__%s.tlef
set views_rc_lefs        {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# Forwarded clock ports of the timing models, with the port they come from,
# and clocks made inside, with the clock that the models refer them to
set views_forwarded_clocks {axi_clk_out core_clk}
set views_model_clocks     {axi_clk core_clk}
