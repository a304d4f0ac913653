{
  "top": "fcg_top",
  "files": [
    "rtl/fcg_clock_gate.sv",
    "rtl/fcg_sram_256x48.sv",
    "rtl/fcg_sram_256x64.sv",
    "rtl/fcg_noise.sv",
    "rtl/fcg_filter.sv",
    "rtl/fcg_interp.sv",
    "rtl/fcg_xbuf.sv",
    "rtl/fcg_lane.sv",
    "rtl/fcg_part_ctrl.sv",
    "rtl/fcg_part_cfg.sv",
    "rtl/fcg_part_out.sv",
    "rtl/fcg_partition.sv",
    "rtl/fcg_sync.sv",
    "rtl/fcg_reset_sync.sv",
    "rtl/fcg_ring_node.sv",
    "rtl/fcg_cfg_bridge.sv",
    "rtl/fcg_cfg_master.sv",
    "rtl/fcg_sequencer.sv",
    "rtl/fcg_rx_fifo.sv",
    "rtl/fcg_merge.sv",
    "rtl/fcg_gain.sv",
    "rtl/fcg_out.sv",
    "rtl/fcg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fcg_top_tb",
    "files": [
      "tb/fcg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=overrun",
      "+test=factors",
      "+test=collide",
      "+test=ring",
      "+test=rounding"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fcg_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fcg_top/config.mk",
    "sdc": [
      "constraints/fcg_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_coefficients_per_update",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
