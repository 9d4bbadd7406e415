{
  "top": "mendoza_ace",
  "files": ["rtl/mendoza_ace.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.14, "target_ns": 7.14},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "mendoza_ace_tb",
    "files": ["tb/mendoza_ace_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mendoza_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
