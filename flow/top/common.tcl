# Partition views, spine rows and clock arrivals for the top's later stages

foreach view_corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $view_corner] : {}}]
  read_liberty {*}$corner_option $::env(PART_VIEWS)/${part_master}_$view_corner.lib
}

# The partition's own earliest and latest insertion, as its view gives them
# for the slew at its clock pin (linear between the table's points)
proc part_insertion {view_corner slew} {
  set path $::env(PART_VIEWS)/${::part_master}_$view_corner.lib
  set text [read [set file [open $path]]]
  close $file
  set table {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  set insertion {}
  foreach side {min max} {
    if {![regexp "${side}_clock_tree_path;\\s*$table" $text -> template values]} {
      error "no ${side}_clock_tree_path in $path"
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
      lappend insertion [lindex $values 0]
      continue
    }
    set index_pattern {\s*\{[^\}]*index_1\("([^"]+)"\)}
    if {![regexp "lu_table_template\\($template\\)$index_pattern" $text -> index]} {
      error "no template $template in $path"
    }
    set index [split [string map {" " ""} $index] ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set low [lindex $index [expr {$i - 1}]]
      set high [lindex $index $i]
      if {$slew <= $high || $i == [llength $index] - 1} {
        set share [expr {($slew - $low) / ($high - $low)}]
        set value [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        break
      }
    }
    lappend insertion $value
  }
  return $insertion
}

proc tap_slew {part} {
  get_property [get_pins $part/clk] slew_max_rise
}

# Clock arrival of a rising edge at a pin, at one corner, early (min) or late (max), in ns
proc clock_arrival {pin view_corner side} {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner]} continue
    if {[llength $::corners] > 1 && $path_corner ne $view_corner} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    error "no clock arrival at [get_full_name $pin] for corner $view_corner"
  }
  return [expr {[sta::time_sta_ui $found]}]
}

# Tap arrivals, insertion and skew of the whole block at each corner.
# A partition's sinks span its tap's arrival plus its view's earliest and
# latest insertion. The timer keeps arrivals of the first corner only where
# several are loaded, so other corners are reported from sessions of their own.
# Returns {corner {spread insertion skew}}.
proc report_top_clock {path report_corners} {
  set out [open $path w]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::part_master} {
      lappend registers $pin
    }
  }
  set figures {}
  foreach view_corner $report_corners {
    puts $out "Corner $view_corner"
    puts $out [format "  %-8s %9s %9s %9s %9s %9s" partition "tap" "slew" "own tree" "first" "last"]
    set taps {}
    set sinks {}
    foreach part $::part_names {
      set tap [clock_arrival [get_pins $part/clk] $view_corner max]
      set slew [tap_slew $part]
      lassign [part_insertion $view_corner $slew] part_min part_max
      lappend taps $tap
      lappend sinks [expr {$tap + $part_min}] [expr {$tap + $part_max}]
      puts $out [format "  %-8s %9.3f %9.3f %4.2f-%4.2f %9.3f %9.3f" $part $tap $slew $part_min $part_max \
        [expr {$tap + $part_min}] [expr {$tap + $part_max}]]
    }
    set arrivals [lmap pin $registers {clock_arrival $pin $view_corner max}]
    set spine_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $out [format "  spine registers: %d, first %.3f, mean %.3f, last %.3f ns" [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $spine_mean [tcl::mathfunc::max {*}$arrivals]]
    set sinks [concat $sinks $arrivals]
    set spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    set insertion [tcl::mathfunc::max {*}$sinks]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$sinks]}]
    puts $out [format "  tap spread %.3f ns, insertion %.3f ns, skew %.3f ns" $spread $insertion $skew]
    dict set figures $view_corner [list $spread $insertion $skew]
  }
  close $out
  puts [read [set file [open $path]]]
  close $file
  return $figures
}

# Rows of the spine, south to north
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] $row
}]]
set rows [lmap item $rows {lindex $item 1}]

proc row_at {y} {
  set index 0
  foreach row $::rows {
    if {$y >= [[$row getBBox] yMin] && $y < [[$row getBBox] yMax]} {
      return $index
    }
    incr index
  }
  error "no row at y $y"
}

# Partitions by name, and the side of the spine that each stands on
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend parts $inst
  }
}
set parts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $parts]
set part_names [lmap inst $parts {$inst getName}]
set side_of {}
set middle_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach inst $parts {
  dict set side_of [$inst getName] [expr {[[$inst getBBox] xMax] <= $middle_x ? "west" : "east"}]
}

# Nets of the trunk and the H-tree, by the names that the clock stage gives them
proc scripted_clock_nets {} {
  get_nets {clk_trunk_* clk_root clk_htree clk_htree_west clk_htree_east clk_tap_*}
}

proc check_top_clock {figures} {
  dict for {view_corner values} $figures {
    lassign $values spread insertion skew
    flow_check tap_spread_$view_corner [expr {$spread <= $::tap_spread_max}] [format "%.3f ns" $spread]
    flow_check insertion_$view_corner [expr {$insertion <= $::insertion_max}] [format "%.3f ns" $insertion]
    flow_check skew_$view_corner [expr {$skew <= $::skew_max}] [format "%.3f ns" $skew]
  }
}

# Long vertical signal nets of the spine: nets of the top, clock and supply
# nets aside, whose pins (partition pins and ports included) span more than
# min_span um in y, as {name span_um}
proc long_spine_nets {min_span} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set low Inf
    set high -Inf
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set low [expr {min($low, $y)}]
      set high [expr {max($high, $y)}]
    }
    if {$high == -Inf} continue
    set span [expr {($high - $low) / double($dbu)}]
    if {$span > $min_span} {
      lappend found [list [$net getName] $span]
    }
  }
  return $found
}

# The layer plan (settings.tcl), given to the router through the hook that
# NET_LAYERS_HOOK names, which defines net_layers {layers nets}. Each stage
# that routes gives it again, before its global route. The scripted clock
# nets are held to htree_layers, so that no later route moves them down.
proc apply_layer_plan {} {
  set span $::layer_plan_span
  if {[info exists ::env(LAYER_PLAN_SPAN)]} {
    set span $::env(LAYER_PLAN_SPAN)
  }
  if {$span <= 0} {
    puts "layer plan: none"
    return 0
  }
  if {![info exists ::env(NET_LAYERS_HOOK)] || ![file readable $::env(NET_LAYERS_HOOK)]} {
    error "layer plan: NET_LAYERS_HOOK names no readable router hook"
  }
  source $::env(NET_LAYERS_HOOK)
  set planned [lmap item [long_spine_nets $span] {lindex $item 0}]
  set nets [get_nets $planned]
  if {[llength $nets] != [llength $planned]} {
    error "layer plan: [llength $planned] nets planned, [llength $nets] found by name"
  }
  net_layers $::layer_plan_layers $nets
  set scripted [scripted_clock_nets]
  net_layers $::htree_layers $scripted
  puts [format "layer plan: %d nets spanning over %.0f um on %s, %d scripted clock nets on %s" \
    [llength $planned] $span $::layer_plan_layers [llength $scripted] $::htree_layers]
  return [llength $planned]
}
