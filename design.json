{
  "top": "rrb",
  "files": [
    "rtl/rrb_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_128x64.sv",
    "rtl/bucket_pipe.sv",
    "rtl/slot_arbiter.sv",
    "rtl/group_wake.sv",
    "rtl/debit.sv",
    "rtl/class_state.sv",
    "rtl/backlog.sv",
    "rtl/elig_queue.sv",
    "rtl/rebalance_ctrl.sv",
    "rtl/lane_sum.sv",
    "rtl/lane.sv",
    "rtl/group_engine.sv",
    "rtl/rebalance.sv",
    "rtl/cfg.sv",
    "rtl/ring_station.sv",
    "rtl/tap.sv",
    "rtl/mbist.sv",
    "rtl/rrb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rrb_tb",
    "files": [
      "tb/rrb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/waterfill_tenant.mem",
      "tests/cases/waterfill_group.mem",
      "tests/cases/waterfill_class.mem"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards,capped",
      "+test=rewrite,limit_displaced",
      "+test=converge",
      "+test=burst,elig_stall",
      "+test=groups",
      "+test=config,reset_access",
      "+test=resets,init_fall",
      "+test=tap",
      "+test=waterfill",
      "+test=limit_race,limit_offered",
      "+test=lane_late,limit_alias"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrb_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc",
      "constraints/capture.sdc",
      "constraints/mbist.sdc"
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
