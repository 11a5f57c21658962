# Flow settings for sctcm_dec

# kit and platform
set design sctcm_dec
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set site CoreSite

set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}

# Join every cell's supply pins to the block's supplies.
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# corners by Liberty suffix: cells, then macros
set corners {slow fast}
set cell_corner(slow) slow_1p08V_125C
set cell_corner(fast) fast_1p32V_m40C
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C

# SRAM views come from the kit. The platform's copies of the 1P Liberty give the outputs a
# max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
proc sram_view {master kind {corner ""}} {
  global sram_views
  switch $kind {
    lef { return $sram_views/lef/$master.lef }
    lib { return $sram_views/lib/${master}_$corner.lib }
  }
}

# cell kinds for the counts, first match wins
set cell_kinds {
  RM_* macro sg13g2_*df* flop sg13g2_*gcp* clock_gate sg13g2_tie* tie sg13g2_buf* buffer
  sg13g2_inv* inverter sg13g2_dly* delay sg13g2_fill* fill sg13g2_decap* decap * logic
}

# synthesis
set synth_corner slow
set synth_period_ps 8800
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set clock_gate_cell sg13g2_slgcp_1
set scan_out_gate_cell sg13g2_and2_1

# floorplan
set arrangement split
set utilization 0.52
set aspect_ratio 1.5
set core_margin 10.0
set halo_x 40.0
set halo_y {symbol 30.0 extrinsic 20.0 window 40.0}
set symbol_channel 140.0
set pin_strip 30.0
set crossbar_channel 120.0
set alpha_channel 120.0
set packer_gap 80.0
set west_channel 40.0
set window_corridor 120.0
set east_corridor 0.0
set edge_corridor 40.0
set edge_strip 240.0
set packer_strip 210.0
set pair_gap 80.0
set mouth_depth 60.0
set row_min_width 160.0
set band_min_height 60.0
set pin_reach 40.0

# Track pitches follow the cell grid (0.48 um sites, 3.78 um rows of nine 0.42 um tracks).
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal2 Metal5}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# SRAM slots: master, then a pattern on the instance path that gives the bank
# (symbol bank 4 f + 2 n[9] + n[5], extrinsic bank, worker and window parity)
set sram_slots {
  symbol RM_IHPSG13_1P_256x48_c2_bm_bist {g_sym_bank\[(\d+)\]}
  extrinsic RM_IHPSG13_2P_512x16_c2_bm_bist {g_ext_bank\[(\d+)\]}
  window RM_IHPSG13_1P_64x64_c2_bm_bist {g_worker\[(\d+)\].*g_win_bank\[(\d+)\]}
}

# pin sides, by port name
set pin_sides {
  west {sym_*}
  east {out_*}
  north {h*}
  south {scan_*}
  corner {dec_clk dec_rst_n}
}

# scan chains by clock port, in the order of the scan_in and scan_out bits
set scan_chains {hclk 1 dec_clk 7}

# power grid
set rail_width 0.44
set strap5_width 2.0
set strap5_pitch 75.6
set top1_width 4.0
set top1_pitch 75.6
set top1_offset 13.6
set sram_strap5_width 2.0
set sram_strap5_pitch 15.0

# placement
set place_density_margin 0.08
set port_buffer_cell sg13g2_buf_4
set tie_fanout 8
set tie_reach 40.0
set max_wire_length 500
set eco_period 8.5

# Placement, clock-tree and global-route repair aim 0.6 ns past the period, the loss that
# pass 31 measured between global route (-0.736 ns) and the routed database (-1.359 ns). The
# trial of the split arrangement with this margin (c5) ended global route at +0.523 ns at
# 8.8 ns and +0.223 ns at 8.5 ns, against -0.142 and -0.442 ns without it (c2). Hold repair
# aims 0.05 ns past the limit, because the 0.03 ns of pass 31 left a 0.2 ps miss at the fast
# corner in a second run of the same commit.
set setup_margin 0.6
set hold_margin 0.05

# Repair on routed wires aims 0.3 ns past the period, the step from 8.8 ns to the ECO's
# 8.5 ns, so that the ECO starts near its target. Each round keeps the global route of
# the nets that it leaves alone and routes the block again in detail (about 25 minutes on
# 8 threads). The base takes up to three rounds: after one, pass 33 still missed by 0.030 ns
# on one endpoint with one antenna net left, and its ECO round on a fresh global route met
# 8.5 ns with no antenna net. Pass 39 met timing after two rounds with six pins over the slew
# limit, which a third round repairs.
set routed_setup_margin 0.3
set routed_repair_rounds 3

# Repair on routed wires also aims under the slew and capacitance limits, because the
# detailed route that follows changes the wires of nets that the repair never touched (pass 22:
# 10 slew and 16 capacitance pins over after the base's round).
set routed_slew_margin 20
set routed_cap_margin 20

# global route
set route_fanout_limit 500
set layer_adjustment {Metal2 0.45 Metal3 0.3 Metal4 0.15 Metal5 0.15}


# spare cells, placed after global placement (plan, Spare cells)
set spare_cluster_cells {
  sg13g2_inv_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_nand3_1 1 sg13g2_nor3_1 1
  sg13g2_nand4_1 1 sg13g2_nor4_1 1 sg13g2_and2_1 1 sg13g2_or2_1 1 sg13g2_xor2_1 1
  sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_2 1
  sg13g2_sdfrbp_1 1 sg13g2_antennanp 2
}
set spare_grid {5 3}
set spare_unit_clusters {u_writer 2 u_seq 2 u_packer 2 u_ahb_regs 2}
set spare_cluster_width 24.0
set spare_cluster_rows 5
set spare_margin 15.0
set spare_spacing 100.0
set spare_edge 60.0
set spare_channel 120.0
