# ric_top floorplan: partitions around the spine, column channels, ports and scan swap
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/top/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/scan.tcl
source $flow/common/spares.tcl

read_sdc_checked $::env(SDC_FILE)

# Scan netlist of the top's own cells
lassign [scan_netlist_area $scan_flop_map] logic_area cell_count
set db [ord::get_db]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set part [$db findMaster $part_master]
set part_width [expr {[$part getWidth] / double($dbu)}]
set part_height [expr {[$part getHeight] / double($dbu)}]

# Outline derivation. The columns hold two partitions each, a whole number
# of rows apart, and the spine between them takes the top's cells. Every
# port enters at the spine's south end, so the spine is at least as wide as
# its ports need.
set channel [expr {ceil($column_channel_min / $row_height) * $row_height}]
set core_height [expr {2 * $part_height + $channel}]
set halo_area [expr {4 * $part_halo_spine * $part_height}]
# Ties and spares as the tie step and the spare grid leave them, counted
# from the trial placement
set tie_area [expr {[[$db findMaster sg13g2_tielo] getWidth] * $row_height / $dbu}]
set spare_area 0.0
foreach {master count} $spare_group {
  set spare_area [expr {$spare_area + $count * [[$db findMaster $master] getWidth] * $row_height / $dbu}]
}
set cell_area [expr {$logic_area + $tie_cells_trial * $tie_area + $spare_groups_trial * $spare_area}]
set spine_for_cells [expr {($cell_area / $target_utilization + $halo_area) / $core_height}]
set port_pitch [expr {$port_spacing * [lindex [dict get $track_pitches Metal2] 0]}]
set port_count [llength [$block getBTerms]]
set spine_for_ports [expr {$port_count * $port_pitch / [llength $port_layers] + 2 * $port_margin + 2 * $part_halo_spine}]
set spine [expr {max($spine_for_cells, $spine_for_ports)}]
set spine [expr {ceil(($part_width + $spine) / $site_width) * $site_width - $part_width}]
set kept_utilization [expr {$cell_area / ($kept_spine * $core_height - $halo_area)}]
lassign $kept_utilization_range kept_low kept_high
set outline_kept [expr {$kept_utilization >= $kept_low && $kept_utilization <= $kept_high && $kept_spine >= $spine_for_ports}]
if {$outline_kept} {
  set spine $kept_spine
}
if {[info exists ::env(TRIAL_OUTLINE)]} {
  set spine $trial_spine
}
set core_width [expr {2 * $part_width + $spine}]
set free_area [expr {$spine * $core_height - $halo_area}]
set utilization [expr {$cell_area / $free_area}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts "Outline derivation"
puts [format "  scan netlist of the top without ties and synthesis buffers: %d cells, %.0f um2" $cell_count $logic_area]
puts [format "  ties: %d of %.2f um2 (trial placement), spares: %d groups of %.2f um2 (trial placement)" \
  $tie_cells_trial $tie_area $spare_groups_trial $spare_area]
puts [format "  standard cells as placed: %.0f um2" $cell_area]
puts [format "  partition %.2f x %.2f um, column channel %.2f um (at least %.1f, on the row grid)" \
  $part_width $part_height $channel $column_channel_min]
puts [format "  core height = 2 x %.2f + %.2f = %.2f um" $part_height $channel $core_height]
puts [format "  spine for cells = (%.0f / %.2f + %.0f halo) / %.2f = %.2f um" \
  $cell_area $target_utilization $halo_area $core_height $spine_for_cells]
puts [format "  spine for %d ports on %d layers at %.2f um = %.2f um" \
  $port_count [llength $port_layers] $port_pitch $spine_for_ports]
puts [format "  kept outline: spine %.2f um gives %.2f %% against %.0f to %.0f %%, %s" \
  $kept_spine [expr {100 * $kept_utilization}] [expr {100 * $kept_low}] [expr {100 * $kept_high}] \
  [expr {$outline_kept ? "kept" : "derived again"}]]
puts [format "  spine %.2f um on the site grid, core width = 2 x %.2f + %.2f = %.2f um" \
  $spine $part_width $spine $core_width]
puts [format "  utilization of the spine = %.0f / %.0f = %.2f %%" $cell_area $free_area [expr {100 * $utilization}]]
puts [format "  die %.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# Tracks on the cells' grid
foreach {layer pitches} $track_pitches {
  lassign $pitches x_pitch y_pitch offset
  if {$offset eq ""} {
    set offset 0.0
  }
  make_tracks $layer -x_pitch $x_pitch -y_pitch $y_pitch -x_offset $offset -y_offset $offset
}
set_routing_layers -signal $signal_layers

# Partitions in their columns
set x_of [dict create west $core_margin_x east [expr {$die_width - $core_margin_x - $part_width}]]
set y_of [dict create south $core_margin_y north [expr {$core_margin_y + $part_height + $channel}]]
foreach {name place} $partitions {
  lassign $place column row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $part_master} {
    error "$name is not an instance of $part_master"
  }
  place_macro -macro_name $name -location [list [dict get $x_of $column] [dict get $y_of $row]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "  $name $column $row $orient"
}
check_macros 1

# Rows only in the spine: none under the partitions, their spine-edge
# halos or the column channels
cut_rows -halo_width_x $part_halo_spine -halo_width_y $channel

# Keep-outs. The spine edge of every partition carries a halo, its master's
# left edge in any orientation, and the column channels hold only wires.
set halo_dbu [expr {round($part_halo_spine * $dbu)}]
foreach {name place} $partitions {
  set inst [$block findInst $name]
  odb::dbBox_create $inst $halo_dbu 0 0 0
  set box [$inst getBBox]
  if {[lindex $place 0] eq "west"} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $halo_dbu}] [$box yMax]
  } else {
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo_dbu}] [$box yMin] [$box xMin] [$box yMax]
  }
}
set channel_low [expr {round(($core_margin_y + $part_height) * $dbu)}]
set channel_high [expr {$channel_low + round($channel * $dbu)}]
foreach column {west east} {
  set x [expr {round([dict get $x_of $column] * $dbu)}]
  odb::dbBlockage_create $block $x $channel_low [expr {$x + round($part_width * $dbu)}] $channel_high
}

# Ports at the spine's south end, the clock in the middle
set spine_west [expr {$core_margin_x + $part_width + $part_halo_spine + $port_margin}]
set spine_east [expr {$die_width - $core_margin_x - $part_width - $part_halo_spine - $port_margin}]
place_pin -pin_name clk -layer $clock_pin_layer \
  -location [list [expr {($spine_west + $spine_east) / 2}] 0.5] -force_to_die_boundary
set ports {}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    lappend ports [$port getName]
  }
}
set_io_pin_constraint -pin_names $ports -region bottom:[format %.2f $spine_west]-[format %.2f $spine_east]
place_pins -hor_layers Metal3 -ver_layers $port_layers -min_distance $port_spacing -min_distance_in_tracks

# Scan flops before the grid
set scan_flops [scan_swap $scan_flop_map scan_en]
flow_check scan_swap [expr {$scan_flops > 0}] "$scan_flops flops"

# One tie cell per constant pin until the tie step shares them
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# Spare groups on a grid, fixed before placement and clear of the sites
# that the H-tree's buffers take at the clock stage
set htree_sites [htree_keepouts $htree_buffer $htree_trunk_buffers $spare_htree_margin 1]
lassign [place_spares $spare_group $spare_pitch $spare_offset $spare_max_distance clk scan_en $htree_sites] \
  spare_groups spare_added spare_farthest
flow_check spare_groups [expr {$spare_farthest <= $spare_max_distance}] \
  [format "%d groups, %d added to the grid, farthest site %.1f um" $spare_groups $spare_added $spare_farthest]

# The free area, which placement measures the utilization against
set free_area_file [open $results/free_area.txt w]
puts $free_area_file [format "%.3f" $free_area]
close $free_area_file
flow_check column_channel [expr {$channel <= $column_channel_max}] [format "%.2f um" $channel]

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_checks $results/1_floorplan.checks
