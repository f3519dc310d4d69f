{
  "top": "ric_top",
  "files": [
    "rtl/common/ric_pkg.sv",
    "rtl/common/ric_clock_gate.sv",
    "rtl/common/ric_reset_sync.sv",
    "rtl/common/ric_sram.sv",
    "rtl/part/ric_part.sv",
    "rtl/part/ric_part_bank.sv",
    "rtl/part/ric_part_clean.sv",
    "rtl/part/ric_part_mark.sv",
    "rtl/part/ric_part_predict.sv",
    "rtl/part/ric_part_store.sv",
    "rtl/part/ric_part_update.sv",
    "rtl/top/ric_classify.sv",
    "rtl/top/ric_distribute.sv",
    "rtl/top/ric_line_regs.sv",
    "rtl/top/ric_reciprocal.sv",
    "rtl/top/ric_response_delay.sv",
    "rtl/top/ric_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ric_tb",
    "files": ["tb/ric_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=reset",
      "+test=restart",
      "+test=shapes",
      "+test=rules",
      "+test=refs",
      "+test=long",
      "+test=random",
      "+test=directed",
      "+test=reset_async",
      "+test=datacount"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ric_model.py",
  "macros": ["RM_IHPSG13_1P_2048x64_c2_bm_bist", "ric_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ric_top.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
