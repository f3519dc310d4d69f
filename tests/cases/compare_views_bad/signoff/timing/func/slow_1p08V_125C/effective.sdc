create_clock -name clk -period 11.764000 [get_ports {clk}]
set_clock_uncertainty -setup 0.350000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {sp_in_valid rst_n scan_in[0]}]
set_input_delay 5.882000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {sp_in_valid rst_n scan_in[0]}]
set_input_delay -0.250000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {ch_in_valid}]
set_input_delay 6.470200 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {ch_in_valid}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {sp_out_valid scan_out[0]}]
set_output_delay 4.705600 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {sp_out_valid scan_out[0]}]
set_output_delay 0.000000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {ch_out_valid}]
set_output_delay 6.470200 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {result_q$_DFF_P_/CLK}] [get_ports {ch_out_valid}]
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.950000
set_timing_derate -late 1.050000
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.000000 -input_transition_fall 0.000000 [get_ports {clk sp_in_valid ch_in_valid rst_n scan_en scan_in[0]}]
set_load -pin_load 40.000000 [get_ports {sp_out_valid scan_out[0]}]
set_load -pin_load 10.000000 [get_ports {ch_out_valid}]
