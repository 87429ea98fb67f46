{
  "top": "ivh_hub",
  "files": [
    "rtl/ivh_pkg.sv",
    "rtl/ivh_clock_gate.sv",
    "rtl/ivh_sync.sv",
    "rtl/ivh_reset_sync.sv",
    "rtl/ivh_sram_64x64.sv",
    "rtl/ivh_sram_128x64.sv",
    "rtl/ivh_ingress.sv",
    "rtl/ivh_arbiter.sv",
    "rtl/ivh_order_queue.sv",
    "rtl/ivh_fanout.sv",
    "rtl/ivh_agent_port.sv",
    "rtl/ivh_epoch_table.sv",
    "rtl/ivh_scoreboard.sv",
    "rtl/ivh_retire.sv",
    "rtl/ivh_completion.sv",
    "build/isolation/rtl/ivh_regs.sv",
    "rtl/ivh_mgmt_bridge.sv",
    "rtl/ivh_hub.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "model/ivh_ref_model.sv",
      "tb/ivh_agent_model.sv",
      "tb/ivh_tb.sv"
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
  "model": "model/ivh_ref_model.sv",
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
