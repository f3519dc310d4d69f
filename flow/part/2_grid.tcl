# ric_part power grid
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap offset that puts one VDD and one VSS strap up the middle of the arm,
# clear of the SRAMs' edges
set core [$block getCoreArea]
set arm_west [$core xMin]
set arm_east [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set arm_west [expr {max($arm_west, [$box xMax])}]
    } else {
      set arm_east [expr {min($arm_east, [$box xMin])}]
    }
  }
}
set arm_center [expr {(($arm_west + $arm_east) / 2.0 - [$core xMin]) / $dbu}]
set tm1_offset [expr {fmod($arm_center - $core_tm1_pitch / 4.0, $core_tm1_pitch / 2.0)}]
puts [format "TopMetal1 strap offset %.2f um, arm centre %.2f um into the core" $tm1_offset $arm_center]

# Cell grid: rails on Metal1 and straps on TopMetal1, which are also the pins.
# Metal5 carries no straps over the cells, because the rails' via stacks to
# TopMetal1 can't pass a Metal5 strap of the other net, and Metal5 is the
# partition's top signal layer.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width -pitch $core_tm1_pitch -offset $tm1_offset

# A rail in the arm meets only one strap of its net, whose via stack then
# carries the current of the whole rail. One more strap of each net, outside
# the pair, halves that current.
set arm_step [expr {$core_tm1_pitch / 4.0 + $core_tm1_pitch / 8.0}]
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width -pitch $core_tm1_pitch \
  -offset [expr {$arm_center - $arm_step}] -number_of_straps 1 -nets VSS
add_pdn_stripe -grid core -layer TopMetal1 -width $core_tm1_width -pitch $core_tm1_pitch \
  -offset [expr {$arm_center + $arm_step}] -number_of_straps 1 -nets VDD
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

file delete $results/2_grid.vias.rpt
pdngen -failed_via_report $results/2_grid.vias.rpt
check_supplies {VDD VSS} 1

write_db $results/2_grid.odb
write_def $results/2_grid.def
write_checks $results/2_grid.checks
