# ERRORS clears on read: spare cells rewired in metal on the routed 1.2 top
ECO_METAL_ONLY := 1
ECO_DERIVE := eco/read_clear/derive.tcl
