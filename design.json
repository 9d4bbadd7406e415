{
  "top": "mendoza_ace",
  "files": [
    "rtl/average.v",
    "rtl/clock_gate.v",
    "rtl/cordic.v",
    "rtl/correlator.v",
    "rtl/data_aided.v",
    "rtl/estimator.v",
    "rtl/fine_delay.v",
    "rtl/modulation_removal.v",
    "rtl/phase_rotator.v",
    "rtl/register_block.v",
    "rtl/reset_combiner.v",
    "rtl/reset_synchronizer.v",
    "rtl/result_receiver.v",
    "rtl/result_sender.v",
    "rtl/sample_capture.v",
    "rtl/sample_line.v",
    "rtl/segment_timer.v",
    "rtl/settings_receiver.v",
    "rtl/settings_sender.v",
    "rtl/sram_256x64.v",
    "rtl/synchronizer.v",
    "rtl/window.v",
    "rtl/mendoza_ace.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mendoza_ace_tb",
    "files": [
      "tb/mendoza_ace_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=phase",
      "+test=range",
      "+test=gaps",
      "+test=window",
      "+test=results",
      "+test=commits",
      "+test=resets",
      "+test=ahb",
      "+test=reset_edges",
      "+test=low_snr",
      "+test=release_edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mendoza_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
