{
  "top": "ipm",
  "files": [
    "rtl/ipm_clock_gate.sv",
    "rtl/ipm_bank_arbiter.sv",
    "rtl/ipm_filter.sv",
    "rtl/ipm_gather_quad.sv",
    "rtl/ipm_gather_select.sv",
    "rtl/ipm_gather.sv",
    "rtl/ipm_output.sv",
    "rtl/ipm_mult.sv",
    "rtl/ipm_projection_seed.sv",
    "rtl/ipm_projection_datapath.sv",
    "rtl/ipm_projection_scale.sv",
    "rtl/ipm_projection_window.sv",
    "rtl/ipm_projection.sv",
    "rtl/ipm_pyramid_derive.sv",
    "rtl/ipm_pyramid_input.sv",
    "rtl/ipm_pyramid_level0_queue.sv",
    "rtl/ipm_pyramid.sv",
    "rtl/ipm_regs.sv",
    "rtl/ipm_reset_sync.sv",
    "rtl/ipm_sram.sv",
    "rtl/ipm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.6956,
      "target_ns": 8.6956
    },
    {
      "port": "axil_clk",
      "period_ns": 17.3912,
      "target_ns": 17.3912
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ipm_tb",
    "files": [
      "tb/ipm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tb/tall_rows"
    ],
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=burst25",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=malformed",
      "+test=directed",
      "+test=commit_phase",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ipm_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ipm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}