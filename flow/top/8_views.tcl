# ric_top hand-off views: one corner's timing model and the abstract, or one mode's constraints
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/common/load.tcl

set ::clock_tree_built 1
if {[info exists ::env(SDC_OUT)]} {
  # Parasitics first, so that the budgets' reference register is picked on
  # routed arrivals
  read_spef $::env(SPEF)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(SDC_OUT)
} else {
  # One corner a session, with the partitions' views of the same corner and
  # constraints without drivers, as for the partition's own views
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

  # Every layer in use is closed over the block, the grid's TopMetal2 too,
  # so the chip joins only its pins
  if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
  }
}
