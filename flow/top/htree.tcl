# ric_top clock trunk and H-tree
#
# The clock port drives a trunk of buffers up the spine's centre to a root
# buffer. The root drives the spine's own tree and an H-tree: a Metal5 bar
# across the spine's middle row, upright TopMetal1 bars near both spine
# edges, and one tap buffer on the row of each hard block's clock pin, at the
# spine edge that faces it. The upright bars are drawn here, each in the
# middle of a gap between two supply straps, and the router keeps them.
# Everything is found by query: the spine is the rows of the core, the blocks
# are the instances of block masters, the straps are the supply wires on
# TopMetal1, and the spine's tree is what the clock port drives when this
# script is sourced, once the blocks' clock pins are off the clock. It leaves
# the cells in htree_cells and the nets in htree_nets, and space_htree_nets
# gives the nets wide spacing.

set block [ord::get_db_block]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
set rows [lmap item $rows {lindex $item 1}]
set centre_row [expr {[llength $rows] / 2}]
set site_width [[[lindex $rows 0] getSite] getWidth]

# One clock buffer, fixed on a row at the spine's west edge, east edge or centre
proc place_clock_buffer {name master_name row_index where} {
  set master [[ord::get_db] findMaster $master_name]
  set row [lindex $::rows $row_index]
  set box [$row getBBox]
  set width [$master getWidth]
  switch $where {
    west {set x [$box xMin]}
    east {set x [expr {[$box xMax] - $width}]}
    centre {
      set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
      set x [expr {[$box xMin] + ($x - [$box xMin]) / $::site_width * $::site_width}]
    }
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc drive_net {name driver} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  return $net
}

proc row_of_y {y} {
  set index 0
  foreach row $::rows {
    if {$y >= [[$row getBBox] yMin] && $y < [[$row getBBox] yMax]} {
      return $index
    }
    incr index
  }
  error "htree: no row at y $y"
}

# Hard blocks by name, with their clock pins and the side of the spine that
# each stands on
set clock_net [[$block findBTerm clk] getNet]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set htree_taps {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  dict set htree_taps [$inst getName] [list $pin [expr {[[$inst getBBox] xMax] <= $die_middle ? "west" : "east"}]]
}
set spine_tops [$clock_net getITerms]
if {![dict size $htree_taps] || ![llength $spine_tops]} {
  error "htree: [dict size $htree_taps] blocks and [llength $spine_tops] spine tree tops on the clock"
}

# Trunk from the port up the spine's centre to the root, its buffers evenly
# spaced from the first row
set htree_cells {}
set htree_nets {}
set net $clock_net
for {set index 0} {$index < $htree_trunk_buffers} {incr index} {
  set row_index [expr {$index * ($centre_row - 1) / $htree_trunk_buffers}]
  set buffer [place_clock_buffer clk_trunk_${index}_buffer $htree_buffer $row_index centre]
  [$buffer findITerm A] connect $net
  set net [drive_net clk_trunk_$index $buffer]
  lappend htree_cells $buffer
  lappend htree_nets $net
}
set root [place_clock_buffer clk_root_buffer $htree_buffer [expr {$centre_row - 1}] centre]
[$root findITerm A] connect $net
set root_net [drive_net clk_root $root]
lappend htree_cells $root
lappend htree_nets $root_net

# Bar across the spine's middle row, and a buffer at each of its ends
set htree_root [place_clock_buffer clk_htree_buffer $htree_buffer $centre_row centre]
[$htree_root findITerm A] connect $root_net
set bar_net [drive_net clk_htree $htree_root]
lappend htree_cells $htree_root
lappend htree_nets $bar_net
set edge_nets {}
foreach side {west east} {
  set buffer [place_clock_buffer clk_htree_${side}_buffer $htree_buffer $centre_row $side]
  [$buffer findITerm A] connect $bar_net
  dict set edge_nets $side [drive_net clk_htree_$side $buffer]
  lappend htree_cells $buffer
}

# One tap a block, on the row of its clock pin
set tap_nets {}
dict for {name tap} $htree_taps {
  lassign $tap pin side
  set box [$pin getBBox]
  set buffer [place_clock_buffer clk_tap_${name}_buffer $htree_buffer [row_of_y [expr {([$box yMin] + [$box yMax]) / 2}]] $side]
  [$buffer findITerm A] connect [dict get $edge_nets $side]
  set net [drive_net clk_tap_$name $buffer]
  $pin connect $net
  lappend htree_cells $buffer
  lappend tap_nets $net
}
set htree_nets [concat $htree_nets [dict values $edge_nets] $tap_nets]

# The spine's tree hangs off the root
foreach iterm $spine_tops {
  $iterm disconnect
  $iterm connect $root_net
}
global_connect

puts "Trunk and H-tree"
foreach inst $htree_cells {
  lassign [$inst getLocation] x y
  puts [format "  %-18s %-14s x %8.2f y %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
    [expr {$y / double([[ord::get_db_tech] getDbUnitsPerMicron])}] [$inst getOrient]]
}
detailed_placement

# Access point of a buffer pin: on the Metal2 and Metal3 tracks, with the
# Via1 pad inside one of the pin's Metal1 shapes, and nearest to x_target
proc pin_access {iterm x_target} {
  set tech [ord::get_db_tech]
  set pad [[$tech findVia Via1_XY] getBBox]
  set x_grid [[$::block findTrackGrid [$tech findLayer Metal2]] getGridX]
  set y_grid [[$::block findTrackGrid [$tech findLayer Metal3]] getGridY]
  set x_pitch [expr {[lindex $x_grid 1] - [lindex $x_grid 0]}]
  set y_pitch [expr {[lindex $y_grid 1] - [lindex $y_grid 0]}]
  set transform [[$iterm getInst] getTransform]
  set best {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "Metal1"} continue
      set rect [odb::Rect]
      $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      $transform apply $rect
      set x_low [expr {[$rect xMin] - [$pad xMin]}]
      set x_high [expr {[$rect xMax] - [$pad xMax]}]
      set y_low [expr {[$rect yMin] - [$pad yMin]}]
      set y_high [expr {[$rect yMax] - [$pad yMax]}]
      set y [expr {[lindex $y_grid 0] + int(ceil(double($y_low - [lindex $y_grid 0]) / $y_pitch)) * $y_pitch}]
      if {$y > $y_high} continue
      set x [expr {[lindex $x_grid 0] + int(ceil(double($x_low - [lindex $x_grid 0]) / $x_pitch)) * $x_pitch}]
      for {} {$x <= $x_high} {incr x $x_pitch} {
        set distance [expr {abs($x - $x_target)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
  }
  if {![llength $best]} {
    error "htree: no access point on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lrange $best 1 2]
}

# Metal5 jogs of an edge net whose bar stands at x
proc jog_length {net x} {
  set length 0
  foreach iterm [$net getITerms] {
    incr length [expr {abs([lindex [pin_access $iterm $x] 0] - $x)}]
  }
  return $length
}

# Gaps that hold a bar between two neighbouring supply straps of the spine on
# TopMetal1 that span y_low to y_high, west to east, as {track low high}: the
# track nearest the gap's middle and the straps' facing edges
proc strap_gaps {y_low y_high} {
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set spine_low [tcl::mathfunc::min {*}[lmap row $::rows {[$row getBBox] xMin}]]
  set spine_high [tcl::mathfunc::max {*}[lmap row $::rows {[$row getBBox] xMax}]]
  set straps {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        if {[$box yMin] > $y_low || [$box yMax] < $y_high} continue
        if {[$box xMax] < $spine_low || [$box xMin] > $spine_high} continue
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps [lsort -integer -index 0 -unique $straps]
  set tracks [[$::block findTrackGrid $layer] getGridX]
  set gaps {}
  foreach left [lrange $straps 0 end-1] right [lrange $straps 1 end] {
    set low [lindex $left 1]
    set high [lindex $right 0]
    if {$high - $low < [$layer getWidth] + 2 * [$layer getSpacing]} continue
    set nearest [lindex $tracks 0]
    foreach x $tracks {
      if {abs(2 * $x - $low - $high) < abs(2 * $nearest - $low - $high)} {
        set nearest $x
      }
    }
    lappend gaps [list $nearest $low $high]
  }
  return $gaps
}

# Upright bar of an edge net with its Metal5 jogs and via stacks to the pins
# of the edge buffer and both tap buffers, as fixed wire
proc draw_edge_net {net x} {
  set tech [ord::get_db_tech]
  set stack {Via1_XY Via2_YX Via3_XY Via4_YX}
  set taps {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_access $iterm $x] source_x source_y
    } else {
      lappend taps [pin_access $iterm $x]
    }
  }
  lassign [lsort -integer -index 1 $taps] south north
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer Metal1] FIXED
  $encoder addPoint {*}$south
  foreach via $stack {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder addPoint $x [lindex $south 1]
  $encoder addTechVia [$tech findVia TopVia1EWNS]
  set junction [$encoder addPoint $x $source_y]
  $encoder addPoint $x [lindex $north 1]
  $encoder addTechVia [$tech findVia TopVia1EWNS]
  $encoder addPoint {*}$north
  foreach via [lreverse $stack] {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder newPath $junction FIXED
  $encoder addTechVia [$tech findVia TopVia1EWNS]
  $encoder addPoint $source_x $source_y
  foreach via [lreverse $stack] {
    $encoder addTechVia [$tech findVia $via]
  }
  $encoder end
  return [list [lindex $south 1] [lindex $north 1]]
}

# Upright bars. Left to the router, a bar takes any free track, and the one
# along the spine's east edge has a strap on one side only and the
# partition's abstract on the other. It extracts about 13% less capacitance
# a micron than a bar between two straps, which made the east taps 19 ps
# early in release 1.3.1. Each bar therefore stands in the middle of one of
# the two strap gaps nearest its spine edge, where fewer of the spine's
# wires cross under it than further in, and of those we take the pair whose
# jogs differ least. The router keeps only the default spacing from a fixed
# wire, so TopMetal1 blockages fill the rest of both gaps, and each bar has
# the two straps alone beside it.
set tap_ys {}
foreach net [dict values $edge_nets] {
  foreach iterm [$net getITerms] {
    lappend tap_ys [[$iterm getBBox] yMin] [[$iterm getBBox] yMax]
  }
}
set gaps [strap_gaps [tcl::mathfunc::min {*}$tap_ys] [tcl::mathfunc::max {*}$tap_ys]]
set root_x [expr {([[$root getBBox] xMin] + [[$root getBBox] xMax]) / 2}]
set west_gaps {}
set east_gaps {}
foreach gap $gaps {
  if {[lindex $gap 0] < $root_x} {
    lappend west_gaps $gap
  } elseif {[lindex $gap 0] > $root_x} {
    lappend east_gaps $gap
  }
}
set west_gaps [lrange $west_gaps 0 1]
set east_gaps [lrange $east_gaps end-1 end]
set bar_choice {}
foreach west_gap $west_gaps {
  set west_x [lindex $west_gap 0]
  set west_jog [jog_length [dict get $edge_nets west] $west_x]
  foreach east_gap $east_gaps {
    set east_x [lindex $east_gap 0]
    set east_jog [jog_length [dict get $edge_nets east] $east_x]
    set key [list [expr {abs($west_jog - $east_jog)}] [expr {$west_jog + $east_jog}]]
    if {![llength $bar_choice] || [lindex $key 0] < [lindex $bar_choice 0]
        || ([lindex $key 0] == [lindex $bar_choice 0] && [lindex $key 1] < [lindex $bar_choice 1])} {
      set bar_choice [concat $key [list [dict create west $west_gap east $east_gap] [dict create west $west_jog east $east_jog]]]
    }
  }
}
if {![llength $bar_choice]} {
  error "htree: no strap gap on each side of the root among [llength $gaps] gaps"
}
lassign [lrange $bar_choice 2 end] bar_gaps bar_jogs

set top_layer [[ord::get_db_tech] findLayer TopMetal1]
set bar_half_width [expr {[$top_layer getWidth] / 2}]
set bar_spacing [$top_layer getSpacing]
foreach side {west east} {
  lassign [dict get $bar_gaps $side] x low high
  lassign [draw_edge_net [dict get $edge_nets $side] $x] y_low y_high
  set y_low [expr {$y_low - $bar_half_width}]
  set y_high [expr {$y_high + $bar_half_width}]
  odb::dbObstruction_create $block $top_layer $low $y_low [expr {$x - $bar_half_width - $bar_spacing}] $y_high
  odb::dbObstruction_create $block $top_layer [expr {$x + $bar_half_width + $bar_spacing}] $y_low $high $y_high
  puts [format "Upright bar %s: x %.2f between straps at %.2f and %.2f, jogs %.2f um" $side \
    [expr {$x / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] \
    [expr {[dict get $bar_jogs $side] / double($dbu)}]]
}

# Three times the spacing on the scripted nets, so that their neighbours load
# the four branches alike
proc space_htree_nets {} {
  create_ndr -name htree_spacing -spacing {Metal5:TopMetal1 *3}
  foreach net $::htree_nets {
    assign_ndr -ndr htree_spacing -net [$net getName]
  }
}
