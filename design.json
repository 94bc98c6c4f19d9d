{
  "top": "lcu_top",
  "files": [
    "rtl/lcu_pkg.sv",
    "rtl/lcu_sync.sv",
    "rtl/lcu_reset_sync.sv",
    "rtl/lcu_clock_gate.sv",
    "rtl/lcu_sram_256x64.sv",
    "rtl/lcu_sram_256x32.sv",
    "rtl/lcu_ingress.sv",
    "rtl/lcu_switch.sv",
    "rtl/lcu_bank.sv",
    "rtl/lcu_wait_ctrl.sv",
    "rtl/lcu_free_list.sv",
    "rtl/lcu_walker.sv",
    "rtl/lcu_job_switch.sv",
    "rtl/lcu_grant_switch.sv",
    "rtl/lcu_regs.sv",
    "rtl/lcu_ring_bridge.sv",
    "rtl/lcu_ring_node.sv",
    "rtl/lcu_top.sv"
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
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "lcu_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/lcu_ref_model.sv",
      "tb/lcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=collision",
      "+test=readers",
      "+test=conflict",
      "+test=exhaust",
      "+test=handoff",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_bridge",
      "+test=ring",
      "+test=seed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lcu_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
