# Partition settings with the tie and spare limits

set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set target_utilization 0.56
set utilization_tolerance 0.01
set sram_halo_pin 12.0
set sram_halo_side 5.0
set min_row_width 20.0
set chain_pin_pitch 0.96
set signal_layers Metal2-Metal5
set scan_chains 4
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}
set tie_max_fanout 8
set tie_max_distance 40.0
set spare_max_distance 150.0
set spare_group {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_xor2_1 1
  sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
}
