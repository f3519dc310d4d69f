# ric_part placement with scan stitching
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/scan.tcl
source $flow/common/ties.tcl

read_sdc_checked $::env(SDC_FILE)
set_routing_layers -signal $signal_layers

# Synthesis buffers go, since they were chosen before the cells had places
remove_buffers

# Far ends of the arms
# The arms reach the channel only through their mouths, and the placer fills
# them with logic whose nets all leave that way. Soft blockages keep the
# logic to the part of each arm nearest the channel, and to the chain ports'
# end of the north arm.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set south_keepouts [lmap blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] != [$core yMin]} continue
  $blockage getBBox
}]
set north_keepouts [lmap blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] != [$core yMax]} continue
  $blockage getBBox
}]
set arm_west [tcl::mathfunc::min {*}[lmap box $south_keepouts {$box xMax}]]
set arm_east [tcl::mathfunc::max {*}[lmap box $south_keepouts {$box xMin}]]
set south_mouth [tcl::mathfunc::min {*}[lmap box $south_keepouts {$box yMax}]]
set north_mouth [tcl::mathfunc::max {*}[lmap box $north_keepouts {$box yMin}]]
set open [expr {round($arm_open * $dbu)}]
set ports_end [expr {round($arm_ports_open * $dbu)}]
set arm_blockages [list \
  [list $arm_west [$core yMin] $arm_east [expr {$south_mouth - $open}]] \
  [list $arm_west [expr {$north_mouth + $open}] $arm_east [expr {[$core yMax] - $ports_end}]]]
foreach box $arm_blockages {
  [odb::dbBlockage_create $block {*}$box] setSoft
  puts [format "arm soft blockage (%.2f %.2f) (%.2f %.2f) um" {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# First placement, by wire length, gives the scan order
global_placement -density $place_density
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set lengths [scan_stitch $scan_inputs $scan_outputs $scan_lane_axis sg13g2_buf_2 $scan_column_width]
puts "scan chain lengths: $lengths"
flow_check scan_chains [expr {[llength $lengths] == 2 * $scan_chains}] "$lengths"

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

# Input word gates beside their ports
# These gates take their enables straight from the valid ports and sit early
# in the tree, so each is moved to its port and legalized from there.
foreach {gate port} $port_gates {
  set inst [$block findInst $gate]
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set master [$inst getMaster]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# The ties once more, from the legal places and orientations of their loads,
# so that only the ties themselves move in the last legalization
share_ties $tie_max_fanout $tie_max_distance $tie_plan_distance
detailed_placement

# The SRAMs' ties keep their places in the pin channels from here on, where
# the tree's buffers and the repairs would push them out of reach
puts "ties fixed at SRAM pins: [fix_macro_ties]"
check_placement -verbose

foreach {gate port} $port_gates {
  set gate_box [[$block findInst $gate] getBBox]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set distance [expr {(abs([$gate_box xMin] - [$port_box xMin]) + abs([$gate_box yMin] - [$port_box yMin])) / double($dbu)}]
  flow_check port_gate_$gate [expr {$distance <= $port_gate_distance}] \
    [format "%.1f um from %s, against %.0f um" $distance $port $port_gate_distance]
}

check_macros 1
check_unconstrained $results/3_place.unconstrained.rpt
check_supplies {VDD VSS}

# Slow corner setup after placement
estimate_parasitics -placement
source $flow/common/report.tcl
report_stage $results/3_place

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
write_checks $results/3_place.checks
