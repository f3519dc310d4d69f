# ric_part flow settings

set design ric_part
set threads 5

# Floorplan
set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set target_utilization 0.56
set utilization_tolerance 0.01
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

# Power grid
set rail_width 0.44
set core_tm1_width 2.2
set core_tm1_pitch 75.6
set sram_m5_width 2.0
set sram_m5_pitch 37.8
set sram_m5_offset 18.9

# Placement
set place_density 0.66
