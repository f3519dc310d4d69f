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
  write_endpoint_slacks $prefix.endpoints.tsv
}

# Worst endpoints of each check, for comparison with sign-off's
proc write_endpoint_slacks {file_name {count 100000}} {
  set out [open $file_name w]
  foreach {delay check} {max setup min hold} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set startpoint [get_full_name [get_property $path_end startpoint]]
      puts $out [join [list $check [format %.6f [get_property $path_end slack]] $endpoint $startpoint] \t]
    }
  }
  close $out
}

# Area of the hold cells (delay cells and the repair's hold buffers) and its
# share of the standard-cell area, fill and macros aside
proc hold_cell_share {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match sg13g2_dlygate* [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  list $hold_count $hold_area $cell_area [expr {$hold_area / $cell_area}]
}
