# Worst slack through each partition copy's port groups, flat, one mode and corner a session

set corner $::env(CORNER)
set mode $::env(RIC_MODE)
set report $::env(REPORT)
set partitions $::env(PARTITIONS)

# Kit views of the corner, as in flat_timing.tcl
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

# Both levels linked with the hierarchy kept, so that the partition pins exist
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ric_top

proc read_parasitics {partitions} {
  read_spef $::env(TOP_SPEF)
  foreach instance $partitions {
    read_spef -path $instance $::env(PART_SPEF)
  }
}
read_parasitics $partitions

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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
read_parasitics $partitions
lassign [unannotated_drivers] missing partial

set out [open $report w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "parasitics extracted"
puts $out "netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $out "spef $::env(TOP_SPEF) $::env(PART_SPEF)"
puts $out "unannotated $missing $partial"
puts $out "clocks propagated"
puts $out "cells [llength [get_cells -hierarchical *]]"

# Port groups
# scan_en is held by case analysis in both modes and clk is the clock, so
# neither carries a timed data path and both are left out.
set groups {
  sp_in    {sp_in_valid sp_in_data* sp_in_side*}
  rst_n    {rst_n}
  scan_in  {scan_in*}
  sp_out   {sp_out_valid sp_out_data*}
  scan_out {scan_out*}
  ch_in    {ch_in_valid ch_in_data*}
  ch_out   {ch_out_valid ch_out_data*}
}

# Slack through every pin of a group
# A pin whose net at the top reaches nothing else can carry no crossing path,
# so it is counted as open and not searched.
foreach instance $partitions {
  dict for {group ports} $groups {
    set pins [get_pins [lmap port $ports { string cat $instance/ $port }]]
    set outside 0
    set connected {}
    foreach pin $pins {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set others [expr {[llength [get_pins -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
      incr outside $others
      if {$others > 0} { lappend connected $pin }
    }
    puts $out "group $instance $group pins [llength $pins] outside $outside connected [llength $connected]"

    foreach {check delay} {setup max hold min} {
      set timed 0
      set worst {}
      foreach pin $connected {
        set ends [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} continue
        incr timed
        foreach end $ends {
          set slack [get_property $end slack]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
          }
        }
      }
      if {[llength $worst]} {
        puts $out [format "%s %s %s timed %d slack %.4f from %s to %s" $check $instance $group $timed {*}$worst]
      } else {
        puts $out "$check $instance $group timed 0 slack none"
      }
    }
  }
}

puts $out "done"
close $out
