# Flat timing of ric_top with the partitions' netlists linked in, one mode and corner a session

set corner $::env(CORNER)
set mode $::env(RIC_MODE)

# Kit views of the corner. The SRAM's Liberty comes from the kit, like the flow's.
set lef_dir $::env(PLATFORM_DIR)/lef
set lib_dir $::env(PLATFORM_DIR)/lib
set sram_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
} $corner]

read_lef $lef_dir/sg13g2_tech.lef
read_lef $lef_dir/sg13g2_stdcell.lef
read_lef $lef_dir/$sram.lef
read_liberty $lib_dir/sg13g2_stdcell_[lindex $suffix 0].lib
read_liberty $sram_lib_dir/${sram}_[lindex $suffix 1].lib

# Budgets' reference session. The top's sign-off and its views time each
# partition as its Liberty view, so the mean clock arrival that places the
# port budgets is taken over the top's own registers alone. We link the top
# the same way here, let the SDC pick its reference register, and write the
# constraints with that register named, for the flat session to read.
if {[info exists ::env(REFERENCE_SDC)]} {
  read_lef $::env(PART_LEF)
  read_liberty $::env(PART_VIEW)
  read_verilog $::env(TOP_NETLIST)
  link_design ric_top
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  write_sdc $::env(REFERENCE_SDC)
  exit
}

# Both levels' netlists, linked with the hierarchy kept so that each SPEF lands on its instance
set report $::env(REPORT)
set partitions $::env(PARTITIONS)
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ric_top

# Extracted parasitics of each level, the partition's once for every instance
proc read_parasitics {partitions} {
  set files {}
  if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
    lappend files $::env(TOP_SPEF)
  }
  if {[info exists ::env(PART_SPEF)] && $::env(PART_SPEF) ne ""} {
    foreach instance $partitions {
      read_spef -path $instance $::env(PART_SPEF)
    }
    lappend files $::env(PART_SPEF)
  }
  return $files
}
set spef_files [read_parasitics $partitions]
set parasitics [lindex {none partial extracted} [llength $spef_files]]

# With a tree, the SDC is the reference session's, so its budgets already name their reference register
set clocks ideal
if {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE) eq "1"} {
  set ::clock_tree_built 1
  set clocks propagated
}
read_sdc $::env(SDC_FILE)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Drivers that the extraction left out, as {missing partial}. The open
# outputs of spare cells drive no load and have no wire to extract, so they
# are counted apart; any other driver without parasitics stays a miss.
proc unannotated_drivers {} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unexpected annotation report: $annotation"
  }
  set section ""
  set open_spares 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
      set section [expr {$partly eq "" ? "missing" : "partial"}]
      continue
    }
    if {$name eq "" || $section ne "missing"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![string match spare_* [file tail [get_full_name [get_cells -of_objects $pin]]]]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr open_spares
    }
  }
  puts "unannotated drivers: $missing, of them $open_spares open spare outputs; partly: $partial"
  return [list [expr {$missing - $open_spares}] $partial]
}

# The SDC's port loads count only once the parasitics are read again
set unannotated "none read"
if {[llength $spef_files]} {
  read_parasitics $partitions
  set unannotated [unannotated_drivers]
}

set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "parasitics $parasitics"
puts $out "netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $out "spef $spef_files"
puts $out "unannotated $unannotated"
puts $out "clocks $clocks"
puts $out "cells [llength [get_cells -hierarchical *]]"

# Slack
puts $out [format "setup_wns %.4f" [worst_slack -max]]
puts $out [format "setup_tns %.4f" [total_negative_slack -max]]
puts $out [format "hold_wns %.4f" [worst_slack -min]]
puts $out [format "hold_tns %.4f" [total_negative_slack -min]]

# Worst slack through each group of the top's ports
set port_groups {
  in       {in_valid in_data*}
  out      {out_valid out_data*}
  scan_in  {scan_in*}
  scan_out {scan_out*}
}
dict for {group patterns} $port_groups {
  set worst {}
  foreach property {slack_max slack_min} {
    set slacks [lmap port [get_ports $patterns] { get_property $port $property }]
    set slack [tcl::mathfunc::min {*}$slacks]
    lappend worst [expr {$slack > 1e20 ? "none" : [format %.4f $slack]}]
  }
  puts $out "port $group [join $worst]"
}

# Clock arrival at every flop and SRAM clock pin, once there is a tree to propagate through.
# Late is the derated maximum, and mid lies halfway between early and late, as the sign-off
# counts latency.
puts $out "sinks [llength [all_registers -clock_pins]]"
if {$clocks eq "ideal"} {
  puts $out "arrivals none"
} else {
  set late_max {-1e9 none}
  set late_min {1e9 none}
  set mid_max {-1e9 none}
  set mid_min {1e9 none}
  set sinks 0
  set mid_sum 0.0
  set top_sinks 0
  set top_sum 0.0

  # Every register, spare flops and lockup latches included, must be reached by the
  # clock: one that is not would drop out of the arrivals and the paths without a word.
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set reached 0
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e20} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend unclocked [get_full_name $pin]
    }
  }
  if {[llength $unclocked]} {
    error "no clock reaches [llength $unclocked] register clock pins, such as [join [lrange [lsort $unclocked] 0 4] {, }]"
  }
  puts $out "unclocked_registers 0"

  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      error "no rising arrival at [get_full_name $pin]"
    }
    set mid [expr {($late + $early) / 2.0}]
    set name [get_full_name $pin]
    if {$late > [lindex $late_max 0]} { set late_max [list $late $name] }
    if {$late < [lindex $late_min 0]} { set late_min [list $late $name] }
    if {$mid > [lindex $mid_max 0]} { set mid_max [list $mid $name] }
    if {$mid < [lindex $mid_min 0]} { set mid_min [list $mid $name] }
    incr sinks
    set mid_sum [expr {$mid_sum + $mid}]
    if {[lindex [split $name /] 0] ni $partitions} {
      incr top_sinks
      set top_sum [expr {$top_sum + $mid}]
    }
  }
  puts $out "arrivals $sinks"
  puts $out [format "late_max %.4f %s" {*}$late_max]
  puts $out [format "late_min %.4f %s" {*}$late_min]
  puts $out [format "mid_max %.4f %s" {*}$mid_max]
  puts $out [format "mid_min %.4f %s" {*}$mid_min]
  puts $out [format "mid_mean %.4f %.4f" [expr {$mid_sum / $sinks}] [expr {$top_sum / $top_sinks}]]

  # Register that the budgets count from, as the SDC names it
  set sdc_text [read [set file [open $::env(SDC_FILE)]]]
  close $file
  set matches [regexp -all -inline {\-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text]
  set references [lsort -unique [lmap {match name} $matches { set name }]]
  if {[llength $references] != 1} {
    error "the SDC names [llength $references] reference registers, not one"
  }
  set reference [get_pins [lindex $references 0]]
  set late [get_property $reference arrival_max_rise]
  set early [get_property $reference arrival_min_rise]
  puts $out [format "reference %s %.4f" [get_full_name $reference] [expr {($late + $early) / 2.0}]]

  # Tap arrival: the partition's clock port, read at the cells inside that it drives
  foreach instance $partitions {
    set late {}
    set mid {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
      set pin_late [get_property $pin arrival_max_rise]
      set pin_early [get_property $pin arrival_min_rise]
      if {$pin_late eq "" || $pin_early eq ""} continue
      lappend late $pin_late
      lappend mid [expr {($pin_late + $pin_early) / 2.0}]
    }
    if {[llength $late]} {
      puts $out [format "tap %s %.4f %.4f %d" $instance [tcl::mathfunc::max {*}$late] [tcl::mathfunc::max {*}$mid] [llength $late]]
    } else {
      puts $out "tap $instance none"
    }
  }
}

puts $out "done"
close $out
