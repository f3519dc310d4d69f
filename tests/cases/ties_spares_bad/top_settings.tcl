# Top settings with the tie and spare limits

set part_master ric_part
set partitions {
  u_part0 {east south R0}
  u_part1 {east north MX}
  u_part2 {west south MY}
  u_part3 {west north R180}
}
set column_channel_max 30.0
set signal_layers Metal2-TopMetal1
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
}
set scan_chains 2
set tie_max_fanout 8
set tie_max_distance 40.0
set spare_max_distance 150.0
set spare_group {
  sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_2 1 sg13g2_xor2_1 1
  sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
}
