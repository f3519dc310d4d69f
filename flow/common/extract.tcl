# Parasitics of a routed level from its DEF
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

# The kit's nominal rules, with the technology LEF's cut resistances; the
# corners scale the capacitance afterwards
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
