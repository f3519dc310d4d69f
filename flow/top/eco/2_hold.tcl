# ric_top ECO: hold on the patched layout's extraction, and a patch of delay cells for what misses the margin
set flow [file dirname [file dirname [file dirname [file normalize [info script]]]]]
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
report_stage $results/2_hold

# A metal-only ECO may add no cell: the endpoints under the margin are
# reported, for a reroute of the wires that cost them their slack.
if {[info exists ::env(HOLD_REPORT_ONLY)] && $::env(HOLD_REPORT_ONLY)} {
  set out [open $results/2_hold.rpt w]
  puts $out [format "worst hold %.3f ns, margin %.2f ns" [expr {[sta::worst_slack_cmd min] * 1e9}] $routed_hold_margin]
  set under 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $routed_hold_margin] {
    puts $out [format "%8.3f %s" [expr {[get_property $path_end slack] * 1e9}] [get_full_name [get_property $path_end endpoint]]]
    incr under
  }
  close $out
  puts [read [set file [open $results/2_hold.rpt]]]
  close $file
  flow_check hold_report 1 "$under endpoints under the margin of $routed_hold_margin ns, reported only"
} else {
  # One delay cell at each endpoint under the margin, as the 1.0 hold stage
  # did, but placed and routed as a patch: the stage's own detailed placement
  # would move cells of the start.
  set hold_pad_cell sg13g2_dlygate4sd1_1
  set out [open $results/2_hold.patch w]
  puts $out "# Delay cells for hold, written by flow/top/eco/2_hold.tcl"
  set padded 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $routed_hold_margin] {
    set pin [get_property $path_end endpoint]
    set inst [get_full_name [get_cells -of_objects $pin]]
    set pin_name [get_property $pin lib_pin_name]
    set net [get_full_name [get_nets -of_objects $pin]]
    puts $out "cell eco_hold$padded $hold_pad_cell A=$net X=eco_hold_net$padded"
    puts $out "move $inst $pin_name eco_hold_net$padded"
    incr padded
  }
  close $out
  puts [format "patched hold: worst %.3f ns, %d endpoints under the margin of %.2f ns" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] $padded $routed_hold_margin]
  flow_check hold_cells [expr {$padded <= 50}] "$padded delay cells"
}
write_checks $results/2_hold.checks
