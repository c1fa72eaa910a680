{
  "top": "etamine_sld",
  "files": [
    "rtl/sld_clock_gate.sv",
    "rtl/sld_reset_sync.sv",
    "rtl/sld_sram_1024x64.sv",
    "rtl/sld_sram_256x64.sv",
    "rtl/sld_input.sv",
    "rtl/sld_registers.sv",
    "rtl/sld_dot.sv",
    "rtl/sld_window.sv",
    "rtl/sld_reference.sv",
    "rtl/sld_lane.sv",
    "rtl/sld_peak.sv",
    "rtl/sld_output.sv",
    "rtl/sld_bist.sv",
    "rtl/etamine_sld.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.71, "target_ns": 9.71}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "etamine_sld_tb",
    "files": ["tb/etamine_sld_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=1",
      "+test=registers",
      "+test=packets",
      "+test=reset",
      "+test=bist",
      "+test=bist_reset",
      "+test=directed",
      "+test=settings",
      "+test=short_frames",
      "+test=drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sld_model.py",
  "macros": ["RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_pixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
