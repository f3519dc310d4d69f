# ric_part routed timing of one mode at one corner
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/part/sram_clock.tcl
source $flow/output_budgets.tcl

# Parasitics before the constraints, because the port budgets take their
# reference register from the clock arrivals at the time they are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set prefix $results/6_timing_$::env(RIC_MODE)_$corner
fold_output_references $prefix.sdc
report_stage $prefix
report_clock_latency > $prefix.latency.rpt
report_clock_skew >> $prefix.latency.rpt

# Load on every SRAM read-data pin, wire and capture pin together
set heavy {}
set worst 0.0
foreach pin [get_pins -hierarchical */A_DOUT*] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  set load [get_property $net capacitance]
  set worst [expr {max($worst, $load)}]
  if {$load > $read_data_load_limit} {
    lappend heavy [get_full_name $pin]
  }
}
flow_check read_data_load [expr {[llength $heavy] == 0}] \
  [format "largest %.1f fF, %d pins over %.0f fF %s" [expr {$worst * 1000}] [llength $heavy] \
    [expr {$read_data_load_limit * 1000}] [lrange $heavy 0 4]]
# SRAM clock lead and the spread of the register clocks
set leads {}
foreach inst [find_srams $sram_master] {
  lappend leads [expr {[mean_arrival [sram_registers $inst]] - [sram_clock_arrival $inst]}]
}
set lead_text [format "%s ns, wanted %.2f to %.2f" [lmap lead $leads {format %.3f $lead}] {*}$sram_clock_lead_range]
if {$corner eq "slow"} {
  lassign $sram_clock_lead_range lead_low lead_high
  flow_check sram_clock_lead [expr {[tcl::mathfunc::min {*}$leads] >= $lead_low && [tcl::mathfunc::max {*}$leads] <= $lead_high}] $lead_text
} else {
  puts "SRAM clock lead at $corner: $lead_text"
}
set slews [lmap inst [find_srams $sram_master] {sram_clock_slew $inst}]
set slew_text [format "%s ns, at most %.2f" [lmap slew $slews {format %.3f $slew}] $sram_clock_slew_limit]
if {$corner eq "slow"} {
  flow_check sram_clock_slew [expr {[tcl::mathfunc::max {*}$slews] <= $sram_clock_slew_limit}] $slew_text
} else {
  puts "SRAM clock slew at $corner: $slew_text"
}
set clock_pins [get_pins -hierarchical */CLK -filter "is_register_clock"]
set arrivals [lmap pin $clock_pins {pin_arrival $pin}]
puts [format "register clock arrival at %s: %.3f to %.3f ns over %d pins" $corner \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]]

write_checks $prefix.checks
