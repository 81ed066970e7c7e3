{
  "top": "wsched",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_rf64x64.sv",
    "rtl/sram_sp256x64.sv",
    "rtl/wsched_ring_cdc.sv",
    "rtl/wsched_ring.sv",
    "rtl/wsched_regs.sv",
    "rtl/wsched_throttle.sv",
    "rtl/wsched_sb_warp.sv",
    "rtl/wsched_scoreboard.sv",
    "rtl/wsched_intake.sv",
    "rtl/wsched_select.sv",
    "rtl/wsched_lane_merge.sv",
    "rtl/sram_rf64x64_masked.sv",
    "rtl/wsched_lanes.sv",
    "rtl/wsched_branch.sv",
    "rtl/wsched_barrier_bank.sv",
    "rtl/wsched_barrier.sv",
    "rtl/wsched_issue.sv",
    "rtl/wsched.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wsched_tb",
    "files": [
      "tb/sensor_bench_pkg.sv",
      "model/wsched_model_pkg.sv",
      "tb/wsched_tb_pkg.sv",
      "tb/wsched_front_end.sv",
      "tb/wsched_collectors.sv",
      "tb/wsched_writeback.sv",
      "tb/wsched_branch_unit.sv",
      "tb/wsched_ring_agent.sv",
      "tb/wsched_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=branch_loop",
      "+test=diverge",
      "+test=scoreboard",
      "+test=credits",
      "+test=alarm",
      "+test=pick_order",
      "+test=resets",
      "+test=ring",
      "+test=meet",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wsched_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "droop_temp_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
