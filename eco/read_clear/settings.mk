# ERRORS clears on read: spare cells rewired in metal on the routed 1.2 top
ECO_METAL_ONLY := 1
ECO_DERIVE := eco/read_clear/derive.tcl

# Window of the nets picture (make eco-picture), x1 y1 x2 y2 in um
ECO_PICTURE_AREA := 1600 1250 1900 2100
