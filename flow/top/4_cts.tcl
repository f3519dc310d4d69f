# ric_top clock: trunk and H-tree by script, the spine's own tree, repairs
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/top/common.tcl
source $flow/common/scan.tcl
source $flow/common/ties.tcl

read_sdc_checked $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

flow_check partitions [expr {[llength $parts] == 4}] "$part_names"

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement
set centre_row [expr {[llength $rows] / 2}]

# Sinks of the clock port: partition taps and the spine's own registers and gates
set clock_net [[$block findBTerm clk] getNet]
set part_pins {}
set spine_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set part_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
puts "clock port: [dict size $part_pins] partition taps, [llength $spine_sinks] spine sinks"

# Spine's own tree, built from the port through every clock gate while the
# partitions are off the clock, so that gated branches are balanced too. The
# port's pin is moved to the spine's centre for the build, so the tree starts
# where the root will be, and is put back after it.
foreach iterm [dict values $part_pins] {
  $iterm disconnect
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [lindex [$clock_pin getBoxes] 0]
set pin_layer [$pin_box getTechLayer]
set pin_corners [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
set centre_box [[lindex $rows $centre_row] getBBox]
set centre_x [expr {([$centre_box xMin] + [$centre_box xMax]) / 2}]
set centre_y [$centre_box yMin]
odb::dbBox_destroy $pin_box
odb::dbBox_create $clock_pin $pin_layer [expr {$centre_x - 500}] [expr {$centre_y - 500}] [expr {$centre_x + 500}] [expr {$centre_y + 500}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size
odb::dbBox_destroy [lindex [$clock_pin getBoxes] 0]
odb::dbBox_create $clock_pin $pin_layer {*}$pin_corners
set spine_tops {}
foreach iterm [$clock_net getITerms] {
  lappend spine_tops $iterm
  puts "spine tree top: [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getInst] getLocation]"
}

# Trunk and H-tree by script, from the port to the partitions' clock pins
source $flow/top/htree.tcl
set clock_cells $htree_cells

# Balance the spine's registers to the partitions' mean insertion at the
# slow corner, with delay cells between the root and the spine's tree. The
# partition's view gives only its earliest and latest insertion, so their
# midpoint stands for its mean.
proc balance_error {} {
  set corner [lindex $::corners 0]
  set target 0.0
  foreach name $::part_names {
    lassign [part_insertion $corner [tap_slew $name]] part_min part_max
    set insertion [expr {[clock_arrival [get_pins $name/clk] $corner max] + ($part_min + $part_max) / 2}]
    set target [expr {$target + $insertion / [llength $::part_names]}]
  }
  set arrivals [lmap pin $::spine_clock_pins {clock_arrival $pin $corner max}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [expr {$mean - $target}] $mean $target]
}
set spine_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $part_master} {
    lappend spine_clock_pins $pin
  }
}
estimate_parasitics -placement
lassign [balance_error] error mean target
puts [format "balance: spine mean %.3f ns against %.3f ns" $mean $target]
set balance_loads [lmap iterm $spine_tops {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set balance_row [expr {$centre_row - 2}]
set count 0
foreach cell $balance_cells {
  while {$error < 0} {
    set inst [insert_buffer -buffer_cell $cell -load_pins $balance_loads \
      -buffer_name clk_balance_$count -net_name clk_balance_$count]
    set odb_inst [$block findInst [get_full_name $inst]]
    set box [[lindex $rows $balance_row] getBBox]
    $odb_inst setOrient [[lindex $rows $balance_row] getOrient]
    $odb_inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]
    estimate_parasitics -placement
    lassign [balance_error] new_error mean target
    if {$new_error > $balance_tolerance} {
      # Too late: take the cell out again and try a smaller one
      set input_net [[$odb_inst findITerm A] getNet]
      set output_net [[$odb_inst findITerm X] getNet]
      set loads {}
      foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $odb_inst
      foreach iterm $loads {
        $iterm connect $input_net
      }
      odb::dbNet_destroy $output_net
      estimate_parasitics -placement
      break
    }
    set error $new_error
    set balance_loads [get_pins [$odb_inst getName]/A]
    lappend clock_cells $odb_inst
    incr count
    incr balance_row -1
  }
}
lassign [balance_error] error mean target
puts [format "balance: %d cells, spine mean %.3f ns against %.3f ns" $count $mean $target]
set_dont_touch [lmap inst $clock_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $htree_nets {get_nets [$net getName]}]
global_connect
detailed_placement

space_htree_nets
estimate_parasitics -placement
report_top_clock $results/4_cts.balance.rpt [lindex $corners 0]

# Port budgets against the built tree, then repairs at both corners
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement

# The tree's buffers and the repairs move the spine's cells by up to 30 um,
# so the ties are shared again from where their loads now stand
share_ties $tie_max_fanout $tie_max_distance $tie_plan_distance
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_top_clock [report_top_clock $results/4_cts.clock.rpt [lindex $corners 0]]
check_unconstrained $results/4_cts.unconstrained.rpt
check_supplies {VDD VSS}
report_clock_latency > $results/4_cts.latency.rpt
report_stage $results/4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
write_checks $results/4_cts.checks
