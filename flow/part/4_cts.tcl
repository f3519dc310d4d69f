# ric_part clock tree, early SRAM clocks, setup and hold repair
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/part/sram_clock.tcl
source $flow/common/scan.tcl
source $flow/common/ties.tcl

read_sdc_checked $::env(SDC_FILE)
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Port buffers
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# SRAM clock pins stay off the tree, which would balance them to the registers
set srams [find_srams $sram_master]
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
estimate_parasitics -placement

# Early SRAM clocks
#
# Each SRAM gets a short branch of its own: a tap buffer beside an inner net
# of the ungated tree, and a buffer in the channel just off the SRAM's clock
# pin. A leaf net would slow its own registers and a gated one would gate
# the SRAM, so neither is taken. The tap sits at its source's driver, so the
# tree sees only one more input there. Sources are tried in order of their
# estimated error and the lead is measured against the mean of the
# registers that drive the SRAM's inputs or capture its read data, at the
# slow corner. The first within the tolerance, or else the best, is kept.
set inner_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*_clk [$inst getName]]} continue
  set output [$inst findITerm X]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {[$iterm getInst] getName}] [$inst getName]]
  if {[llength $loads] && [llength [lsearch -all -inline -not $loads clkbuf_*]] == 0} {
    lappend inner_nets [list $inst $net]
  }
}

proc clock_buffer {name net_name master} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return $buffer
}

set leads {}
foreach inst $srams {
  set name [$inst getName]
  set registers [sram_registers $inst]
  set mean [mean_arrival $registers]
  set target [expr {$mean - $sram_clock_lead}]

  # Pin buffer in the channel, just off the clock pin
  set pin_box [[$inst findITerm A_CLK] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set buffer [clock_buffer ${name}_clock_buffer ${name}_clock [lindex $sram_clock_buffers 0]]
  [$inst findITerm A_CLK] connect [[$buffer findITerm X] getNet]
  set offset [expr {round(($sram_halo_pin + 2.0) * $dbu)}]
  set buffer_y [expr {[$pin_box yMin] < [[$inst getBBox] yMin] + $dbu ? $pin_y - $offset : $pin_y + $offset}]
  $buffer setLocation $pin_x $buffer_y
  $buffer setPlacementStatus PLACED
  set tap [clock_buffer ${name}_clock_tap ${name}_clock_trunk $sram_clock_tap]
  [$buffer findITerm A] connect [[$tap findITerm X] getNet]

  # Sources by estimated error: two stages of about 0.15 ns and 0.3 ps a micron
  set ranked {}
  foreach candidate $inner_nets {
    lassign $candidate driver net
    lassign [$driver getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $buffer_y)) / double($dbu)}]
    set estimate [expr {[pin_arrival [get_pins [$driver getName]/X]] + 0.3 + 0.0003 * $distance}]
    lappend ranked [list [expr {abs($estimate - $target)}] $driver $net]
  }
  # Each source with each size of the pin buffer, which trims the lead
  set input [$tap findITerm A]
  set tried {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$sram_clock_tries - 1}]] {
    lassign $candidate error driver net
    # The tap is one more load, and the source's fanout stays within the library's limit
    if {[llength [$net getITerms]] - 1 >= $clock_max_fanout} continue
    $input connect $net
    $tap setLocation {*}[$driver getLocation]
    $tap setPlacementStatus PLACED
    detailed_placement
    foreach master $sram_clock_buffers {
      $buffer swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set lead [expr {$mean - [sram_clock_arrival $inst]}]
      if {[sram_clock_slew $inst] > $sram_clock_slew_limit} continue
      lappend tried [list [expr {abs($lead - $sram_clock_lead)}] $driver $net $master $lead]
      if {abs($lead - $sram_clock_lead) <= $sram_clock_lead_tolerance} break
    }
    if {abs($lead - $sram_clock_lead) <= $sram_clock_lead_tolerance} break
    $input disconnect
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] error driver net master lead
  if {[$input getNet] ne $net} {
    $input connect $net
    $tap setLocation {*}[$driver getLocation]
  }
  $buffer swapMaster [[ord::get_db] findMaster $master]
  puts [format "  %s: %d registers, mean arrival %.3f ns, SRAM clock from %s by %s after %d tries, lead %.3f ns" \
    $name [llength $registers] $mean [$driver getName] $master [llength $tried] $lead]
  lappend leads $lead
}
lassign $sram_clock_lead_range lead_low lead_high
global_connect
detailed_placement
estimate_parasitics -placement
set leads_ok [expr {[tcl::mathfunc::min {*}$leads] >= $lead_low && [tcl::mathfunc::max {*}$leads] <= $lead_high}]
flow_check sram_clock_lead $leads_ok [format "%s ns, wanted %.2f to %.2f" [lmap lead $leads {format %.3f $lead}] $lead_low $lead_high]
set slews [lmap inst $srams {sram_clock_slew $inst}]
flow_check sram_clock_slew [expr {[tcl::mathfunc::max {*}$slews] <= $sram_clock_slew_limit}] \
  [format "%s ns, at most %.2f" [lmap slew $slews {format %.3f $slew}] $sram_clock_slew_limit]

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repairs
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# The tree's buffers and the repairs move the loads of the ties, which
# reached 41 um from their tie on the routed layout, so the ties are shared
# again from where their loads now stand
share_ties $tie_max_fanout $tie_max_distance $tie_plan_distance
detailed_placement
check_placement -verbose
estimate_parasitics -placement

lassign [hold_cell_share] hold_count hold_area cell_area hold_share
flow_check hold_cells [expr {$hold_share < $hold_area_limit}] \
  [format "%d cells, %.0f of %.0f um2, %.2f %% against %.0f %%" $hold_count $hold_area $cell_area \
    [expr {100 * $hold_share}] [expr {100 * $hold_area_limit}]]

check_unconstrained $results/4_cts.unconstrained.rpt
check_supplies {VDD VSS}
report_cts -out_file $results/4_cts.tree.rpt
report_clock_latency > $results/4_cts.latency.rpt
foreach view_corner $corners {
  report_clock_latency -corner $view_corner >> $results/4_cts.latency.rpt
}
report_stage $results/4_cts

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v
write_checks $results/4_cts.checks
