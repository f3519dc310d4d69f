# A written mode's constraints, read back on the hand-off netlist alone
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/$::env(LEVEL)/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl

set path $::env(SDC_FILE)
set text [read [set file [open $path]]]
close $file
set outside [regexp -all -line {^\s*source\s|env\(} $text]
flow_check sdc_plain [expr {$outside == 0}] "$outside lines read files or the environment"

read_sdc_checked $path
flow_check sdc_clock [expr {[llength [all_clocks]] == 1}] "[llength [all_clocks]] clocks"
set delays [regexp -all -line {^set_(input|output)_delay } $text]
flow_check sdc_budgets [expr {$delays > 0}] "$delays port delays"

# The checks file is only written on a pass, so that make tries again after a miss
foreach check $::flow_checks {
  if {[lindex $check 0] ne "PASS"} {
    exit 1
  }
}
write_checks $results/[file rootname [file tail $path]].checks
