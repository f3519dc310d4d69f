# Netlist patches on a routed database: new cells on filler sites near their pins

# Names as the netlist writes them, with the database's escapes as a fallback
proc eco_find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [expr {$kind eq "net" ? [$block findNet $candidate] : [$block findInst $candidate]}]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc eco_net {name} {
  set net [eco_find net $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_* $name] && ![string match hold_pad_* $name]} {
    error "patch: no net $name in the start database"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Reads a patch, makes its cells and nets and moves its pins. Returns the new
# cells and every net that gained or lost a pin.
proc eco_apply {path} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set nets {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      cell {
        lassign $words -> name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "patch: no master $master_name"
        }
        if {[eco_find inst $name] ne "NULL"} {
          error "patch: $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach connection [lrange $words 3 end] {
          if {![regexp {^(\w+)=(.+)$} $connection -> pin net_name]} {
            error "patch: can't read $connection"
          }
          set iterm [$inst findITerm $pin]
          if {$iterm eq "NULL"} {
            error "patch: $master_name has no pin $pin"
          }
          set net [eco_net $net_name]
          $iterm connect $net
          lappend nets $net
        }
        lappend cells $inst
      }
      move {
        lassign $words -> inst_name pin net_name
        set inst [eco_find inst $inst_name]
        if {$inst eq "NULL"} {
          error "patch: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          lappend nets $old
        }
        set net [eco_net $net_name]

        # Spares and tie nets are dont_touch, so that no repair uses them.
        # The mark is lifted for the move and then set again.
        set locked [lmap object [list $inst $old $net] {
          expr {$object ne "NULL" && [$object isDoNotTouch] ? $object : [continue]}
        }]
        foreach object $locked {
          $object setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $net
        foreach object $locked {
          $object setDoNotTouch 1
        }
        lappend nets $net
      }
      default {
        error "patch: can't read line: $line"
      }
    }
  }
  close $file
  return [list $cells [lsort -unique $nets]]
}

# Puts new cells on the sites that a placement file gives, and takes out the
# filler cells under them. Existing cells never move.
proc eco_place {cells path} {
  set block [ord::get_db_block]
  set sites {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+) (-?\d+) (-?\d+) (\w+)$} $line -> name x y orient]} {
      dict set sites $name [list $x $y $orient]
    }
  }
  close $file

  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict lappend fillers [[$inst getBBox] yMin] $inst
    }
  }
  set removed 0
  foreach inst $cells {
    set name [$inst getName]
    if {![dict exists $sites $name]} {
      error "no site for $name in $path"
    }
    lassign [dict get $sites $name] x y orient
    set x_high [expr {$x + [[$inst getMaster] getWidth]}]
    set kept {}
    foreach filler [expr {[dict exists $fillers $y] ? [dict get $fillers $y] : {}}] {
      set box [$filler getBBox]
      if {[$box xMax] <= $x || [$box xMin] >= $x_high} {
        lappend kept $filler
      } else {
        odb::dbInst_destroy $filler
        incr removed
      }
    }
    dict set fillers $y $kept
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $removed
}

# A fingerprint of each signal net's wire, to count what the router changed
proc eco_wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set prints [$net getName] none
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set items {}
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? "via" : [$via getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend items [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    dict set prints [$net getName] [lsort $items]
  }
  return $prints
}

# Wire length of a net on each layer, in microns
proc eco_layer_lengths {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    set length [expr {(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / double($dbu)}]
    set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
    dict set lengths $layer [expr {$before + $length}]
  }
  return $lengths
}
