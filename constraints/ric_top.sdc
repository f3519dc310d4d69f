# ric_top constraints; RIC_MODE selects func (default), shift or both

set ric_mode func
if {[info exists ::env(RIC_MODE)]} {
    set ric_mode $::env(RIC_MODE)
}

# Clock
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.040 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$ric_mode eq "shift"} {
    set input_max 10.0
    set output_max 10.0
} else {
    set input_max 4.7
    set output_max 5.3
}

# FEQ stream
set_input_delay {*}$outside -max $input_max [get_ports {in_valid in_data}]
set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_data}]

# Trellis decoder stream
set_output_delay {*}$outside -max $output_max [get_ports {out_valid out_data}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_data}]

# Scan
set_input_delay {*}$outside -max $input_max [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max $output_max [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Reset
# rst_n is asynchronous and only reaches the two-stage reset synchronizer, so
# it has no clocked budget. Its assertion is bounded by the specification's
# 5 ns, and its release needs no hold check because the synchronizer takes it
# into the clock domain.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
