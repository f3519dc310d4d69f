# Picture of an ECO's rerouted nets in a window of the routed top
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The nets that the patch changed, highlighted over the dimmed layout
set block [ord::get_db_block]
foreach name $::env(NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  gui::highlight_net $name 0
}
save_image -width $::env(IMAGE_WIDTH) -area $::env(AREA) \
  -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} \
  $::env(IMAGE)
