# ric_top ECO: a netlist patch on the routed top, and routing of the nets it changed
set flow [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $flow/top/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/top/common.tcl
source $flow/top/eco/eco.tcl

set stage $::env(STAGE)
set metal_only [expr {[info exists ::env(METAL_ONLY)] && $::env(METAL_ONLY)}]
proc logic_cells {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $places
}
set start_cells [logic_cells]
set start_count [llength [$block getInsts]]
set start_prints [eco_wire_prints]
set_routing_layers -signal $signal_layers

# Patch, and its cells on filler sites beside their pins. A metal-only patch
# rewires cells that are already placed, spares among them, and leaves every
# cell and filler where it is.
global_route -start_incremental
lassign [eco_apply $::env(PATCH)] cells nets
if {$metal_only} {
  if {[llength $cells]} {
    error "a metal-only patch adds cells: [lmap inst $cells {$inst getName}]"
  }
  set fillers_removed 0
} else {
  set fillers_removed [eco_place $cells $::env(SITES)]
}
global_connect

# Layer plan, given after the patch and not before the incremental route
# starts. The plan picks its nets by their pins, so a net that the patch adds
# or stretches past the span is planned too.
apply_layer_plan
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The router moves wires of neighbouring nets, clock nets too, to make room.
# Every other routed net is marked special while it runs, so that their
# wires stay as they are and only the patch's nets are routed. A metal-only
# patch cures antennas with metal bridges alone, since no diode can be added.
set changed_names [lmap net $nets {$net getName}]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed_names || [$net getWire] eq "NULL"} continue
  $net setSpecial
  lappend held $net
}
set route_options [expr {$metal_only ? [list -bridge_antennas -first_nets $changed_names] : {}}]
if {[llength $nets]} {
  detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc $results/$stage.drc.rpt {*}$route_options
} else {
  close [open $results/$stage.drc.rpt w]
}
if {[llength $cells]} {
  filler_placement $filler_cells
  global_connect
}
foreach net $held {
  $net clearSpecial
}

# What the router changed, against the start
set rerouted {}
dict for {name print} [eco_wire_prints] {
  if {![dict exists $start_prints $name] || [dict get $start_prints $name] ne $print} {
    lappend rerouted $name
  }
}
set end_cells [logic_cells]
set moved [lmap name [dict keys $start_cells] {
  expr {[dict exists $end_cells $name] && [dict get $end_cells $name] eq [dict get $start_cells $name] ? [continue] : $name}
}]
set patch_names [lmap inst $cells {$inst getName}]
set router_cells [lmap name [dict keys $end_cells] {
  expr {[dict exists $start_cells $name] || $name in $patch_names ? [continue] : $name}
}]
set patched [lsort [lmap net $nets {$net getName}]]
set others [lmap name $rerouted {expr {$name in $patched ? [continue] : $name}}]
set out [open $results/$stage.eco.rpt w]
puts $out "cells added [expr {[llength $cells] + [llength $router_cells]}], of them by the router [llength $router_cells]"
puts $out "filler cells removed $fillers_removed"
puts $out "cells resized 0"
puts $out "nets changed by the patch [llength $patched]"
puts $out "nets rerouted [llength $rerouted], of them not in the patch [llength $others]"
foreach inst $cells {
  set box [$inst getBBox]
  puts $out [format "cell %-22s %-22s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
foreach name $router_cells {
  set inst [$block findInst $name]
  puts $out [format "cell %-22s %-22s %9.2f %9.2f router" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}]]
}
foreach name $patched {
  set lengths [eco_layer_lengths [$block findNet $name]]
  puts $out [string trimright "net $name [join [lmap {layer length} $lengths {format "%s %.1f" $layer $length}] {, }]"]
}
foreach name $others {
  puts $out "rerouted $name"
}
close $out
puts [read [set file [open $results/$stage.eco.rpt]]]
close $file

set violations [regexp -all {violation type} [read [set file [open $results/$stage.drc.rpt]]]]
close $file
flow_check router_violations [expr {$violations == 0}] "$violations markers"
set antennas [check_antennas -report_file $results/$stage.antenna.rpt]
flow_check antennas [expr {$antennas == 0}] "$antennas violations"
flow_check cells_kept [expr {[llength $moved] == 0}] "[llength $moved] cells of the start moved or removed [lrange $moved 0 9]"
flow_check cells_added [expr {[dict size $end_cells] - [dict size $start_cells] == [llength $cells] + [llength $router_cells]}] \
  "[llength $cells] from the patch and [llength $router_cells] from the router"
if {$metal_only} {
  set end_count [llength [$block getInsts]]
  if {$end_count != $start_count || [llength $router_cells]} {
    error "the metal-only patch changed the cell count from $start_count to $end_count"
  }
  flow_check cells_kept_all 1 "$end_count cells and fillers, as at the start"
}
check_placement -verbose
check_supplies {VDD VSS}

write_db $results/$stage.odb
write_def $results/$stage.def
write_checks $results/$stage.checks
