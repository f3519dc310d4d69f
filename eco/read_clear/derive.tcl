# ERRORS clears on read: the netlist change on the routed 1.2 top, found by query
#
# A packet of address 0x2 (errors_access) must clock its line as a write does
# and clear ERRORS in place of the write. Two spare NAND2 cells of the group
# nearest the logic make it:
#   access_n = NAND(class_packet, decode of 0x2)
#   access   = NAND(write_n, access_n), that is write | errors_access
# The OR of class_tone and the write, which feeds the shared enable term of
# the sixteen line clock gates, and the AND of the write and the 0x2 decode in
# the clear of errors_next both take
# access in place of the write, which leaves decode & access equal to
# class_packet & decode. No cell is added, moved or resized.
set flow [file normalize [file join [file dirname [info script]] .. .. flow]]
source $flow/top/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc register {inst} {
  return [regexp {^sg13g2_s?df} [master_of $inst]]
}

proc buffer {inst} {
  return [string match sg13g2_buf_* [master_of $inst]]
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "derive: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Back through the repair's buffers to the net that the logic drives
proc root {net} {
  while {[set inst [driver $net]] ne "NULL" && [buffer $inst]} {
    set net [pin_net $inst A]
  }
  return $net
}

# Nets in the fan-in of a net, a few cells deep, buffers not counted
proc fanin {net depth} {
  set found [list [$net getName]]
  set inst [driver $net]
  if {$depth == 0 || $inst eq "NULL" || [register $inst]} {
    return $found
  }
  set next [expr {[buffer $inst] ? $depth : $depth - 1}]
  foreach iterm [input_iterms $inst] {
    if {[$iterm getNet] ne "NULL"} {
      lappend found {*}[fanin [$iterm getNet] $next]
    }
  }
  return [lsort -unique $found]
}

# Registers whose D pins a net reaches, a few cells deep, buffers not counted
proc reaches {net depth} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    set next [expr {[buffer $inst] ? $depth : $depth - 1}]
    if {[register $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$inst getName]
      }
    } elseif {$next >= 0 && [set out [output_iterm $inst]] ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found {*}[reaches [$out getNet] $next]
    }
  }
  return [lsort -unique $found]
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "derive: $message; the start is not the netlist that this change was written for"
  }
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of the same value: back through buffers and pairs of inverters
proc copies {net} {
  set found [list $net]
  while {[set inst [driver $net]] ne "NULL"} {
    if {[buffer $inst]} {
      set net [pin_net $inst A]
    } elseif {[string match sg13g2_inv_* [master_of $inst]] && [set first [driver [pin_net $inst A]]] ne "NULL"
        && [string match sg13g2_inv_* [master_of $first]]} {
      set net [pin_net $first A]
    } else {
      break
    }
    lappend found $net
  }
  return $found
}

# Manhattan distance from a point to the nearest pin of a net
proc reach {x y net} {
  set best {}
  foreach iterm [$net getITerms] {
    lassign [location $iterm] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Registers the change reads
set class_packet [$block findNet u_classify.class_packet]
set class_tone [$block findNet u_classify.class_tone]
expect {$class_packet ne "NULL" && $class_tone ne "NULL"} "no net u_classify.class_packet or u_classify.class_tone"

# The sixteen line clock gates and the inputs common to their enables
set gates [lmap inst [$block getInsts] {
  expr {[regexp {^u_line_regs\.g_line\\?\[\d+\\?\]\.u_gate\.u_cell$} [$inst getName]] ? $inst : [continue]}
}]
expect {[llength $gates] == 16} "[llength $gates] line clock gates"
set common {}
foreach gate $gates {
  set enable [driver [pin_net $gate GATE]]
  set roots [lsort -unique [lmap iterm [input_iterms $enable] {[root [$iterm getNet]] getName}]]
  set common [expr {$common eq {} ? $roots : [lmap name $common {expr {$name in $roots ? $name : [continue]}}]}]
}

# The shared term: an inverter of the OR of class_tone and the write
set shared_n {}
foreach name $common {
  if {[$class_tone getName] in [fanin [$block findNet $name] 3]} {
    lappend shared_n [$block findNet $name]
  }
}
expect {[llength $shared_n] == 1} "[llength $shared_n] enable inputs common to the gates lead to class_tone"
set inverter [driver $shared_n]
expect {[string match sg13g2_inv_* [master_of $inverter]]} "the shared term's driver is [master_of $inverter]"
set shared [pin_net $inverter A]
set or_cell [driver $shared]
expect {[string match sg13g2_or2_* [master_of $or_cell]]} "the shared term is made by [master_of $or_cell]"
set write {}
foreach pin {A B} {
  set net [pin_net $or_cell $pin]
  if {[root $net] eq $class_tone} {
    set tone_pin $pin
  } else {
    set write $net
    set write_pin $pin
  }
}
expect {$write ne {} && [info exists tone_pin]} "the shared OR has no class_tone input"

# The write: an inverter of NAND(class_packet, packet_write)
set write_inverter [driver $write]
expect {[string match sg13g2_inv_* [master_of $write_inverter]]} "the write is made by [master_of $write_inverter]"
set write_n [pin_net $write_inverter A]
set write_nand [driver $write_n]
expect {[string match sg13g2_nand2_* [master_of $write_nand]]
  && $class_packet in [lmap pin {A B} {root [pin_net $write_nand $pin]}]} "the write's complement is not a NAND with class_packet"

# The clear: the AND-OR gate that takes the write with the 0x2 decode and
# reaches the ERRORS registers, and none of CTRL or RESTART
set clears {}
foreach iterm [loads $write] {
  set inst [$iterm getInst]
  if {$inst eq $or_cell} continue
  set targets [reaches [[output_iterm $inst] getNet] 4]
  set errors [lsearch -all -regexp $targets {\.errors\\?\[}]
  set others [lsearch -all -regexp $targets {\.(ctrl|restart)\\?\[?}]
  if {[llength $errors] >= 16 && [llength $others] == 0} {
    lappend clears $iterm
  }
}
expect {[llength $clears] == 1} "[llength $clears] loads of the write lead to ERRORS alone"
set clear_pin [lindex $clears 0]
set clear_cell [$clear_pin getInst]
expect {[string match sg13g2_a21oi_* [master_of $clear_cell]]} "the clear is made by [master_of $clear_cell]"
set partner [dict get {A1 A2 A2 A1} [[$clear_pin getMTerm] getName]]
set decode [pin_net $clear_cell $partner]

# The 0x2 decode reads the packet's address bits, class_word 27:24, and nothing else
set leaves [lmap name [fanin $decode 8] {
  set inst [driver [$block findNet $name]]
  expr {$inst ne "NULL" && [register $inst] ? $name : [continue]}
}]
expect {[llength $leaves] == 4 && [llength [lsearch -all -regexp $leaves {^u_classify\.class_word\\?\[2[4-7]\\?\]$}]] == 4} \
  "the decode reads $leaves"

# The spare group nearest the nets to join, with both NAND2 cells free. The
# decode may be taken from any copy of it, since the repair buffered it.
set decodes [copies $decode]
set best {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_nand2_0$} [$inst getName] -> group]} continue
  set second [$block findInst spare_${group}_nand2_1]
  set free 1
  foreach spare [list $inst $second] {
    if {$spare eq "NULL" || [[output_iterm $spare] getNet] ne "NULL"} {
      set free 0
    }
  }
  if {!$free} continue
  lassign [location [$inst findITerm A]] x y
  set decode_copy [lindex $decodes 0]
  foreach net $decodes {
    if {[reach $x $y $net] < [reach $x $y $decode_copy]} {
      set decode_copy $net
    }
  }
  lassign [location [$or_cell findITerm $write_pin]] or_x or_y
  lassign [location $clear_pin] clear_x clear_y
  set distance [expr {[reach $x $y $class_packet] + [reach $x $y $decode_copy] + [reach $x $y $write_n]
    + min(abs($x - $or_x) + abs($y - $or_y), abs($x - $clear_x) + abs($y - $clear_y))}]
  if {$best eq {} || $distance < [lindex $best 1]} {
    set best [list $group $distance $decode_copy]
  }
}
expect {$best ne {}} "no spare group has two free NAND2 cells"
lassign $best group distance decode_copy
set first spare_${group}_nand2_0
set second spare_${group}_nand2_1

# The patch, in the ECO stages' own form
set out [open $results/netlist.patch w]
puts $out "# ERRORS clears on read, derived by eco/read_clear/derive.tcl from the start's database"
puts $out "# errors access: NAND of class_packet and the 0x2 decode"
puts $out "move $first A [$class_packet getName]"
puts $out "move $first B [$decode_copy getName]"
puts $out "move $first Y eco_errors_access_n"
puts $out "# line access: the write or the errors access, into the shared OR in place of the write"
puts $out "move $second A [$write_n getName]"
puts $out "move $second B eco_errors_access_n"
puts $out "move $second Y eco_line_access"
puts $out "move [$or_cell getName] $write_pin eco_line_access"
puts $out "# the clear of ERRORS takes every packet of address 0x2, not only a write"
puts $out "move [$clear_cell getName] [[$clear_pin getMTerm] getName] eco_line_access"
close $out

set out [open $results/used_spares.txt w]
puts $out "# spare cells used by the ECO read_clear"
puts $out "$first [master_of [$block findInst $first]] errors access: NAND of class_packet and the 0x2 decode"
puts $out "$second [master_of [$block findInst $second]] line access: NAND of the write's complement and the errors access"
close $out

set dbu_um [expr {double($dbu)}]
puts [format "derive: shared term %s from %s and %s, write %s, clear %s/%s with decode %s" \
  [$shared getName] [$or_cell getName] [$inverter getName] [$write getName] [$clear_cell getName] \
  [[$clear_pin getMTerm] getName] [$decode getName]]
puts [format "derive: spare group %s, %.1f um summed to the four nets it joins, decode taken from %s" $group \
  [expr {$distance / $dbu_um}] [$decode_copy getName]]
puts [read [set file [open $results/netlist.patch]]]
close $file
