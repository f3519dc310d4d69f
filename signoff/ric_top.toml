# RF ingress canceller top level, around four copies of ric_part
# Supplies are fed at both ends of every TopMetal2 strap, where the chip's
# straps join them (signoff/ric_top.feed.toml, written by make feed-points)
include = ["signoff/ric_top.limits.toml", "signoff/ric_top.feed.toml"]
design = "design.json"

# The assembled die is 3.5 mm by 3.3 mm, and its decks read the four
# partitions flat, so every tool's time-out is four times the default
patience = 4

# The partition's abstract and timing views; -D part_views=FOLDER points at another build of them
[vars]
part_views = "build/ric_part/views"

[files]
synth = "build/ric_top/synth/ric_top.v"
def = "build/ric_top/pnr/final.def"
gds = "build/ric_top/final_filled.gds"

# The assembled block is what the chip sees, so the kit's density rules are
# judged here, on the filled GDS (make fill-top)
[decks]
density = true

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The partition's own GDS, so that the levels check sees the one that its run signed off
[[macro]]
name = "ric_part"
lef = "$part_views/ric_part.lef"
gds = "build/ric_part/final_filled.gds"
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


# Release 2.0 power goal: 1.02 x 100/85 of release 1.3.1's block with the SRAMs counted in
# full (94.263 mW at 85 MHz, run 037 on the ab1d7e4 layouts), rounded down to 0.1 mW
[[goal]]
figure = "power_mw"
max = 113.1
