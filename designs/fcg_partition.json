{
  "top": "fcg_partition",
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
    "rtl/fcg_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fcg_partition_tb",
    "files": [
      "tb/fcg_partition_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=overflow",
      "+test=hold",
      "+test=registers",
      "+test=credits",
      "+test=reset",
      "+test=traffic",
      "+test=collide",
      "+test=rounding",
      "+test=reload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fcg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fcg_partition/config.mk",
    "sdc": [
      "constraints/fcg_partition_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_products_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
