# A 3 ns clock on ric_top, far shorter than its paths, so flat timing must miss setup
create_clock -name clk -period 3.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_case_analysis 0 [get_ports scan_en]
