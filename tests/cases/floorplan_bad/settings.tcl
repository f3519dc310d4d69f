# Partition settings that break the signal layer limit

set sram_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set target_utilization 0.56
set utilization_tolerance 0.01
set sram_halo_pin 12.0
set sram_halo_side 5.0
set min_row_width 20.0
set chain_pin_pitch 0.96
set signal_layers Metal2-TopMetal1
set scan_chains 4
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}
