create_clock -name clk -period 11.763999939 [get_ports {clk}]
