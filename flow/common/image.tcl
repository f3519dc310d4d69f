# Picture of a placed level
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Cells, macros and keep-outs, without the supply straps
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(IMAGE)
