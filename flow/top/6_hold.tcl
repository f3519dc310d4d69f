# ric_top hold repair on the routed layout, against its extraction
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/top/common.tcl

foreach spef_corner $corners {
  read_spef -corner $spef_corner $::env(SPEF_$spef_corner)
}
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
report_stage $results/6_hold_before

# Estimates on the global routes read the long port wires up to 60 ps slower
# than they extract, which hides hold misses on the paths into the
# partitions. Each endpoint still under the margin gets one delay cell at its
# pin a round, and the router wires again only the nets that changed.
# repair_timing was not used here: on the extracted nets it put in 527 cells
# for 10 endpoints.
set hold_pad_cell sg13g2_dlygate4sd1_1
set before [sta::worst_slack_cmd min]
set padded 0
if {$before < $routed_hold_margin * 1e-9} {
  remove_fillers
  apply_layer_plan
  global_route -start_incremental
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $routed_hold_margin] {
      lappend pins [get_property $path_end endpoint]
    }
    if {![llength $pins]} break
    foreach pin $pins {
      insert_buffer -buffer_cell $hold_pad_cell -load_pins $pin -buffer_name hold_pad_$padded -net_name hold_pad_$padded
      incr padded
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $results/6_hold.drc.rpt
  filler_placement $filler_cells
  global_connect
}
puts [format "routed hold: %.3f ns before, %d delay cells, %.3f ns after, setup %.3f ns" [expr {$before * 1e9}] $padded \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}]]

set violations 0
if {[file exists $results/6_hold.drc.rpt]} {
  set violations [regexp -all {violation type} [read [set file [open $results/6_hold.drc.rpt]]]]
  close $file
}
flow_check router_violations [expr {$violations == 0}] "$violations markers"
set antennas [check_antennas -report_file $results/6_hold.antenna.rpt]
flow_check antennas [expr {$antennas == 0}] "$antennas violations"
check_placement -verbose
check_supplies {VDD VSS}

write_db $results/6_hold.odb
write_def $results/6_hold.def
write_checks $results/6_hold.checks
