# ric_part final database, netlist and parasitics
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
set signoff_rc 1
source $flow/common/load.tcl
source $flow/common/checks.tcl

set ::clock_tree_built 1
read_sdc_checked $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Database and DEF go first, because extraction drops the router's patches
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $fill_cells $results/final.v
write_sdc $results/final.sdc

write_checks $results/final.checks
