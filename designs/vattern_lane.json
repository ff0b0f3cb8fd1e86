{
  "top": "vattern_lane",
  "files": [
    "rtl/sram_256x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/lane_fir.v",
    "rtl/lane_unfold.v",
    "rtl/vattern_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.316,
      "target_ns": 8.316
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "vattern_tb",
    "files": [
      "rtl/sram_512x64.v",
      "rtl/vattern_capture.v",
      "rtl/vattern_north_band.v",
      "rtl/vattern_framer.v",
      "rtl/vattern_latency_buffer.v",
      "rtl/vattern_readout.v",
      "rtl/vattern_regs.v",
      "rtl/vattern_coef_ctrl.v",
      "rtl/vattern_apb.v",
      "rtl/vattern_top.v",
      "tb/vattern_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coefficients",
      "+test=run_control",
      "+test=readout",
      "+test=drops",
      "+test=strobes",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vattern_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/vattern_lane_func.sdc"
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
