# ric_part global route, antenna repair, fill and detailed route
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl

set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Global route
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/5_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $results/5_groute

# A trial stops here, and is judged on its global routes
if {[info exists ::env(GLOBAL_ROUTE_ONLY)]} {
  write_db $results/5_groute.odb
  write_checks $results/5_groute.checks
  exit
}

# Repair on global routes where a path misses
if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_stage $results/5_groute_repaired
}

# Antennas
set diodes [repair_antennas $antenna_cell -ratio_margin $antenna_margin]
puts "antenna repair: $diodes diodes"
detailed_placement
check_placement -verbose

# Fill cells before detailed routing
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $results/5_route.drc.rpt -droute_end_iter $route_iterations \
  -droute_time_limit $route_time_limit -verbose 1
router_markers $results/5_route.check.rpt
set antennas [check_antennas -report_file $results/5_route.antenna.rpt]
flow_check antennas [expr {$antennas == 0}] "$antennas nets, see $results/5_route.antenna.rpt"
set wiring [check_wiring]
flow_check wiring [expr {$wiring == 0}] "$wiring opens, dead ends or rings"
check_supplies {VDD VSS}

lassign [hold_cell_share] hold_count hold_area cell_area hold_share
flow_check hold_cells [expr {$hold_share < $hold_area_limit}] \
  [format "%d cells, %.0f of %.0f um2, %.2f %% against %.0f %%" $hold_count $hold_area $cell_area \
    [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]

write_db $results/5_route.odb
write_def $results/5_route.def
write_checks $results/5_route.checks
