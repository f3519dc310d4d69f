# Timing and area reports of a stage

proc report_stage {prefix} {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    -format full_clock_expanded > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $prefix.hold.rpt
  set summary [open $prefix.summary.rpt w]
  puts $summary "worst setup slack [sta::format_time [sta::worst_slack_cmd max] 3] ns"
  puts $summary "total negative setup slack [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
  puts $summary "setup violations [sta::endpoint_violation_count max]"
  puts $summary "worst hold slack [sta::format_time [sta::worst_slack_cmd min] 3] ns"
  close $summary
  report_design_area >> $prefix.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $prefix.summary.rpt
  puts [read [set file [open $prefix.summary.rpt]]]
  close $file
}
