{
  "top": "brayer_ilp",
  "files": [
    "rtl/brayer_pkg.sv",
    "rtl/brayer_sync.sv",
    "rtl/brayer_clock_gate.sv",
    "rtl/brayer_clock_reset.sv",
    "rtl/brayer_sram_2048x39.sv",
    "rtl/brayer_sram_256x32.sv",
    "rtl/brayer_sram_64x256.sv",
    "rtl/brayer_sram_256x128.sv",
    "rtl/brayer_intake.sv",
    "rtl/brayer_line_buffer.sv",
    "rtl/brayer_tracker.sv",
    "rtl/brayer_texture_h.sv",
    "rtl/brayer_pingpong.sv",
    "rtl/brayer_texture_v.sv",
    "rtl/brayer_residual.sv",
    "rtl/brayer_tile_buffer.sv",
    "rtl/brayer_output.sv",
    "rtl/brayer_regs.sv",
    "rtl/brayer_mbist.sv",
    "rtl/brayer_ilp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "brayer_ilp_tb",
    "files": [
      "tb/brayer_axi_master.sv",
      "tb/brayer_ilp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=ratio15",
      "+test=workload",
      "+test=minrate",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=pictures +request_period=128",
      "+test=bist",
      "+test=axi +sram_fault=u_tile_texture",
      "+test=backpressure",
      "+test=order",
      "+test=behind"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brayer_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/brayer_ilp_func.sdc"
    ]
  },
  "goal": {
    "figure": "mb_rate_vs_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
