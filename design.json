{
  "top": "maxixe_tnr",
  "files": [
    "rtl/tnr_sram_2p.sv",
    "rtl/tnr_sram_1p.sv",
    "rtl/tnr_clock_gate.sv",
    "rtl/tnr_sync.sv",
    "rtl/tnr_reset_sync.sv",
    "rtl/tnr_stream_skid.sv",
    "rtl/tnr_flow_ctrl.sv",
    "rtl/tnr_noise_gain.sv",
    "rtl/tnr_motion.sv",
    "rtl/tnr_recursion.sv",
    "rtl/tnr_smoother.sv",
    "rtl/tnr_profile.sv",
    "rtl/tnr_matcher.sv",
    "rtl/tnr_apb_bridge.sv",
    "rtl/tnr_regs.sv",
    "rtl/maxixe_tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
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
    "top": "maxixe_tnr_tb",
    "files": [
      "tb/maxixe_tnr_tb_pkg.sv",
      "tb/maxixe_tnr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=throughput,widths",
      "+test=model",
      "+test=model +case=width_decrease,matcher_shift",
      "+test=sizes",
      "+test=backpressure,smoother_lag",
      "+test=framing",
      "+test=reset_traffic",
      "+test=reset_min,join_pause",
      "+test=apb",
      "+test=matcher",
      "+test=workload",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/maxixe_tnr_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
