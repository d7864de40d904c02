{
  "top": "tmu",
  "files": [
    "rtl/tmu_pkg.sv",
    "rtl/tmu_bank_ram.sv",
    "rtl/tmu_free_map.sv",
    "rtl/tmu_list_update.sv",
    "rtl/tmu_bank_xbar.sv",
    "rtl/tmu_walker.sv",
    "rtl/tmu_engine.sv",
    "rtl/tmu_sync.sv",
    "rtl/tmu_reset_sync.sv",
    "rtl/tmu_head_ram.sv",
    "rtl/tmu_front.sv",
    "rtl/tmu_order.sv",
    "rtl/tmu_head.sv",
    "rtl/tmu_merge.sv",
    "rtl/tmu_regs.sv",
    "rtl/tmu_sensor_if.sv",
    "views/pvt_sensor/pvt_sensor.v",
    "rtl/tmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tmu_tb",
    "files": [
      "tb/pvt_sensor_env.sv",
      "tb/tmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single_bin",
      "+test=wildcards",
      "+test=overflow",
      "+test=ecc +then=alarm",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=ordering",
      "+test=bank_contention"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tmu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_2048x39",
    "pvt_sensor",
    "tmu_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/tmu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
