{
  "top": "odp_tracker",
  "files": [
    "rtl/odp_pkg.sv",
    "rtl/odp_sync.sv",
    "rtl/odp_reset_sync.sv",
    "rtl/odp_icg.sv",
    "rtl/odp_slice.sv",
    "rtl/odp_sram_256x128.sv",
    "rtl/odp_bank_arb.sv",
    "rtl/odp_bank.sv",
    "rtl/odp_req_xbar.sv",
    "rtl/odp_rsp_xbar.sv",
    "rtl/odp_pipe.sv",
    "rtl/odp_miss_intake.sv",
    "rtl/odp_miss_table.sv",
    "rtl/odp_miss_pages.sv",
    "rtl/odp_miss_inval.sv",
    "rtl/odp_miss_decide.sv",
    "rtl/odp_miss.sv",
    "rtl/odp_park_intake.sv",
    "rtl/odp_park_store.sv",
    "rtl/odp_park.sv",
    "rtl/odp_dirty_log.sv",
    "rtl/odp_regs.sv",
    "rtl/odp_cdc.sv",
    "rtl/odp_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odp_tracker_tb",
    "files": [
      "model/odp_ref_pkg.sv",
      "tb/odp_tracker_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arbitration",
      "+test=invalidation",
      "+test=misses",
      "+test=park",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=fence_upstream",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/odp_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/odp_tracker/config.mk",
    "sdc": [
      "constraints/odp_tracker.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_placements_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Crossbar Switch On-chip Bus for Performance Improvement of SoC (Heo and Ryoo), section 3.2 and Table 1"
    ]
  }
}
