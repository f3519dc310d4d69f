# The DATACOUNT ECO on the routed top of release 1.0 (eco/datacount, flow/eco.mk)
# The limits are the top's. The design file is the patched copy's, whose
# paths lead into build/eco/datacount/src.
include = ["signoff/ric_top.limits.toml", "signoff/ric_top.feed.toml"]
design = "build/eco/datacount/src/design.json"

# The assembled die is 3.5 mm by 3.3 mm, and its decks read the four
# partitions flat, so every tool's time-out is four times the default
patience = 4

# The partition's abstract and timing views; -D part_views=FOLDER points at another build of them
[vars]
part_views = "build/ric_part/views"

[files]
synth = "build/eco/datacount/synth/ric_top.v"
def = "build/eco/datacount/pnr/final.def"
gds = "build/eco/datacount/final.gds"

# The start is the top that the tree builds (signoff/ric_top.toml)
[frozen]
start = "build/ric_top/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The ECO's own targets
# The netlist patch adds 53 cells on filler sites and moves 22 pins, and it
# names 108 nets. With the 22 nets that moved pins leave, it reroutes at most
# 130. The hold stage may add up to ten delay cells, each rerouting at most
# three nets: its input, its output and the net that its load pin leaves.
[[goal]]
figure = "cells_added"
min = 53
max = 63

[[goal]]
figure = "nets_rerouted"
max = 160

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# No new register, setup as at the start, and the start's hold margin of
# 0.1 ns less 5 ps for the flow's timing against the sign-off's
[[goal]]
figure = "registers"
max = 3277

[[goal]]
figure = "setup_slack_ns"
min = 1.75

[[goal]]
figure = "hold_slack_ns"
min = 0.095

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The partition's own GDS, so that the levels check sees the one that its run signed off
[[macro]]
name = "ric_part"
lef = "$part_views/ric_part.lef"
gds = "build/ric_part/final.gds"
lib = { slow = "$part_views/ric_part_slow.lib", typical = "$part_views/ric_part_typ.lib", fast = "$part_views/ric_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ric_top.sdc"]
vars = { RIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ric_top.sdc"]
vars = { RIC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 18 chains by the layout flows of both levels; until then scan_out is tied low and scan_in is unread"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n high during shift, and the reset synchronizer's flops shift through plain scan muxes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is an outside pin that only clears the two-stage reset synchronizer at the spine's south end"
