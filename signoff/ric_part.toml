# RF ingress canceller partition, placed four times in the top
# Supplies are fed where the top's TopMetal2 straps cross the TopMetal1 pins
# in the south copies, whose crossings the north copies mirror
# (signoff/ric_part.feed.toml, written by make feed-points)
include = ["signoff/ric_part.limits.toml", "signoff/ric_part.feed.toml"]
design = "designs/ric_part.json"

# The GDS is the filled one (make fill-part). Its density is reported by
# make density-part and judged on the assembled block only, because a
# partition alone can't meet the kit's global rules: it holds no TopMetal2,
# and its Activ reaches about 35% at best.
[files]
synth = "build/ric_part/synth/ric_part.v"
def = "build/ric_part/final.def"
gds = "build/ric_part/final_filled.gds"

# The SRAM's A_DOUT limit reads as the kit's 0.064 pF here, as in the flow, so
# the read-data pins need no [[timing.macro_pin]] entry
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ric_part.sdc"]
vars = { RIC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ric_part.sdc"]
vars = { RIC_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 4 chains by the layout flow; until then scan_out is tied low and scan_in is unread"

# Port budgets, as derived in constraints/ric_part.sdc
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sp_in_*"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "sp_out_*"
output_pct = [0.0, 40.0]
load_ff = 40

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]
load_ff = 40

[[timing.port]]
name = "ch_in_*"
modes = ["func"]
input_ns = [-0.25, 5.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ch_in_*"
modes = ["shift"]
input_ns = [-0.25, 22.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ch_out_*"
output_pct = [0.0, 55.0]
load_ff = 10


# The partition's share of the block's power goal (signoff/ric_top.toml),
# recorded beside it without a bound of its own
[[goal]]
figure = "power_mw"

# SRAM access power that the check's own weighting of the Liberty leaves out, from
# scripts/sram_power.py --period-ns 10 on the release 1.3.1 run's power outputs (run 036)
[power]
macro_mw.RM_IHPSG13_1P_2048x64_c2_bm_bist = 2.302
