# One Liberty view in a wrapper: worst slacks at every port and the clock insertion
read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
read_sdc $::env(WRAPPER_SDC)

set out [open $::env(SLACKS) w]
foreach port [get_ports *] {
  set slacks {}
  foreach property {slack_max slack_min} {
    lappend slacks [get_property $port $property]
  }
  puts $out [join [list [get_full_name $port] [get_property $port direction] {*}$slacks] \t]
}
close $out

# The view's own tree, as its clock_tree_path arcs give it, counts in
report_clock_latency -include_internal_latency -digits 6 > $::env(LATENCY)
