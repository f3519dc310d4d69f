# Scan swap and stitch on the database

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# Standard-cell area of the scan netlist as placement will take it: every
# flop at its scan twin's size, without the tie cells, which the tie step
# places anew, and without synthesis buffers, which placement removes.
# Returns the area and cell count.
proc scan_netlist_area {flop_map} {
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} continue
    if {[string match sg13g2_buf_* [$master getName]] && ![string match spare_* [$inst getName]]} continue
    if {[dict exists $flop_map [$master getName]]} {
      set master [$db findMaster [dict get $flop_map [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  return [list $area $count]
}

# Standard-cell area and count of the placed netlist, every cell but the
# hard blocks
proc placed_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  return [list $area $count]
}

# Replace every plain flop with its scan twin and put its SCE on the scan
# enable. swapMaster refuses a master with more pins, so each flop is
# rebuilt under its own name with the same connections, place and group.
proc scan_swap {flop_map enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [port_net $enable_port]
  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $flop_map [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    set name [$inst getName]
    set master [$db findMaster [dict get $flop_map [[$inst getMaster] getName]]]
    set twin [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$twin findITerm SCE] connect $enable_net
    if {[$inst getPlacementStatus] ne "NONE"} {
      $twin setOrient [$inst getOrient]
      $twin setLocation {*}[$inst getLocation]
      $twin setPlacementStatus [$inst getPlacementStatus]
    }
    if {[set group [$inst getGroup]] ne "NULL"} {
      $group addInst $twin
    }
    odb::dbInst_destroy $inst
    $twin rename $name
  }
  puts "scan swap: [llength $flops] flops replaced"
  return [llength $flops]
}

# Remove the constant driver of an unstitched scan output, with the buffers
# and the tie cell behind it.
proc clear_port_driver {net} {
  set port_net $net
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {![string match *tie* $cell] && ![string match *buf* $cell]} {
      error "[$net getName] is driven by $cell [$driver getName], not by a constant"
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    if {$net ne $port_net && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    set net $input
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set net "NULL"
          break
        }
      }
    }
  }
}

proc flop_q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__q"]
    $q connect $net
  }
  return $net
}

# Flops whose D is held by a tie cell (a synchronizer's first stage) never
# end a chain, because capture there is not repeatable.
proc fed_by_tie {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops of one lane in columns along the lane, each column walked across
# the lane and back in turn, so that a lane that is tall across (a narrow
# arm) is not crossed at every step
proc lane_order {members lane_index across_index decreasing width} {
  set keyed {}
  foreach flop $members {
    set column [expr {[lindex $flop $lane_index] / $width}]
    if {$decreasing} {
      set column [expr {-$column}]
    }
    set across [lindex $flop $across_index]
    if {$column % 2} {
      set across [expr {-$across}]
    }
    lappend keyed [list $column $across $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Stitch the placed scan flops into balanced chains by location. The flops
# are cut into equal bands across the lane axis, one chain a band. Each
# chain runs away from the scan ports along one half of its band and comes
# back along the other, so both of its ends lie at the port edge.
proc scan_stitch {in_ports out_ports lane_axis buffer_master column_width} {
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  set across [expr {$lane_axis eq "x" ? "y" : "x"}]
  set column_dbu [expr {round($column_width * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  # Scan flops and their places
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list [$inst getName] $x $y $inst]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "$count scan flops for $chains chains"
  }
  set across_index [expr {$across eq "x" ? 1 : 2}]
  set lane_index [expr {$lane_axis eq "x" ? 1 : 2}]
  set flops [lsort -integer -index $across_index $flops]

  # Scan ports in order across the bands
  set ports {}
  foreach in_port $in_ports out_port $out_ports {
    set box [[$block findBTerm $in_port] getBBox]
    lappend ports [list $in_port $out_port [expr {$across eq "x" ? [$box xMin] : [$box yMin]}]]
  }
  set ports [lsort -integer -index 2 $ports]

  set lengths {}
  for {set band 0} {$band < $chains} {incr band} {
    set first [expr {$band * $count / $chains}]
    set last [expr {($band + 1) * $count / $chains - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set back [lane_order [lrange $members 0 [expr {$half - 1}]] $lane_index $across_index 1 $column_dbu]
    set out [lane_order [lrange $members $half end] $lane_index $across_index 0 $column_dbu]
    set order [concat $out $back]
    if {[fed_by_tie [lindex $order end 3]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }
    lassign [lindex $ports $band] in_port out_port

    # Chain wiring, scan_in to the first flop and the last flop to scan_out
    set previous [port_net $in_port]
    foreach flop $order {
      set inst [lindex $flop 3]
      [$inst findITerm SCD] connect $previous
      set previous [flop_q_net $inst]
    }
    set out_net [port_net $out_port]
    clear_port_driver $out_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] "scan_out_buffer_$band"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set box [[$block findBTerm $out_port] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend lengths $in_port [llength $order]
  }
  global_connect
  return $lengths
}
