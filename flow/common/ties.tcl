# Shared tie cells

# Tie cells by value
namespace eval ties {
  variable cells {lo sg13g2_tielo hi sg13g2_tiehi}
}

proc ties::output_pin {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $mterm
    }
  }
  error "[$master getName] has no output"
}

# Free spans of every row, by row index. Placed cells, hard blockages, halos
# and regions are all taken out, so that a tie lands on a site that
# legalization has no reason to move it from.
proc ties::free_spans {block tie_width} {
  variable rows
  variable spans
  variable site_width
  variable row_height
  variable row_base
  array unset rows
  array unset spans
  set row_list [$block getRows]
  set site [[lindex $row_list 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_base [tcl::mathfunc::min {*}[lmap row $row_list {lindex [$row getOrigin] 1}]]

  # Occupied boxes
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Occupied intervals by row
  array set taken {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set first [expr {($y0 - $row_base) / $row_height}]
    set last [expr {($y1 - $row_base + $row_height - 1) / $row_height - 1}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend taken($index) [list $x0 $x1]
    }
  }

  # Free spans on the site grid
  foreach row $row_list {
    lassign [$row getOrigin] origin y
    set index [expr {($y - $row_base) / $row_height}]
    set rows($index) [list $y [$row getOrient]]
    set row_end [[$row getBBox] xMax]
    set cursor [[$row getBBox] xMin]
    set intervals {}
    if {[info exists taken($index)]} {
      set intervals [lsort -integer -index 0 $taken($index)]
    }
    lappend intervals [list $row_end $row_end]
    foreach interval $intervals {
      lassign $interval x0 x1
      if {$x0 > $cursor} {
        set start [expr {$origin + ($cursor - $origin + $site_width - 1) / $site_width * $site_width}]
        set end [expr {$origin + (min($x0, $row_end) - $origin) / $site_width * $site_width}]
        if {$end - $start >= $tie_width} {
          lappend spans($index) [list $start $end]
        }
      }
      set cursor [expr {max($cursor, $x1)}]
      if {$cursor >= $row_end} break
    }
  }
  foreach index [array names spans] {
    set spans($index) [lsort -integer -index 0 $spans($index)]
  }
}

# The free site nearest to all the pins, as {distance row x}, where distance
# is the largest Manhattan distance from a pin to the tie's output pin.
# Returns nothing when no free site lies within the radius of every pin.
# offsets gives the tie's output pin by row orientation.
proc ties::best_site {pins radius offsets tie_width} {
  variable rows
  variable spans
  variable site_width
  variable row_height
  variable row_base
  set pin_ys [lmap pin $pins {lindex $pin 1}]
  set y_low [expr {[tcl::mathfunc::max {*}$pin_ys] - $radius}]
  set y_high [expr {[tcl::mathfunc::min {*}$pin_ys] + $radius}]
  if {$y_low > $y_high} {
    return {}
  }
  set best {}
  set first [expr {($y_low - $row_base) / $row_height - 1}]
  set last [expr {($y_high - $row_base) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![info exists spans($index)]} continue
    lassign $rows($index) y orient
    lassign [dict get $offsets $orient] dx dy
    set tie_y [expr {$y + $dy}]

    # Any tie x in [high - radius, low + radius] reaches every pin
    set high -Inf
    set low Inf
    foreach pin $pins {
      lassign $pin x pin_y
      set vertical [expr {abs($tie_y - $pin_y)}]
      set high [expr {max($high, $x + $vertical)}]
      set low [expr {min($low, $x - $vertical)}]
    }
    if {$high - $low > 2 * $radius} continue
    set left [expr {$high - $radius - $dx}]
    set right [expr {$low + $radius - $dx}]
    set target [expr {($high + $low) / 2 - $dx}]

    set position [expr {max(0, [lsearch -sorted -integer -index 0 -bisect $spans($index) $left])}]
    foreach span [lrange $spans($index) $position end] {
      lassign $span start end
      if {$start > $right} break
      set from [expr {$start + (max($left, $start) - $start + $site_width - 1) / $site_width * $site_width}]
      set to [expr {$start + (min($right, $end - $tie_width) - $start) / $site_width * $site_width}]
      if {$from > $to} continue
      set x [expr {$start + round(double(min(max($target, $from), $to) - $start) / $site_width) * $site_width}]
      set x [expr {min(max($x, $from), $to)}]
      set distance [expr {max($x + $dx - $low, $high - $x - $dx)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $index $x]
      }
    }
  }
  return $best
}

proc ties::claim {index x tie_width} {
  variable spans
  set position [lsearch -sorted -integer -index 0 -bisect $spans($index) $x]
  lassign [lindex $spans($index) $position] start end
  set pieces {}
  if {$x - $start >= $tie_width} {
    lappend pieces [list $start $x]
  }
  if {$end - $x >= 2 * $tie_width} {
    lappend pieces [list [expr {$x + $tie_width}] $end]
  }
  set spans($index) [lreplace $spans($index) $position $position {*}$pieces]
}

# Clusters of at most max_fanout pins, each as {distance row x pins}. A
# cluster grows from the pin furthest from a free site (at an SRAM pin row,
# say), by that pin's nearest neighbours, while a free site still reaches
# them all within the radius. The distance is ranked in steps of a third of
# the radius, and pins within a step are taken from left to right, because a
# sweep packs the open cell rows into fewer ties than the exact order does.
proc ties::cluster {pins max_fanout radius offsets tie_width} {
  set bin_size [expr {2 * $radius}]
  set step [expr {$radius / 3}]
  set order {}
  array set bins {}
  set index 0
  foreach pin $pins {
    lassign $pin x y
    set site [best_site [list $pin] $radius $offsets $tie_width]
    set reach [expr {($site eq {} ? 2 * $radius : [lindex $site 0]) / $step}]
    lappend order [list $index $reach $x $y]
    lappend bins([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $index
    incr index
  }
  set order [lsort -integer -decreasing -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $order]]]

  set clusters {}
  set used [lrepeat [llength $pins] 0]
  foreach entry $order {
    lassign $entry seed reach seed_x seed_y
    if {[lindex $used $seed]} continue
    set members [list [lindex $pins $seed]]
    lset used $seed 1
    set site [best_site $members $radius $offsets $tie_width]

    # A pin out of reach of every free site gets a tie of its own, as near as can be
    set wider $radius
    while {$site eq {} && $wider < 64 * $radius} {
      set wider [expr {2 * $wider}]
      set site [best_site $members $wider $offsets $tie_width]
    }
    if {$site eq {}} {
      error "no free site for a tie near $seed_x $seed_y (database units)"
    }

    # Nearest unassigned pins first
    if {$wider == $radius} {
      set candidates {}
      set bin_x [expr {$seed_x / $bin_size}]
      set bin_y [expr {$seed_y / $bin_size}]
      foreach column [list [expr {$bin_x - 1}] $bin_x [expr {$bin_x + 1}]] {
        foreach line [list [expr {$bin_y - 1}] $bin_y [expr {$bin_y + 1}]] {
          if {![info exists bins($column,$line)]} continue
          foreach other $bins($column,$line) {
            if {[lindex $used $other]} continue
            lassign [lindex $pins $other] x y
            set span [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
            if {$span <= 2 * $radius} {
              lappend candidates [list $other $span]
            }
          }
        }
      }
      foreach candidate [lsort -integer -index 1 $candidates] {
        if {[llength $members] >= $max_fanout} break
        set other [lindex $candidate 0]
        set trial [best_site [concat $members [list [lindex $pins $other]]] $radius $offsets $tie_width]
        if {$trial ne {}} {
          lappend members [lindex $pins $other]
          lset used $other 1
          set site $trial
        }
      }
    }

    claim {*}[lrange $site 1 2] $tie_width
    lappend clusters [list {*}$site $members]
  }
  return $clusters
}

# Largest Manhattan distance from a tie's output pin to its loads' pins, in dbu
proc ties::farthest_load {output} {
  set box [$output getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq [$output getInst]} continue
    set box [$iterm getBBox]
    set farthest [expr {max($farthest, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
  }
  return $farthest
}

# Fix the ties that drive a pin of a macro. Such loads never move, but the
# rows along a macro's pin edge fill with the tree's buffers and the hold and
# timing repairs, whose legalization pushes small placed cells such as ties
# out of the pin channel, so that a tie planned there again after the tree
# may find no free site within reach. A fixed tie keeps its place, the
# legalizer moves the new cells around it, and share_ties keeps it for its
# macro pins. Returns the number of ties fixed.
proc fix_macro_ties {} {
  set block [ord::get_db_block]
  set fixed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni [dict values $ties::cells]} continue
    set net [[$inst findITerm [[ties::output_pin $master] getName]] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [[[$iterm getInst] getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        incr fixed
        break
      }
    }
  }
  return $fixed
}

# Replace the one-per-pin tie cells by shared ties of at most max_fanout
# pins, all within max_distance (um, Manhattan, load pin to the tie's output
# pin) once the ties are legalized. Clusters are planned to plan_distance,
# and the rest is left for legalization and later placement moves. The
# default keeps a quarter of max_distance for them.
proc share_ties {max_fanout max_distance {plan_distance {}} {checked 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$plan_distance eq {}} {
    set plan_distance [expr {0.75 * $max_distance}]
  }
  if {$plan_distance <= 0 || $plan_distance > $max_distance} {
    error "tie plan distance $plan_distance um is not within $max_distance um"
  }
  set radius [expr {round($plan_distance * $dbu)}]

  # Synchronizer first stages, whose D must stay on a tie
  set synchronizers {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm D] ne "NULL" && [fed_by_tie $inst]} {
      lappend synchronizers [$inst getName]
    }
  }

  # Constant pins, by tie value
  set values {}
  set held {}
  set tie_width 0
  foreach {value master_name} $ties::cells {
    set master [$db findMaster $master_name]
    dict set values $master_name $value
    dict set summary $value {pins 0 before 0 kept 0 fixed 0 after 0 distance 0.0 beyond 0 fixed_beyond 0}
    dict set pins $value {}
    set tie_width [expr {max($tie_width, [$master getWidth])}]
  }
  set fixed_beyond 0
  set fixed_farthest 0
  set tie_nets {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $values [$master getName]]} continue
    set value [dict get $values [$master getName]]
    set output [$inst findITerm [[ties::output_pin $master] getName]]
    set net [$output getNet]

    # A net with a port keeps its own tie
    if {$net ne "NULL" && [llength [$net getBTerms]]} {
      dict set summary $value kept [expr {[dict get $summary $value kept] + 1}]
      continue
    }

    # A fixed tie (fix_macro_ties) keeps its place and its macro loads, and
    # is judged where it stands. Its other loads may have moved: those now
    # beyond the plan's reach are shared again with the rest.
    if {[$inst getPlacementStatus] eq "FIRM" && $net ne "NULL"} {
      dict set summary $value fixed [expr {[dict get $summary $value fixed] + 1}]
      set box [$output getBBox]
      set tie_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set tie_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || [[$load getMaster] isBlock]} continue
        set box [$iterm getBBox]
        if {abs(([$box xMin] + [$box xMax]) / 2 - $tie_x) + abs(([$box yMin] + [$box yMax]) / 2 - $tie_y) <= $radius} continue
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend held $load
        }
        set box [$iterm getBBox]
        dict lappend pins $value [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
        $net setDoNotTouch 0
        $iterm disconnect
      }
      lappend tie_nets [$net getName]
      set distance [ties::farthest_load $output]
      set fixed_farthest [expr {max($fixed_farthest, $distance)}]
      dict set summary $value distance [expr {max([dict get $summary $value distance], $distance / double($dbu))}]
      if {$distance > $radius} {
        set loads [expr {[llength [$net getITerms]] - 1}]
        dict set summary $value fixed_beyond [expr {[dict get $summary $value fixed_beyond] + $loads}]
      }
      continue
    }
    dict set summary $value before [expr {[dict get $summary $value before] + 1}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue

        # Loads under dont_touch, such as spare gates, refuse a new net, so
        # they are released until their pins are on the shared tie
        if {[$load isDoNotTouch]} {
          $load setDoNotTouch 0
          lappend held $load
        }
        set box [$iterm getBBox]
        dict lappend pins $value [list [expr {([$box xMin] + [$box xMax]) / 2}] \
          [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
      }
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }

  ties::free_spans $block $tie_width

  # One tie a cluster, in the orientation of its row
  foreach {value master_name} $ties::cells {
    set master [$db findMaster $master_name]
    set output [ties::output_pin $master]
    set pin_box [$output getBBox]
    set dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [$master getWidth]
    set height [$master getHeight]
    set offsets [dict create R0 [list $dx $dy] MX [list $dx [expr {$height - $dy}]] \
      MY [list [expr {$width - $dx}] $dy] R180 [list [expr {$width - $dx}] [expr {$height - $dy}]]]

    set count 0
    set made 0
    set farthest 0
    set beyond 0
    foreach cluster [ties::cluster [dict get $pins $value] $max_fanout $radius $offsets $tie_width] {
      lassign $cluster distance index x members
      lassign [set ties::rows($index)] y orient
      while {[$block findInst tie_${value}_$count] ne "NULL" || [$block findNet tie_${value}_${count}_net] ne "NULL"} {
        incr count
      }
      set name tie_${value}_$count
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      # A net may not share its instance's name in the written netlist
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm [$output getName]] connect $net
      foreach member $members {
        [lindex $member 2] connect $net
      }
      lappend tie_nets ${name}_net
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $radius} {
        incr beyond [llength $members]
      }
      incr count
      incr made
    }
    dict set summary $value pins [llength [dict get $pins $value]]
    dict set summary $value after $made
    dict set summary $value distance [expr {max([dict get $summary $value distance], $farthest / double($dbu))}]
    dict set summary $value beyond [expr {$beyond + [dict get $summary $value fixed_beyond]}]
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }

  # No repair may buffer a tie net
  if {[llength $tie_nets]} {
    set_dont_touch [get_nets $tie_nets]
  }

  foreach {value data} $summary {
    puts [format "ties %s: %d constant pins, %d ties before, %d after, %d kept for ports, %d fixed kept, farthest pin %.1f um, %d pins beyond %.1f um" \
      $value [dict get $data pins] [dict get $data before] [dict get $data after] [dict get $data kept] [dict get $data fixed] \
      [dict get $data distance] [dict get $data beyond] [expr {$radius / double($dbu)}]]
  }
  set beyond [tcl::mathop::+ 0 {*}[lmap {value data} $summary {dict get $data beyond}]]
  set farthest [tcl::mathfunc::max 0.0 {*}[lmap {value data} $summary {dict get $data distance}]]
  if {!$checked} {
    return $summary
  }

  # Clusters are planned inside the plan distance, but a pin with no free site
  # that near gets the nearest one, so the bound is the full distance
  flow_check tie_reach [expr {$farthest <= $max_distance}] \
    [format "farthest pin %.1f um from its tie, against %.1f um; %d pins beyond the plan's %.1f um" \
      $farthest $max_distance $beyond [expr {$radius / double($dbu)}]]

  set lost {}
  foreach name $synchronizers {
    if {![fed_by_tie [$block findInst $name]]} {
      lappend lost $name
    }
  }
  flow_check tie_synchronizers [expr {[llength $lost] == 0}] \
    "[llength $synchronizers] flops with D on a tie, [llength $lost] lost [lrange $lost 0 9]"
  return $summary
}
