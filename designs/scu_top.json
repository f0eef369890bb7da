{
  "top": "scu_top",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_bind.sv",
    "rtl/scu_chal_bcast.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_eval.sv",
    "rtl/scu_ext_add.sv",
    "rtl/scu_ext_mul.sv",
    "rtl/scu_finish.sv",
    "rtl/scu_ingest.sv",
    "rtl/scu_lane.sv",
    "rtl/scu_lane_ctrl.sv",
    "rtl/scu_m31_mul.sv",
    "rtl/scu_pair_scan.sv",
    "rtl/scu_reduce.sv",
    "rtl/scu_reset_copy.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_ring.sv",
    "rtl/scu_skid_buffer.sv",
    "rtl/scu_spine_bus.sv",
    "rtl/scu_sram_256x128.sv",
    "rtl/scu_sram_256x32.sv",
    "rtl/scu_sync.sv",
    "rtl/scu_top.sv",
    "rtl/scu_top_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "scu_tb",
    "files": [
      "model/scu_model_pkg.sv",
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=back_to_back",
      "+test=stalls",
      "+test=bad_input",
      "+test=weights",
      "+test=reset_alone",
      "+test=reset_min",
      "+test=reset_handshake",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scu_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "scu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_multiplier_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
