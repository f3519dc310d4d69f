# ric_top detailed routing
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/top/common.tcl

set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers

# Guides again, with the same layer plan and adjustments as the global
# route stage. Their congestion report and guides are kept for the band
# report (make congestion-bands).
apply_layer_plan
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -verbose -congestion_report_file $results/6_route.congestion.rpt -guide_file $results/6_route.guide

detailed_route -output_drc $results/6_route.drc.rpt -verbose 1 \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
set report [read [set file [open $results/6_route.drc.rpt]]]
close $file
set violations [regexp -all {violation type} $report]
flow_check router_violations [expr {$violations == 0}] "$violations markers"
set antennas [check_antennas -report_file $results/6_route.antenna.rpt]
flow_check antennas [expr {$antennas == 0}] "$antennas violations"

check_supplies {VDD VSS}
write_db $results/6_route.odb
write_def $results/6_route.def
write_checks $results/6_route.checks
