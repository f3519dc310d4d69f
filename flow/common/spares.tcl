# Spare cell groups on a grid, fixed before global placement

# Tie cells of the spares' constant pins, by value
set spare_ties {high {sg13g2_tiehi L_HI} low {sg13g2_tielo L_LO}}

namespace eval spare {
  variable ys {}
  variable orients {}
  variable pieces {}
  variable free {}
  variable boxes {}
  variable height 0
  variable site 0
  variable origin 0
  variable width 0
  variable spare_width 0
}

# A group's cells on two rows, widest first into the shorter row, then a tie
# of each value likewise: per row a list of {name master value}, with the
# value empty for a spare cell. Names are the masters' without the library
# prefix and the drive strength (sg13g2_nand2_2 gives nand2).
proc spare::layout {group} {
  set db [ord::get_db]
  set cells {}
  foreach {master_name count} $group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set name [join [lrange [split $master_name _] 1 end-1] _]
    if {$name eq ""} {
      set name $master_name
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [$master getWidth] $name $master_name ""]
    }
  }
  set ties {}
  dict for {value tie} $::spare_ties {
    set master_name [lindex $tie 0]
    lappend ties [list [[$db findMaster $master_name] getWidth] tie $master_name $value]
  }
  set rows {{} {}}
  set widths {0 0}
  foreach cell [concat [lsort -integer -decreasing -index 0 $cells] $ties] {
    set row [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
    lset rows $row end+1 [lrange $cell 1 end]
    lset widths $row [expr {[lindex $widths $row] + [lindex $cell 0]}]
  }
  return $rows
}

# Rows by height, south to north, with their pieces and free intervals in dbu
proc spare::load_rows {} {
  variable ys
  variable orients
  variable pieces
  variable free
  variable height
  variable site
  variable origin
  set by_y {}
  set orient_of {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set origin [expr {[$box xMin] % $site}]
    dict lappend by_y [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orient_of [$box yMin] [$row getOrient]
  }
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] xMin] % $site != $origin} {
      error "spares: row [$row getName] is off the site grid of the others"
    }
  }
  set ys [lsort -integer [dict keys $by_y]]
  set orients [lmap y $ys {dict get $orient_of $y}]
  set pieces [lmap y $ys {lsort -integer -index 0 [dict get $by_y $y]}]
  set free $pieces
}

proc spare::subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend result $interval
      continue
    }
    if {$start < $low} {
      lappend result [list $start $low]
    }
    if {$high < $end} {
      lappend result [list $high $end]
    }
  }
  return $result
}

proc spare::overlap {first second} {
  set result {}
  set i 0
  set j 0
  while {$i < [llength $first] && $j < [llength $second]} {
    lassign [lindex $first $i] start_1 end_1
    lassign [lindex $second $j] start_2 end_2
    set start [expr {max($start_1, $start_2)}]
    set end [expr {min($end_1, $end_2)}]
    if {$start < $end} {
      lappend result [list $start $end]
    }
    if {$end_1 < $end_2} {
      incr i
    } else {
      incr j
    }
  }
  return $result
}

# Take a box out of the free intervals of every row it touches
proc spare::take {x0 y0 x1 y1} {
  variable ys
  variable free
  variable height
  set k [expr {[lsearch -integer -sorted -bisect $ys [expr {$y0 - $height}]] + 1}]
  for {} {$k < [llength $ys] && [lindex $ys $k] < $y1} {incr k} {
    lset free $k [subtract [lindex $free $k] $x0 $x1]
  }
}

# Nearest free place of a group to a target centre, no farther than the
# given distances on each axis: {row_index x distance}, or {} where none fits
proc spare::fit {target_x target_y reach_x reach_y} {
  variable ys
  variable free
  variable height
  variable site
  variable origin
  variable width
  set best {}
  set k [expr {max(0, [lsearch -integer -sorted -bisect $ys [expr {$target_y - $height - $reach_y}]])}]
  for {} {$k < [llength $ys] - 1} {incr k} {
    set y [lindex $ys $k]
    if {$y + $height - $target_y > $reach_y} break
    set dy [expr {abs($y + $height - $target_y)}]
    if {$dy > $reach_y || [lindex $ys $k+1] != $y + $height} continue
    foreach interval [overlap [lindex $free $k] [lindex $free $k+1]] {
      lassign $interval start end
      set low [expr {$origin + ($start - $origin + $site - 1) / $site * $site}]
      set high [expr {$origin + ($end - $width - $origin) / $site * $site}]
      if {$high < $low} continue
      set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / double($site)) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set dx [expr {abs($x + $width / 2.0 - $target_x)}]
      if {$dx > $reach_x} continue
      if {$best eq "" || $dx + $dy < [lindex $best 2]} {
        set best [list $k $x [expr {$dx + $dy}]]
      }
    }
  }
  return $best
}

# Claim a place for a group and keep its bounding box
proc spare::claim {k x} {
  variable ys
  variable height
  variable width
  variable spare_width
  variable boxes
  set y [lindex $ys $k]
  take $x $y [expr {$x + $width}] [expr {$y + 2 * $height}]
  lappend boxes [list $x $y [expr {$x + $spare_width}] [expr {$y + 2 * $height}] $k]
}

# A site centre farther than reach (Manhattan) from every group's bounding
# box, as {x y}, or {} where there is none. Every site of every row counts.
proc spare::far_site {reach} {
  variable ys
  variable pieces
  variable boxes
  variable height
  variable site
  foreach y $ys segments $pieces {
    set middle [expr {$y + $height / 2}]
    set covers {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set left [expr {$reach - max(0, $y0 - $middle, $middle - $y1)}]
      if {$left >= 0} {
        lappend covers [list [expr {$x0 - $left}] [expr {$x1 + $left}]]
      }
    }
    set covers [lsort -integer -index 0 $covers]
    foreach segment $segments {
      lassign $segment start end
      set centre [expr {$start + $site / 2}]
      set last [expr {$end - $site / 2}]
      foreach cover $covers {
        lassign $cover low high
        if {$high < $centre} continue
        if {$low > $centre} break
        set centre [expr {$centre + (($high - $centre) / $site + 1) * $site}]
        if {$centre > $last} break
      }
      if {$centre <= $last} {
        return [list $centre $middle]
      }
    }
  }
  return {}
}

# Distance of the farthest site from the groups, in dbu to within 10 dbu,
# given that no site lies beyond limit: {distance x y}
proc spare::farthest {limit} {
  set low 0
  set high $limit
  while {$high - $low > 10} {
    set middle [expr {($low + $high) / 2}]
    if {[far_site $middle] eq ""} {
      set high $middle
    } else {
      set low $middle
    }
  }
  return [list $high {*}[far_site $low]]
}

# Sites of the top's trunk and H-tree buffers, each grown by margin (um) on
# both sides and by margin_rows rows above and below, as boxes in um. The
# buffers are placed at the clock stage, so their sites are worked out here
# by the same rules as the H-tree script: trunk buffers at the centre of rows
# index * (middle - 1) / trunk_buffers, the root and the H-tree buffer at the
# centre of the rows below and at the middle, the bar's end buffers at both
# ends of the middle row, and one tap buffer per hard block at the spine edge
# that faces it, on the row of its clock pin. A change to those rules must be
# made in both places.
proc htree_keepouts {buffer_master trunk_buffers margin margin_rows} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  set rows [lmap item $rows {lindex $item 1}]
  set centre_row [expr {[llength $rows] / 2}]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set width [[[ord::get_db] findMaster $buffer_master] getWidth]

  set sites {}
  for {set index 0} {$index < $trunk_buffers} {incr index} {
    lappend sites [list [expr {$index * ($centre_row - 1) / $trunk_buffers}] centre]
  }
  lappend sites [list [expr {$centre_row - 1}] centre] [list $centre_row centre] \
    [list $centre_row west] [list $centre_row east]

  # Tap rows
  set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {$pin eq "NULL"} {
      error "htree_keepouts: [$inst getName] has no clk pin"
    }
    set y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
    set tap_row ""
    foreach row $rows index [lsearch -all $rows *] {
      if {$y >= [[$row getBBox] yMin] && $y < [[$row getBBox] yMax]} {
        set tap_row $index
        break
      }
    }
    if {$tap_row eq ""} {
      error "htree_keepouts: no row at the clock pin of [$inst getName]"
    }
    lappend sites [list $tap_row [expr {[[$inst getBBox] xMax] <= $die_middle ? "west" : "east"}]]
  }

  set boxes {}
  foreach site $sites {
    lassign $site index where
    set box [[lindex $rows $index] getBBox]
    switch $where {
      west {set x [$box xMin]}
      east {set x [expr {[$box xMax] - $width}]}
      centre {
        set x [expr {([$box xMin] + [$box xMax] - $width) / 2}]
        set x [expr {[$box xMin] + ($x - [$box xMin]) / $site_width * $site_width}]
      }
    }
    lappend boxes [list \
      [expr {$x / double($dbu) - $margin}] \
      [expr {([$box yMin] - $margin_rows * $row_height) / double($dbu)}] \
      [expr {($x + $width) / double($dbu) + $margin}] \
      [expr {([$box yMax] + $margin_rows * $row_height) / double($dbu)}]]
  }
  return $boxes
}

# Spare groups of the cells in group (master and count pairs) on a grid of
# pitch {x y} (um) through the core's centre moved
# by offset {x y}, so that every site lies within reach (um, Manhattan, from
# the site's centre to the group's bounding box) of a group. Each grid point
# takes the nearest free place within half a pitch, and a group is added
# wherever the grid leaves a site out of reach. Groups keep off every placed
# cell, blockage, region and keep-out box (um). The flop is clocked by the
# net of clock_port and enabled by that of enable_port.
# Returns {groups added farthest_um}.
proc place_spares {group pitch offset reach clock_port enable_port {keepouts {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set spare::boxes {}
  spare::load_rows

  # Footprint
  set layout [spare::layout $group]
  set row_widths {}
  set spare_widths {}
  foreach cells $layout {
    set widths [lmap cell $cells {[$db findMaster [lindex $cell 1]] getWidth}]
    lappend row_widths [tcl::mathop::+ 0 {*}$widths]
    lappend spare_widths [tcl::mathop::+ 0 {*}[lmap cell $cells width $widths {
      expr {[lindex $cell 2] eq "" ? $width : 0}
    }]]
  }
  set spare::width [tcl::mathfunc::max {*}$row_widths]
  set spare::spare_width [tcl::mathfunc::max {*}$spare_widths]

  # Obstacles
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    lassign {0 0 0 0} left bottom right top
    if {[set halo [$inst getHalo]] ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
    }

    # A halo is given in the master's frame
    if {[$inst getOrient] in {MY R180}} {
      lassign [list $right $left] left right
    }
    if {[$inst getOrient] in {MX R180}} {
      lassign [list $top $bottom] bottom top
    }
    spare::take [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      spare::take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach keepout $keepouts {
    spare::take {*}[lmap value $keepout {expr {round($value * $dbu)}}]
  }

  # Grid points
  lassign [lmap value $pitch {expr {round($value * $dbu)}}] pitch_x pitch_y
  lassign [lmap value $offset {expr {round($value * $dbu)}}] offset_x offset_y
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2 + $offset_x}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2 + $offset_y}]
  set first_x [expr {$centre_x - ($centre_x - [$core xMin] + $pitch_x / 2) / $pitch_x * $pitch_x}]
  set first_y [expr {$centre_y - ($centre_y - [$core yMin] + $pitch_y / 2) / $pitch_y * $pitch_y}]
  set on_grid 0
  for {set y $first_y} {$y <= [$core yMax] + $pitch_y / 2} {incr y $pitch_y} {
    for {set x $first_x} {$x <= [$core xMax] + $pitch_x / 2} {incr x $pitch_x} {
      set place [spare::fit $x $y [expr {$pitch_x / 2}] [expr {$pitch_y / 2}]]
      if {$place eq ""} continue
      lassign $place k place_x
      set place_y [expr {[lindex $spare::ys $k] + $spare::height}]
      set place_x [expr {$place_x + $spare::width / 2}]
      set crowded 0
      foreach box $spare::boxes {
        lassign $box x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $place_x) < $pitch_x / 2 && abs(($y0 + $y1) / 2 - $place_y) < $pitch_y / 2} {
          set crowded 1
          break
        }
      }
      if {$crowded} continue
      spare::claim $k [lindex $place 1]
      incr on_grid
    }
  }

  # Groups where the grid leaves sites out of reach, such as beside keep-outs
  set reach_dbu [expr {round($reach * $dbu)}]
  set added 0
  while {[set site [spare::far_site $reach_dbu]] ne ""} {
    lassign $site x y
    set place [spare::fit $x $y $reach_dbu $reach_dbu]
    if {$added >= 100} {
      error "spares: over 100 groups added to the grid, which leaves too much out of reach"
    }
    if {$place eq "" || [lindex $place 2] > $reach_dbu} {
      error [format "spares: no free place for a group within %.1f um of the site at (%.2f, %.2f)" \
        $reach [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    spare::claim {*}[lrange $place 0 1]
    incr added
  }

  # Cells, numbered south to north and west to east
  set places [lsort -integer -index 4 [lsort -integer -index 0 $spare::boxes]]
  set clock_net [[$block findBTerm $clock_port] getNet]
  if {$clock_net eq "NULL"} {
    error "spares: port $clock_port has no net"
  }
  set enable_net [port_net $enable_port]
  set gates {}
  set digits [string length [expr {max(10, [llength $places] - 1)}]]
  foreach place $places number [lsearch -all $places *] {
    lassign $place x0 y0 x1 y1 k
    set group_name spare_[format %0${digits}d $number]
    set nets {}
    foreach value [dict keys $::spare_ties] {
      dict set nets $value [odb::dbNet_create $block ${group_name}_$value]
    }
    set counts {}
    foreach cells $layout row [list $k [expr {$k + 1}]] {
      set x $x0
      set y [lindex $spare::ys $row]
      foreach cell $cells {
        lassign $cell kind master_name value
        set master [$db findMaster $master_name]

        # Ties are left free for the tie step
        if {$value ne ""} {
          set inst [odb::dbInst_create $block $master tie_${value}_$group_name]
          [$inst findITerm [lindex [dict get $::spare_ties $value] 1]] connect [dict get $nets $value]
          set status PLACED
        } else {
          set index [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
          dict set counts $kind [expr {$index + 1}]
          set inst [odb::dbInst_create $block $master ${group_name}_${kind}_$index]
          set status FIRM
          if {[$master findMTerm CLK] ne "NULL"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $enable_net
            [$inst findITerm D] connect [dict get $nets low]
            [$inst findITerm RESET_B] connect [dict get $nets high]
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal]} {
                $iterm connect [dict get $nets low]
              }
            }
            lappend gates [$inst getName]
          }
        }
        $inst setOrient [lindex $spare::orients $row]
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        set x [expr {$x + [$master getWidth]}]
      }
    }
  }

  # Gates only, because repair and buffer removal must leave them alone but
  # the clock tree builder must connect the flop
  set_dont_touch [get_cells $gates]

  lassign [spare::farthest $reach_dbu] farthest x y
  set farthest [expr {$farthest / double($dbu)}]
  puts [format "Spare cells: %d groups of %d cells, %d on a %s um grid and %d added, farthest site %.1f um from a group at (%.2f, %.2f)" \
    [llength $places] [tcl::mathop::+ {*}[lmap {master count} $group {set count}]] $on_grid [join $pitch " x "] $added $farthest \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return [list [llength $places] $added $farthest]
}
