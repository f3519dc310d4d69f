# Placed timing of one mode at one corner
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/$::env(LEVEL)/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl

read_sdc_checked $::env(SDC_FILE)
estimate_parasitics -placement
report_stage $results/3_place_$::env(RIC_MODE)
write_checks $results/3_place_$::env(RIC_MODE).checks
