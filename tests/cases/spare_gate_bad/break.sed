# The spare flops' clock gate has its test enable tied low, so it never opens in shift
/sg13g2_slgcp_1 spare_clock_gate /,/;/ s/\.SCE([^)]*)/.SCE(1'b0)/
