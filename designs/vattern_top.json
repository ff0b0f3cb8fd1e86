{
  "top": "vattern_top",
  "files": [
    "rtl/sram_256x64.v",
    "rtl/sram_512x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/lane_fir.v",
    "rtl/lane_unfold.v",
    "rtl/vattern_lane.v",
    "rtl/vattern_capture.v",
    "rtl/vattern_north_band.v",
    "rtl/vattern_framer.v",
    "rtl/vattern_latency_buffer.v",
    "rtl/vattern_readout.v",
    "rtl/vattern_regs.v",
    "rtl/vattern_coef_ctrl.v",
    "rtl/vattern_apb.v",
    "rtl/vattern_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    },
    {
      "port": "pclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vattern_tb",
    "files": [
      "tb/vattern_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coefficients",
      "+test=run_control",
      "+test=readout",
      "+test=drops",
      "+test=strobes",
      "+test=short_crossing",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=strobe_restart",
      "+test=reset_apb_late"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vattern_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "vattern_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vattern_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
