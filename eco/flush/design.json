{
  "top": "ivh_hub",
  "files": [
    "build/flush/src/rtl/ivh_pkg.sv",
    "build/flush/src/rtl/ivh_clock_gate.sv",
    "build/flush/src/rtl/ivh_sync.sv",
    "build/flush/src/rtl/ivh_reset_sync.sv",
    "build/flush/src/rtl/ivh_sram_64x64.sv",
    "build/flush/src/rtl/ivh_sram_128x64.sv",
    "build/flush/src/rtl/ivh_ingress.sv",
    "build/flush/src/rtl/ivh_arbiter.sv",
    "build/flush/src/rtl/ivh_order_queue.sv",
    "build/flush/src/rtl/ivh_fanout.sv",
    "build/flush/src/rtl/ivh_agent_port.sv",
    "build/flush/src/rtl/ivh_epoch_table.sv",
    "build/flush/src/rtl/ivh_scoreboard.sv",
    "build/flush/src/rtl/ivh_retire.sv",
    "build/flush/src/rtl/ivh_completion.sv",
    "build/flush/src/rtl/ivh_regs.sv",
    "build/flush/src/rtl/ivh_mgmt_bridge.sv",
    "build/flush/src/rtl/ivh_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mgmt_clk",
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
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivh_tb",
    "files": [
      "build/flush/src/model/ivh_ref_model.sv",
      "build/flush/src/tb/ivh_agent_model.sv",
      "build/flush/src/tb/ivh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fabric_reset +seed=3",
      "+test=mgmt_reset +seed=4",
      "+test=errors +seed=5",
      "+test=credits +seed=6",
      "+test=window +seed=7",
      "+test=races +seed=8",
      "+test=enables +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11",
      "+test=isolation +seed=12"
    ],
    "defines": [
      "IVH_ISOLATION"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/flush/src/model/ivh_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ivh_hub_func.sdc"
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
