# ric_part constraints, one set for all four placements; RIC_MODE selects func (default), shift or both

set ric_mode func
if {[info exists ::env(RIC_MODE)]} {
    set ric_mode $::env(RIC_MODE)
}

# Clock tap
if {$ric_mode eq "shift"} {
    set period 40.0
} else {
    set period 10.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Test mode
# scan_en only switches the scan flops and clock gates between capture and
# shift, so each sign-off mode holds it at its own value. Mode "both" leaves it
# free at the functional period, so that layout repairs hold on the shift paths.
if {$ric_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$ric_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
# Spine outputs see up to 200 um of wire to the top's spine register, chain
# outputs 30 um of channel and the neighbour's input buffer.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [get_ports {sp_out_valid sp_out_data scan_out}]
set_load 0.010 [get_ports {ch_out_valid ch_out_data}]

# Port budgets
#
# Every port is registered on both sides, so a budget splits one
# register-to-register cycle between the partition and the logic outside it.
# Shares are fractions of the period, so they hold in both modes, and nothing
# depends on where or how the copy is placed. The outside share also carries
# the skew between the two ends, up to the block's 0.7 ns.
#
# The spine inputs (sp_in_*, rst_n, scan_en, scan_in) come from top registers
# 0.8 to 1 mm away. Outside we expect about 0.5 ns of clock to output, 1.2 ns
# of buffered spine wire and 0.7 ns of skew, 2.4 ns in all. We give the
# outside half the period (5.0 ns at 10 ns), which leaves the partition 4.65 ns
# after uncertainty for the input buffer and the wire to a capture register
# anywhere in the cross.
#
# The spine outputs (sp_out_*, scan_out) go to a top register at the spine.
# The short wire, the scan flop's setup and the skew come to about 1.5 ns, so
# 40% of the period (4.0 ns) is ample outside, and the partition keeps 5.65 ns
# for its output register's clock to output and wire.
#
# The chain ports (ch_out_* into the neighbour's ch_in_*) cross at most 30 um
# of channel, so the hop is the two copies' own wiring plus the skew. At 55%
# each copy keeps 4.15 ns, and 2 x 4.15 + 0.7 = 9.0 ns fits in the 9.65 ns
# that the hop has after uncertainty. The 0.65 ns left must also cover 5% OCV
# on the clock paths that the two H-tree arms don't share (about 0.43 ns), so
# about 0.2 ns remains. Two copies that meet their own budgets therefore meet
# the hop, which an even split (2 x 4.65 + 0.7 = 10.0 ns) would not.
#
# The two ends of a chain hop hang on different H-tree arms, so most of a 5 ns
# insertion is not common to both and 5% OCV takes about 0.25 ns of hold
# margin at the fast corner. The channel wire adds nothing to cover that, so
# ch_in_* gets a minimum input delay of -0.25 ns and every copy pads its own
# chain inputs. The spine inputs keep 0, because the top's clock to output and
# 0.8 mm of buffered wire already cover the same amount.
#
# sp_in_valid and ch_in_valid also enable the clock gates of the input and
# chain word registers. A gate sits about 1.4 ns early in the partition's
# tree, so its latch setup leaves about 3.2 ns inside for sp_in_valid and
# 2.7 ns for ch_in_valid, both well above what a port-side gate needs. The
# budgets above therefore stand for these ports too.
set spine_in_share 0.50
set spine_out_share 0.40
set chain_share 0.55
set chain_ocv 0.25

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Spine inputs
set spine_inputs [get_ports {sp_in_valid sp_in_data sp_in_side rst_n scan_en scan_in}]
set_input_delay {*}$outside -max [expr {$spine_in_share * $period}] $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs

# Spine outputs
set spine_outputs [get_ports {sp_out_valid sp_out_data scan_out}]
set_output_delay {*}$outside -max [expr {$spine_out_share * $period}] $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# Chain inputs
set chain_inputs [get_ports {ch_in_valid ch_in_data}]
set_input_delay {*}$outside -max [expr {$chain_share * $period}] $chain_inputs
set_input_delay {*}$outside -min [expr {-$chain_ocv}] $chain_inputs

# Chain outputs
set chain_outputs [get_ports {ch_out_valid ch_out_data}]
set_output_delay {*}$outside -max [expr {$chain_share * $period}] $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs
