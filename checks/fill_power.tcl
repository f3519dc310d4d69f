# Power of one level on the workload's activity, with the parasitics given

foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
read_sdc $::env(PORTS_SDC)

# Activity of the sign-off's workload run, one pin or port a line as transitions a
# second and duty, under names with dots for slashes and no escapes. The lines that
# follow the table only apply it.
set stream [open $::env(ACTIVITY)]
set lines [split [read $stream] "\n"]
close $stream
set activity [dict create]
set number 0
foreach line $lines {
  incr number
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    if {![string is double -strict $density] || ![string is double -strict $duty]} {
      error "$::env(ACTIVITY) line $number: unparsed activity"
    }
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  } elseif {[string match foreach* $line]} {
    break
  } elseif {[string trim $line] ne ""} {
    error "$::env(ACTIVITY) line $number: unparsed line"
  }
}
if {![dict size $activity]} {
  error "$::env(ACTIVITY): no activity"
}

# The table gives transitions a second, and the command takes them a nanosecond
set annotated 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      if {$option eq "-input_ports" && [get_property $object direction] ne "input"} continue
      set_power_activity $option $object -density [expr {$density * 1e-9}] -duty $duty
      incr annotated
    }
  }
}
puts "annotated $annotated of [dict size $activity] activity entries"

with_output_to_variable table { report_power -digits 6 }
puts $table
set out [open $::env(REPORT) w]
puts $out "spef $::env(SPEF)"
puts $out "annotated $annotated [dict size $activity]"
set groups 0
foreach line [split $table "\n"] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    puts $out "[string tolower $group] $internal $switching $leakage $total"
    incr groups
  }
}
if {$groups != 6} {
  error "report_power gave $groups of its 6 group lines"
}
puts $out "done"
close $out
