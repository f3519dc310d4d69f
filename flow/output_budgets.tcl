# Output budgets of a routed report, timed the way sign-off times them

# An output delay with -reference_pin counts from that register's clock
# arrival. Sign-off takes the late arrival for setup and the early one for
# hold, without reconvergence credit, while the layout tool takes the capture
# side with credit for the shared tree. That read every output port 39 to
# 185 ps worse than sign-off, so we fold the arrival sign-off uses into each
# delay and time the port against the clock edge alone.
proc fold_output_references {sdc_file} {
  write_sdc $sdc_file
  set file [open $sdc_file]
  set lines [split [read $file] \n]
  close $file

  set pattern {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*) -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
  set delays {}
  foreach line $lines {
    if {![string match "set_output_delay *-reference_pin *" $line]} continue
    if {![regexp $pattern $line -> delay clock options pin port]} {
      error "output delay not understood: $line"
    }
    set sides {}
    set edges {}
    foreach word $options {
      switch -- $word {
        -max { lappend sides max }
        -min { lappend sides min }
        -rise - -fall { lappend edges $word }
        -add_delay {}
        default { error "output delay option $word not handled: $line" }
      }
    }
    if {![llength $sides]} {
      set sides {max min}
    }
    foreach side $sides {
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {$arrival eq ""} {
        error "no clock arrival at $pin for the budget of $port"
      }
      dict lappend delays $port [list $clock $side $edges [expr {$delay - $arrival}]]
    }
  }

  dict for {port items} $delays {
    foreach item $items {
      lassign $item clock side edges delay
      unset_output_delay -clock $clock -$side {*}$edges [get_ports $port]
      set_output_delay $delay -clock $clock -$side {*}$edges -add_delay [get_ports $port]
    }
  }
  puts "output budgets: [dict size $delays] ports folded onto the clock edge"
  return [dict size $delays]
}
