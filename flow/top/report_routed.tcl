# Routed timing and clock of ric_top in one mode at one corner
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/report.tcl
source $flow/top/common.tcl
source $flow/output_budgets.tcl

# Parasitics before the constraints, because the port budgets take their
# reference register from the clock arrivals at the time they are read
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set name final_$::env(RIC_MODE)_$corner
fold_output_references $results/$name.sdc
report_stage $results/$name
check_top_clock [report_top_clock $results/$name.clock.rpt $corner]
write_checks $results/$name.checks
