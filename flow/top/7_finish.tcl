# ric_top final database, netlist, parasitics and clock wire report
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/top/common.tcl

# Database and DEF first, since extraction drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Wire of the trunk and the H-tree, by layer. Below Metal5 a net may only
# have its via stacks into the buffer pins, a few microns a pin.
set out [open $results/7_finish.htree.rpt w]
puts $out [format "%-18s %10s %10s %10s" net "Metal5 um" "TopMetal1" "lower"]
set low_nets {}
foreach net [scripted_clock_nets] {
  set lengths {Metal5 0 TopMetal1 0 lower 0}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [[$block findNet [get_full_name $net]] getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni {Metal5 TopMetal1}} {
      set layer lower
    }
    set length [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
    dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
  }
  puts $out [format "%-18s %10.1f %10.1f %10.1f" [get_full_name $net] {*}[dict values $lengths]]
  set pins [llength [[$block findNet [get_full_name $net]] getITerms]]
  if {[dict get $lengths lower] > $pin_stack_max * $pins} {
    lappend low_nets [get_full_name $net]
  }
}
close $out
puts [read [set file [open $results/7_finish.htree.rpt]]]
close $file
flow_check htree_layers [expr {[llength $low_nets] == 0}] "[llength $low_nets] nets run below Metal5 $low_nets"

# Parasitics for hand-off
write_checks $results/7_finish.checks
