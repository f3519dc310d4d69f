# ric_top power grid
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine grid: rails on Metal1 and TopMetal1 straps for the top's own cells,
# TopMetal2 straps across the die, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $spine_tm1_width -pitch $spine_tm1_pitch -offset 0
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid: TopMetal2 joins the partitions' TopMetal1 pins
define_pdn_grid -name part -macro -cells $part_master -voltage_domains CORE
add_pdn_connect -grid part -layers {TopMetal1 TopMetal2}

file delete $results/2_grid.vias.rpt
pdngen -failed_via_report $results/2_grid.vias.rpt
check_supplies {VDD VSS} 1

write_db $results/2_grid.odb
write_def $results/2_grid.def
write_checks $results/2_grid.checks
