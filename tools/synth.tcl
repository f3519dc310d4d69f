# gatesyn script: gatesyn tools/synth.tcl TOP OUT SDC [-blackbox MODULE].. SOURCES..

lassign $argv top out sdc
set words [lrange $argv 3 end]
set boxes {}
set sources {}
while {[llength $words]} {
    set words [lassign $words word]
    if {$word eq "-blackbox"} {
        set words [lassign $words box]
        lappend boxes -blackbox $box
    } else {
        lappend sources $word
    }
}
file mkdir $out
set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 3}]

# Slow corner libraries and the process wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef $kit/sg13g2_sram/lef/$sram.lef

# Cells left to layout or never used
# Delay cells are kept for hold repair and scan flops for the scan swap after
# the floorplan. Tie cells stay usable: flops without a reset tie RESET_B high.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_antennanp
    sg13g2_sighold
    sg13g2_lgcp_1
    sg13g2_dlygate4sd*
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_sdf*
}

# Registers as the RTL names them, never complemented, so that sign-off can
# pair each flop with its RTL register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesis aims 5% beyond the sign-off derate, as room for what placement,
# scan and the clock tree take from the longest paths.
set_timing_derate -late -cell_delay 1.10

synthesize -stages $out/stages

# Results
write_netlist $out/$top.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_self_check > $out/self_check.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types -violators > $out/electrical.txt

# Cells as sign-off counts them: buffers and ties aside
# A black box has no area here, so the top's figure leaves its partitions out.
set total 0
set logic 0
set area 0.0
foreach cell [get_cells *] {
    incr total
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    set master [get_property $cell ref_name]
    if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} continue
    incr logic
}
set counts [open $out/counts.txt w]
puts $counts "cells $total"
puts $counts "logic_cells $logic"
puts $counts [format "area_um2 %.1f" $area]
close $counts
