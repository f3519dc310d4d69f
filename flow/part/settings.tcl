# ric_part flow settings

set design ric_part
set threads 6

# Floorplan
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set target_utilization 0.56
set utilization_tolerance 0.01
# The outline of release 1.2 (core height 1587.60 um, die 1675.20 x
# 1595.16 um) stays while the netlist fills it at 55 to 57%, and is derived
# again at the target otherwise
set kept_core_height 1587.60
set kept_utilization_range {0.55 0.57}
set core_margin_x 0.96
set core_margin_y 3.78
set sram_halo_pin 12.0
set sram_halo_side 5.0
set min_row_width 20.0
set chain_pin_layer Metal4
set chain_pin_pitch 0.96
set spine_pin_layer Metal3
set spine_pin_spacing 2
set clock_pin_layer Metal5

# Tracks: x and y pitch, and the offset where it is not zero
set track_pitches {
  Metal1 {0.48 0.42}
  Metal2 {0.48 0.42}
  Metal3 {0.48 0.42}
  Metal4 {0.48 0.42}
  Metal5 {0.48 0.42}
  TopMetal1 {2.28 2.28 1.46}
  TopMetal2 {4.0 4.0 2.0}
}
set signal_layers Metal2-Metal5

# Scan
set scan_chains 4
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_lane_axis x
# Each lane is walked in columns of this width, across the lane and back
set scan_column_width 20.0

# Ties, shared after the scan stitch. A tie drives at most the kit's default
# fanout, all within the distance of it. Clusters are planned well inside
# that distance, because legalization and later repairs still move cells.
set tie_max_fanout 8
set tie_max_distance 40.0
set tie_plan_distance 30.0

# Spare groups, each within reach of every standard-cell site
set spare_group {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_mux2_2 1
  sg13g2_xor2_1 1
  sg13g2_a21oi_2 1
  sg13g2_o21ai_1 1
  sg13g2_buf_4 1
  sg13g2_sdfrbpq_1 1
}
set spare_max_distance 150.0
set spare_pitch {150 150}
set spare_offset {0 0}

# Ties and spare groups of the trial placement at release 1.0's outline,
# whose core height the trial keeps (runs/020-trial-ties-spares.rst)
set tie_cells_trial 761
set spare_groups_trial 41
set trial_core_height 1614.06

# Power grid
set rail_width 0.44
set core_tm1_width 2.2
set core_tm1_pitch 75.6
set sram_m5_width 2.0
set sram_m5_pitch 37.8
set sram_m5_offset 18.9

# Placement
# The arms are 104 um wide and reach the channel only through their mouths.
# A lower target spreads logic up the arms, whose nets then overflow the
# mouths (0.58: 1,385 tracks over at global route, 0.62: 298), so the
# channel is packed closer instead (runs/030).
set place_density 0.68
# Logic in each arm stays within this distance of its mouth, and of the
# chain ports at the north arm's end
set arm_open 200.0
set arm_ports_open 100.0
# Clock gates enabled straight from an input port, placed within this
# distance of it
set port_gates {
  u_in_data_gate.u_cell sp_in_valid
  u_in_side_gate.u_cell sp_in_valid
  u_chain_data_gate.u_cell ch_in_valid
}
set port_gate_distance 30.0

# Clock tree and repairs
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer sg13g2_buf_2
set cts_cluster_size 8
set clock_max_fanout 8
set cts_max_skew 0.15

# Each SRAM is clocked 0.40 to 0.62 ns ahead of its registers at the slow
# corner. The block's skew is the largest lead plus a few ps, so the top of
# the range keeps it under 0.7 ns. The tree aims below the middle, because
# routing has added 0.04 to 0.07 ns to the estimate after the tree at 10 ns.
set sram_clock_lead 0.50
set sram_clock_lead_tolerance 0.04
set sram_clock_lead_range {0.40 0.62}
# Slew at each SRAM clock pin at the slow corner. The read and the data-input
# hold of the SRAM both grow with it.
set sram_clock_slew_limit 0.15
set sram_clock_tries 30
set sram_clock_tap sg13g2_buf_8
# Pin buffer sizes tried with each source. The delay cell fills the gap
# between buf_2 and buf_4, which left two banks outside the aim with the
# ring gates' tree.
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set setup_margin 0.0

# Hold is repaired to 0.1 ns at the slow and fast corners together. The SRAM
# inputs need it, because sign-off's extraction at minimum RC takes about
# three quarters of it there.
set hold_margin 0.1
set hold_area_limit 0.10

# Routing
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Row gaps take decap cells wherever they fit, for the Activ that the
# density rules need and for decoupling. The 8- and 4-site fill cells are
# left out, so that a gap of 8 sites becomes a decap_8 and a fill_1.
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set route_time_limit 2700

# Routed checks: the load on an SRAM read-data pin, in pF
set read_data_load_limit 0.020
