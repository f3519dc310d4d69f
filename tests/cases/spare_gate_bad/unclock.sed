# A functional register of the top is clocked from the spare flops' gate, so no clock reaches it in function
/sg13g2_sdfrbpq_1 \\u_response_delay\.valid\[1\]\$_SDFF_PP0_ /,/;/ s/\.CLK([^)]*)/.CLK(spare_gated_clock)/
