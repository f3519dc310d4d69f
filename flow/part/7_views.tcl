# ric_part hand-off views: one corner's timing model and the abstract, or one mode's constraints
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl

set ::clock_tree_built 1
if {[info exists ::env(SDC_OUT)]} {
  # One mode as plain SDC. The parasitics come first, so that the register
  # that the budgets count from is picked on routed arrivals, as sign-off
  # picks it.
  read_spef $::env(SPEF)
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc $::env(SDC_OUT)
} else {
  # One corner a session, or the fast model takes the slow clock to output.
  # The constraints come without set_driving_cell, which would put the clock
  # port's driver into every arc.
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF)
  write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

  # Every layer in use is closed over the partition, so the top routes around
  # it and joins only its pins
  if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
  }
}
