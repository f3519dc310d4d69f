# ric_top placement of the spine's cells with scan stitching
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/scan.tcl
source $flow/common/ties.tcl

read_sdc_checked $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# Synthesis buffers go, since they were chosen before the cells had places
remove_buffers

# The top's own chains use the scan ports that no partition takes
proc feeds_partition {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}
set scan_inputs {}
set scan_outputs {}
foreach port [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set net [[$block findBTerm $port] getNet]
  if {[string match {scan_in\[*} $port] && ($net eq "NULL" || ![feeds_partition $net])} {
    lappend scan_inputs $port
  }
  if {[string match {scan_out\[*} $port] && ($net eq "NULL" || ![feeds_partition $net])} {
    lappend scan_outputs $port
  }
}

# First placement, by wire length, gives the scan order
global_placement -density $place_density
set lengths [scan_stitch $scan_inputs $scan_outputs $scan_lane_axis sg13g2_buf_2 $scan_column_width]
puts "scan chain lengths: $lengths"
flow_check scan_chains [expr {[llength $scan_inputs] == $scan_chains && [llength $lengths] == 2 * $scan_chains}] "$lengths"

# Shared ties, once every constant pin has its place. The utilization is
# measured on the netlist as it is now placed, ahead of any repair. The
# clusters are formed again after legalization, and judged there.
share_ties $tie_max_fanout $tie_max_distance $tie_plan_distance 0
lassign [placed_cell_area] cell_area cell_count
set free_area_file [open $results/free_area.txt]
set free_area [string trim [read $free_area_file]]
close $free_area_file
set utilization [expr {$cell_area / $free_area}]
puts [format "placed netlist after the tie step: %d cells, %.0f um2, utilization %.2f %%" \
  $cell_count $cell_area [expr {100 * $utilization}]]
if {![info exists ::env(TRIAL_OUTLINE)]} {
  flow_check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.4f against %.2f" $utilization $target_utilization]
}
write_def $results/3_place_ties.def

# Timing-driven placement from there
global_placement -timing_driven -skip_initial_place -density $place_density

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# The ties once more, from the legal places and orientations of their loads,
# so that only the ties themselves move in the last legalization
share_ties $tie_max_fanout $tie_max_distance $tie_plan_distance
detailed_placement
check_placement -verbose

check_macros 1
check_unconstrained $results/3_place.unconstrained.rpt
check_supplies {VDD VSS}

estimate_parasitics -placement
source $flow/common/report.tcl
report_stage $results/3_place

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
write_checks $results/3_place.checks
