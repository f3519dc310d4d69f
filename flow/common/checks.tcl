# Flow checks, collected per stage

set ::flow_checks {}

proc flow_check {name ok detail} {
  lappend ::flow_checks [list [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  puts [format "%-5s %-24s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# One line a check, which the CI target reads
proc write_checks {path} {
  set out [open $path w]
  foreach check $::flow_checks {
    puts $out [join $check]
  }
  close $out
}

# Read an SDC and note every object query in it that matches nothing.
# The queries are watched with execution traces, since a miss is only a warning.
proc read_sdc_checked {path} {
  set ::sdc_misses {}
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    trace add execution $query leave note_sdc_miss
  }
  read_sdc $path
  foreach query $queries {
    trace remove execution $query leave note_sdc_miss
  }
  flow_check sdc_matches [expr {[llength $::sdc_misses] == 0}] \
    "[llength $::sdc_misses] queries match nothing [lrange $::sdc_misses 0 9]"
}

proc note_sdc_miss {command code result op} {
  if {$code == 0 && $result eq "" && [string first -quiet $command] < 0} {
    lappend ::sdc_misses [string trim $command]
  }
}

proc check_unconstrained {path} {
  check_setup -verbose -unconstrained_endpoints > $path
  set text [read [set file [open $path]]]
  close $file
  set count 0
  regexp {(\d+) unconstrained endpoints} $text -> count
  flow_check unconstrained_endpoints [expr {$count == 0}] "$count endpoints, see $path"
}

# Block instances lie in the core, fixed and apart, on the manufacturing grid
# and with an edge on the site and row grid
proc check_macros {{site_grid 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name not fixed"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {$x % $grid || $y % $grid} {
      lappend faults "$name off the manufacturing grid"
    }
    set x_on_grid [expr {($x - [$core xMin]) % $site_width == 0 || ([$box xMax] - [$core xMin]) % $site_width == 0}]
    set y_on_grid [expr {($y - [$core yMin]) % $row_height == 0 || ([$box yMax] - [$core yMin]) % $row_height == 0}]
    if {$site_grid && !($x_on_grid && $y_on_grid)} {
      lappend faults "$name off the placement grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {$x < $x2 && $x1 < [$box xMax] && $y < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x $y [$box xMax] [$box yMax]]
  }
  flow_check macros_legal [expr {[llength $faults] == 0}] \
    "[llength $boxes] macros [join $faults {, }]"
}

# Every supply pin is on a net, and each supply net is one connected grid
proc check_supplies {nets {before_placement 0}} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  flow_check supply_pins [expr {[llength $open] == 0}] \
    "[llength $open] unconnected [lrange $open 0 9]"
  foreach net $nets {
    set options [expr {$before_placement ? "-floorplanning" : ""}]
    set ok [expr {![catch {check_power_grid -net $net {*}$options} message]}]
    flow_check grid_$net $ok [expr {$ok ? "connected" : $message}]
  }
}

# Router markers in a report of detailed_route -check_only
proc router_markers {path} {
  detailed_route -check_only -output_drc $path
  set file [open $path]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  flow_check router_markers [expr {$count == 0}] "$count markers, see $path"
  return $count
}
