# ric_top flow settings

set design ric_top
set threads 4
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist

# Floorplan: partitions by column and row, in the orientation that turns
# the spine edge to the spine and the chain edge to the column neighbour
set part_master ric_part
set partitions {
  u_part0 {east south R0}
  u_part1 {east north MX}
  u_part2 {west south MY}
  u_part3 {west north R180}
}
set target_utilization 0.50
set utilization_tolerance 0.02
# The spine of release 1.2 (die 3528.48 x 3220.56 um) stays while the
# netlist fills it at 48 to 52%, and is derived again at the target otherwise
set kept_spine 176.16
set kept_utilization_range {0.48 0.52}
set core_margin_x 0.96
set core_margin_y 3.78
set column_channel_min 20.0
set column_channel_max 30.0
set part_halo_spine 5.0
set port_layers {Metal2 Metal4}
set port_spacing 2
set port_margin 10.0
set clock_pin_layer TopMetal1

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
set signal_layers Metal2-TopMetal1

# Scan, the top's own chains
set scan_flop_map {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains 2
set scan_lane_axis y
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

# The grid's columns stand clear of the trunk at the spine's centre
set spare_pitch {150 150}
set spare_offset {75 75}
set spare_htree_margin 20.0

# Ties and spare groups of the trial placement, on the trial partition, whose
# spine the trial keeps at release 1.0's width (runs/020-trial-ties-spares.rst)
set tie_cells_trial 572
set spare_groups_trial 44
set trial_spine 181.44

# Power grid
set rail_width 0.44
set spine_tm1_width 2.2
set spine_tm1_pitch 37.8
set tm2_width 5.0
set tm2_pitch 60.0
set tm2_offset 15.0

# Placement
set place_density 0.60

# Port buffers and clock tree
set port_buffer sg13g2_buf_2
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set htree_layers Metal5-TopMetal1

# Layer plan. Signal nets whose pins span more than layer_plan_span um in y
# (the ports' wires to the parser and from the response, the scan and reset
# nets of the far copies, the buses between the distribution and the north
# mouths) pass the spine's congested bands without a pin there, so they
# route on layer_plan_layers and leave Metal2 and Metal3 to the local nets.
# The trunk and H-tree nets keep to htree_layers through every route.
set layer_plan_span 400.0
set layer_plan_layers Metal4-TopMetal1
set htree_buffer sg13g2_buf_16
set htree_trunk_buffers 3
set pin_stack_max 3.0
set cts_cluster_size 8

# The spine's registers are brought to the partitions' mean insertion with
# these cells, largest delay first, and may end up to the tolerance late. The
# strong buffers come last as the fine steps, because on the spine tree's
# tops even sg13g2_buf_2 adds 0.39 ns at the slow corner.
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set balance_tolerance 0.03

# Clock targets, checked by the flow at each corner
set tap_spread_max 0.060
set insertion_max 5.1
set skew_max 0.7

# Repairs
set setup_margin 0.0

set hold_margin 0.1

# Hold is repaired again to the same margin on the routed layout, against
# its extraction, where the ports' long wires read faster than on the global
# routes
set routed_hold_margin 0.1

# Routing
set antenna_cell sg13g2_antennanp
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
# Row gaps take decap cells wherever they fit, for the Activ that the
# density rules need and for decoupling. The 8- and 4-site fill cells are
# left out, so that a gap of 8 sites becomes a decap_8 and a fill_1.
set filler_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
