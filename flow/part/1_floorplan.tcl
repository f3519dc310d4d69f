# ric_part floorplan: outline, SRAMs, keep-outs, pins and scan swap
set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/part/settings.tcl
source $flow/common/load.tcl
source $flow/common/checks.tcl
source $flow/common/scan.tcl
source $flow/common/spares.tcl

read_sdc_checked $::env(SDC_FILE)

# Scan netlist and SRAMs
lassign [scan_netlist_area $scan_flop_map] cell_area cell_count
set db [ord::get_db]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != 4} {
  error "expected 4 instances of $sram_master, found [llength $srams]"
}

# Outline derivation. The SRAMs sit in the corners, so only their inner
# edges carry a halo: the pin edge faces the channel and the side edge the arm.
set sram [$db findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite CoreSite]] ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set keepout [expr {($sram_width + $sram_halo_side) * ($sram_height + $sram_halo_pin)}]

set chain_ports {}
foreach port [$block getBTerms] {
  if {[string match ch_in_* [$port getName]]} {
    lappend chain_ports [$port getName]
  }
}
set chain_span [expr {2 * [llength $chain_ports] * $chain_pin_pitch}]
set arm_raw [expr {$chain_span + 2 * $sram_halo_side}]
set core_width [expr {ceil((2 * $sram_width + $arm_raw) / $site_width) * $site_width}]
set arm_width [expr {$core_width - 2 * $sram_width}]

# Ties and spares as the tie step and the spare grid leave them. The tie
# count exists only after placement, so it comes from the trial placement.
set tie_area [expr {[[$db findMaster sg13g2_tielo] getWidth] * $row_height / $dbu}]
set spare_area 0.0
foreach {master count} $spare_group {
  set spare_area [expr {$spare_area + $count * [[$db findMaster $master] getWidth] * $row_height / $dbu}]
}
set logic_area $cell_area
set cell_area [expr {$logic_area + $tie_cells_trial * $tie_area + $spare_groups_trial * $spare_area}]

set height_raw [expr {(4 * $keepout + $cell_area / $target_utilization) / $core_width}]
set core_height [expr {ceil($height_raw / $row_height) * $row_height}]
set kept_utilization [expr {$cell_area / ($core_width * $kept_core_height - 4 * $keepout)}]
lassign $kept_utilization_range kept_low kept_high
set outline_kept [expr {$kept_utilization >= $kept_low && $kept_utilization <= $kept_high}]
if {$outline_kept} {
  set core_height $kept_core_height
}
if {[info exists ::env(TRIAL_OUTLINE)]} {
  set core_height $trial_core_height
}
set channel [expr {$core_height - 2 * $sram_height}]
set free_area [expr {$core_width * $core_height - 4 * $keepout}]
set utilization [expr {$cell_area / $free_area}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

puts "Outline derivation"
puts [format "  scan netlist without ties and synthesis buffers: %d cells, %.0f um2" $cell_count $logic_area]
puts [format "  ties: %d of %.2f um2 (trial placement), spares: %d groups of %.2f um2 (trial placement)" \
  $tie_cells_trial $tie_area $spare_groups_trial $spare_area]
puts [format "  standard cells as placed: %.0f um2" $cell_area]
puts [format "  SRAM %.2f x %.2f um, halo %.1f um on the pin edge and %.1f um on the arm edge, keep-out %.0f um2 each" \
  $sram_width $sram_height $sram_halo_pin $sram_halo_side $keepout]
puts [format "  arm: %d chain pin pairs x 2 x %.2f um + 2 x %.1f um halo = %.2f um, %.2f um on the site grid" \
  [llength $chain_ports] $chain_pin_pitch $sram_halo_side $arm_raw $arm_width]
puts [format "  core width = 2 x %.2f + %.2f = %.2f um" $sram_width $arm_width $core_width]
puts [format "  core height = (4 x %.0f + %.0f / %.2f) / %.2f = %.2f um, %.2f um in whole rows" \
  $keepout $cell_area $target_utilization $core_width $height_raw [expr {ceil($height_raw / $row_height) * $row_height}]]
puts [format "  kept outline: core height %.2f um gives %.2f %% against %.0f to %.0f %%, %s" \
  $kept_core_height [expr {100 * $kept_utilization}] [expr {100 * $kept_low}] [expr {100 * $kept_high}] \
  [expr {$outline_kept ? "kept" : "derived again"}]]
if {[info exists ::env(TRIAL_OUTLINE)]} {
  puts [format "  trial: core height %.2f um, the outline of release 1.0" $core_height]
}
puts [format "  channel = %.2f - 2 x %.2f = %.2f um" $core_height $sram_height $channel]
puts [format "  utilization = %.0f / (%.2f x %.2f - 4 x %.0f) = %.2f %%" \
  $cell_area $core_width $core_height $keepout [expr {100 * $utilization}]]
puts [format "  die %.2f x %.2f um with core margins of %.2f and %.2f um" $die_width $die_height $core_margin_x $core_margin_y]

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

# SRAMs in the corners, pin edges to the channel. Every SRAM has the same
# halo in its own frame: the pin edge (the master's bottom) and the edge
# towards the arm (the master's right, whatever the mirroring). The last
# field of a corner picks the master's halo side that lands on the placed
# left, bottom, right and top.
set x_west $core_margin_x
set x_east [expr {$die_width - $core_margin_x - $sram_width}]
set y_south $core_margin_y
set y_north [expr {$die_height - $core_margin_y - $sram_height}]
set halo [list 0 $sram_halo_pin $sram_halo_side 0]
set corners [list \
  [list NW $x_west $y_north R0 {0 1 2 3}] \
  [list NE $x_east $y_north MY {2 1 0 3}] \
  [list SW $x_west $y_south MX {0 3 2 1}] \
  [list SE $x_east $y_south R180 {2 3 0 1}]]
foreach inst $srams corner $corners {
  lassign $corner name x y orient sides
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts "  $name [$inst getName] at $x $y $orient"

  # Hard keep-out over the halo, which holds the pin row's escape routes
  lassign [lmap side $sides {expr {round([lindex $halo $side] * $dbu)}}] left bottom right top
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}
check_macros 1

# Rows clear of the SRAMs and their halos, and no short row pieces in slots.
# cut_rows reads an instance halo only across the rows, so the rows are cut
# by the margins first and the halos recorded after.
cut_rows -halo_width_x $sram_halo_side -halo_width_y $sram_halo_pin -row_min_width $min_row_width
foreach inst $srams {
  odb::dbBox_create $inst {*}[lmap margin $halo {expr {round($margin * $dbu)}}]
}

# Chain pins at the arm's mouth on the north edge, each ch_in bit beside its ch_out bit
proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}
set pairs {}
foreach name $chain_ports {
  lassign [port_order $name] base bit
  lappend pairs [list [string map {ch_in_ ""} $base] $bit $name]
}
set pairs [lsort -index 0 -decreasing [lsort -integer -index 1 $pairs]]
set pitch_dbu [expr {round($chain_pin_pitch * $dbu)}]
set arm_center [expr {round(($x_west + $sram_width + $arm_width / 2.0) * $dbu)}]
set x [expr {($arm_center - [llength $pairs] * $pitch_dbu) / $pitch_dbu * $pitch_dbu}]
set y_edge [expr {$die_height - 0.5}]
foreach pair $pairs {
  set in_name [lindex $pair 2]
  set out_name [string map {ch_in_ ch_out_} $in_name]
  place_pin -pin_name $in_name -layer $chain_pin_layer -location [list [expr {$x / double($dbu)}] $y_edge] -force_to_die_boundary
  incr x $pitch_dbu
  place_pin -pin_name $out_name -layer $chain_pin_layer -location [list [expr {$x / double($dbu)}] $y_edge] -force_to_die_boundary
  incr x $pitch_dbu
}

# Clock tap at the middle of the channel mouth on the spine edge
set mouth_low [expr {$y_south + $sram_height + $sram_halo_pin}]
set mouth_high [expr {$y_north - $sram_halo_pin}]
place_pin -pin_name clk -layer $clock_pin_layer \
  -location [list 0.5 [expr {($mouth_low + $mouth_high) / 2}]] -force_to_die_boundary

# Spine, scan and reset pins spread over the rest of the mouth
set spine_ports {}
foreach port [$block getBTerms] {
  if {[llength [$port getBPins]] == 0} {
    lappend spine_ports [$port getName]
  }
}
set_io_pin_constraint -pin_names $spine_ports -region left:[format %.2f $mouth_low]-[format %.2f $mouth_high]
place_pins -hor_layers $spine_pin_layer -ver_layers $chain_pin_layer \
  -min_distance $spine_pin_spacing -min_distance_in_tracks

# Scan swap ahead of the grid: cell swaps after the grid is built have
# crashed on this kit
set scan_flops [scan_swap $scan_flop_map scan_en]
flow_check scan_swap [expr {$scan_flops > 0}] "$scan_flops flops"

# Capture registers at the pin rows. The read data has under 1 ns to spare
# and each read-data pin may see 20 fF, so every capture register is fixed
# just outside the halo below its own pin, in two rows because a scan flop
# is wider than the pin pitch. Any select in front of a register is held to
# a strip beside the pin row.
proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

# Cells from a read-data net to the registers that capture it, through at
# most two gates or synthesis buffers
proc capture_path {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      lappend cells $inst
      continue
    }
    if {$depth == 0} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [capture_path [$output getNet] [expr {$depth - 1}]]
        if {[llength $found]} {
          lappend cells $inst {*}$found
        }
      }
    }
  }
  return $cells
}

set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set site_dbu [expr {round($site_width * $dbu)}]
set halo_dbu [expr {round($sram_halo_pin * $dbu)}]
foreach inst $srams corner $corners {
  set box [$inst getBBox]
  if {[lindex $corner 2] == $y_north} {
    set first_row [expr {([$box yMin] - $halo_dbu - [$core yMin]) / $row_dbu - 1}]
    set step -1
  } else {
    set first_row [expr {([$box yMax] + $halo_dbu - [$core yMin] + $row_dbu - 1) / $row_dbu}]
    set step 1
  }

  # Read-data pins from west to east, with the cells behind each
  set pins {}
  foreach pin [$inst getITerms] {
    if {[string match A_DOUT* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      set pin_box [$pin getBBox]
      lappend pins [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [capture_path [$pin getNet] 2]]
    }
  }
  set pins [lsort -integer -index 0 $pins]

  set fixed 0
  set others {}
  foreach pin $pins index [lsearch -all $pins *] {
    lassign $pin pin_x cells
    set placed 0
    foreach cell $cells {
      if {$placed || ![is_register $cell]} {
        lappend others $cell
        continue
      }
      set row [expr {$first_row + $step * ($index % 2)}]
      set width [[$cell getMaster] getWidth]
      set x [expr {[$core xMin] + round(($pin_x - $width / 2.0 - [$core xMin]) / double($site_dbu)) * $site_dbu}]
      $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
      $cell setLocation $x [expr {[$core yMin] + $row * $row_dbu}]
      $cell setPlacementStatus FIRM
      set placed 1
      incr fixed
    }
  }

  set strip ""
  if {[llength $others]} {
    set strip_low [expr {[$core yMin] + min($first_row, $first_row + 2 * $step) * $row_dbu}]
    set region [odb::dbRegion_create $block capture_[lindex $corner 0]]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$box xMin] $strip_low [$box xMax] [expr {$strip_low + 3 * $row_dbu}]
    set group [odb::dbGroup_create $region capture_[lindex $corner 0]]
    foreach cell [lsort -unique $others] {
      $group addInst $cell
    }
    set strip ", [llength [lsort -unique $others]] cells in the strip"
  }
  puts "  [lindex $corner 0] capture registers: $fixed fixed below their pins$strip"
}

# One tie cell per constant pin until the tie step shares them
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI

# Spare groups on a grid, fixed before placement
lassign [place_spares $spare_group $spare_pitch $spare_offset $spare_max_distance clk scan_en] spare_groups spare_added spare_farthest
flow_check spare_groups [expr {$spare_farthest <= $spare_max_distance}] \
  [format "%d groups, %d added to the grid, farthest site %.1f um" $spare_groups $spare_added $spare_farthest]

# The free area, which placement measures the utilization against
set free_area_file [open $results/free_area.txt w]
puts $free_area_file [format "%.3f" $free_area]
close $free_area_file

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
write_checks $results/1_floorplan.checks
