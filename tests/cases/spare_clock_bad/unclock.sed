# The top's first spare flop is clocked from a constant instead of the clock tree
/sg13g2_sdfrbpq_1 spare_00_sdfrbpq_0 /,/;/ s/\.CLK([^)]*)/.CLK(1'b0)/
