# Wire shapes of a routed level's clock nets, for the fill's keep-out

read_db $::env(IN_DB)
foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Buffers and inverters pass the clock on from any input, clock gates only
# from their clock pin. Registers, macros and partitions end the trace.
set passes {}
proc passes_clock {master pin} {
  set key $master/$pin
  if {[dict exists $::passes $key]} {
    return [dict get $::passes $key]
  }
  set pass 0
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] == 1} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set pass 1
    } elseif {[get_property $cell is_integrated_clock_gating_cell]} {
      set pass [get_property [get_lib_pins */$master/$pin] is_clock]
    }
  }
  dict set ::passes $key $pass
  return $pass
}

# Trace from the clock port
set port [$block findBTerm $::env(CLOCK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "ERROR no clock port $::env(CLOCK_PORT) in [$block getName]"
  exit 1
}
set nets [dict create [[$port getNet] getName] [$port getNet]]
set front [list [$port getNet]]
set drivers {port 1 repeater 0 gate 0}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![passes_clock $master [[$iterm getMTerm] getName]]} continue
      foreach output [$inst getITerms] {
        set out_net [$output getNet]
        if {![$output isOutputSignal] || $out_net eq "NULL" || [dict exists $nets [$out_net getName]]} continue
        dict set nets [$out_net getName] $out_net
        lappend next $out_net
        set kind [expr {[get_property [get_lib_cells */$master] is_integrated_clock_gating_cell] ? "gate" : "repeater"}]
        dict incr drivers $kind
      }
    }
  }
  set front $next
}

# The trace must find exactly the nets that the layout marks as clock
set typed 0
set untraced {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr typed
    if {![dict exists $nets [$net getName]]} {
      lappend untraced [$net getName]
    }
  }
}
set traced [dict size $nets]
puts "clock nets of [$block getName]: $traced traced from $::env(CLOCK_PORT)\
  ([dict get $drivers repeater] driven by buffers and inverters, [dict get $drivers gate] by clock gates), $typed of signal type clock"
if {[llength $untraced] > 0 || $traced != $typed} {
  puts "ERROR trace and signal type differ: [llength $untraced] clock nets not traced [lrange $untraced 0 9]"
  exit 1
}

# Against the clock tree's own reports: the tree's subnet count, or the
# scripted tree's net names
foreach report $::env(CLOCK_REPORTS) {
  set text [read [set file [open $report]]]
  close $file
  if {[regexp {Total number of Clock Subnets: (\d+)} $text -> subnets]} {
    if {[dict get $drivers repeater] < $subnets} {
      puts "ERROR $report: $subnets tree subnets, only [dict get $drivers repeater] traced nets driven by buffers and inverters"
      exit 1
    }
    puts "$report: $subnets subnets in the tree, [dict get $drivers repeater] traced nets driven by buffers and inverters"
  } else {
    set names [lmap line [lrange [split [string trim $text] "\n"] 1 end] {lindex $line 0}]
    set missing {}
    foreach name $names {
      if {![dict exists $nets $name]} {
        lappend missing $name
      }
    }
    if {[llength $names] == 0 || [llength $missing] > 0} {
      puts "ERROR $report: [llength $names] nets, not traced: $missing"
      exit 1
    }
    puts "$report: [llength $names] nets, all traced"
  }
}

# One line a shape: layer and box in database units. Vias give one box on
# each routing layer they touch, pins their own boxes.
proc box_line {out layer x1 y1 x2 y2} {
  if {[$layer getType] eq "ROUTING"} {
    puts $out "[$layer getName] $x1 $y1 $x2 $y2"
  }
}

set out [open $::env(CLOCK_SHAPES) w]
puts $out "units $dbu"
set shape [odb::dbShape]
set count 0
foreach name [lsort [dict keys $nets]] {
  set net [dict get $nets $name]
  puts $out "net $name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      incr count
      if {![$shape isVia]} {
        box_line $out [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      set dx [expr {[$shape xMin] - [$origin xMin]}]
      set dy [expr {[$shape yMin] - [$origin yMin]}]
      foreach box [$via getBoxes] {
        box_line $out [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr count
      if {[$box isVia]} {
        puts "ERROR special via on clock net $name is not read"
        exit 1
      }
      box_line $out [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr count
        box_line $out [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
close $out
puts "$count wire, via and pin shapes of $traced clock nets in $::env(CLOCK_SHAPES)"
