# ric_top clock trunk and H-tree
#
# The clock port drives a trunk of buffers up the spine's centre to a root
# buffer. The root drives the spine's own tree and an H-tree: a Metal5 bar
# across the spine's middle row, upright TopMetal1 bars along both spine
# edges, and one tap buffer on the row of each hard block's clock pin, at the
# spine edge that faces it. Everything is found by query: the spine is the
# rows of the core, the blocks are the instances of block masters, and the
# spine's tree is what the clock port drives when this script is sourced, once
# the blocks' clock pins are off the clock. It leaves the cells in
# htree_cells and the nets in htree_nets, and space_htree_nets gives the nets
# wide spacing.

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

# Three times the spacing on the scripted nets, so that their neighbours load
# the four branches alike
proc space_htree_nets {} {
  create_ndr -name htree_spacing -spacing {Metal5:TopMetal1 *3}
  foreach net $::htree_nets {
    assign_ndr -ndr htree_spacing -net [$net getName]
  }
}
