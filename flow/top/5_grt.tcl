# ric_top antenna diodes at the partitions' pins, trunk and H-tree wires, global routing and fillers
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
set_dont_use $dont_use_cells

# Antenna diodes. The partition's abstract carries no antenna figures, so
# every partition input gets a diode beside its pin, and every gate that a
# partition drives gets one beside it.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [$diode_master getWidth]
set diodes 0
proc add_diode {net x y} {
  set row [lindex $::rows [row_at $y]]
  set box [$row getBBox]
  set x [expr {max([$box xMin], min($x, [$box xMax] - $::diode_width))}]
  set diode [odb::dbInst_create $::block $::diode_master part_diode_$::diodes]
  $diode setOrient [$row getOrient]
  $diode setLocation $x [$box yMin]
  $diode setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  incr ::diodes
}
set partition_only {}
foreach inst $parts {
  set side [dict get $side_of [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set spine_loads {}
    set spine_cells 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} continue
      incr spine_cells
      if {[$other isInputSignal]} {
        lappend spine_loads $other
      }
    }
    if {$spine_cells == 0 && [llength [$net getBTerms]] == 0} {
      dict set partition_only [$net getName] 1
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set x [expr {$side eq "west" ? [$box xMax] : [$box xMin]}]
      add_diode $net $x [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      foreach load $spine_loads {
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna diodes: $diodes at the partitions, none on [dict size $partition_only] nets that touch only partitions"
global_connect
detailed_placement

# Trunk and H-tree routed first, on Metal5 and TopMetal1 alone. Every other
# net is set aside as special for this route, and the diodes on these nets
# are fixed, since their wires are now drawn to them.
set scripted [lmap net [scripted_clock_nets] {get_full_name $net}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $scripted} continue
  $net setSpecial
  lappend held $net
}
set_routing_layers -signal $htree_layers
global_route
detailed_route -bottom_routing_layer [lindex [split $htree_layers -] 0] -top_routing_layer [lindex [split $htree_layers -] 1]
foreach net $held {
  $net clearSpecial
}
foreach name $scripted {
  foreach iterm [[$block findNet $name] getITerms] {
    [$iterm getInst] setPlacementStatus FIRM
  }
}
set_routing_layers -signal $signal_layers

# Global route, with the long nets on their planned layers
apply_layer_plan
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $results/5_grt_first.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $results/5_grt_before_repair

# Repairs on the global routes, then the routes again
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -congestion_report_file $results/5_grt_repaired.congestion.rpt -verbose
repair_antennas $antenna_cell
global_connect
detailed_placement
check_placement -verbose
global_route -congestion_report_file $results/5_grt.congestion.rpt -verbose
estimate_parasitics -global_routing

# Hold again on the final global routes, which the second route and the
# diodes have moved by up to 0.13 ns
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Fillers before detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

check_unconstrained $results/5_grt.unconstrained.rpt
check_supplies {VDD VSS}
report_stage $results/5_grt

write_db $results/5_grt.odb
write_def $results/5_grt.def
write_checks $results/5_grt.checks
