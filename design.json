{
  "top": "mvr",
  "files": [
    "rtl/mvr_config.sv",
    "rtl/mvr_clock_gate.sv",
    "rtl/mvr_sync.sv",
    "rtl/mvr_reset_sync.sv",
    "rtl/mvr_sram_sp.sv",
    "rtl/mvr_sram_tp.sv",
    "rtl/mvr_window_cache.sv",
    "rtl/mvr_current_buffer.sv",
    "rtl/mvr_interpolator.sv",
    "rtl/mvr_lane.sv",
    "rtl/mvr_accumulator.sv",
    "rtl/mvr_reciprocal.sv",
    "rtl/mvr_solver.sv",
    "rtl/mvr_sequencer.sv",
    "rtl/mvr_pass_through.sv",
    "rtl/mvr_ring_node.sv",
    "rtl/mvr_registers.sv",
    "rtl/mvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ring_clk",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_tb",
    "files": [
      "tb/mvr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=special +seed=4",
      "+test=special_thr +seed=5",
      "+test=buffer_ahead +seed=6",
      "+test=full +seed=12",
      "+test=registers +seed=15",
      "+test=either +seed=16",
      "+test=either_change +seed=17",
      "+test=either_flight +seed=18",
      "+test=either_resets +seed=19"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vector",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
