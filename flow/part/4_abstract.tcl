# ric_part abstract: LEF of the placed partition and one corner's timing view
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl

read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Every layer in use is closed over the partition, so the top routes around
# it and joins only its pins
write_abstract_lef -bloat_occupied_layers $results/$design.lef
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
