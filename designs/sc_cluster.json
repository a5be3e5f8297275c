{
  "top": "sc_cluster",
  "files": [
    "rtl/sc_clock_gate.sv",
    "rtl/sc_sram_256x64.sv",
    "rtl/sc_sram_64x256.sv",
    "rtl/sc_cluster_step.sv",
    "rtl/sc_cluster_csa.sv",
    "rtl/sc_cluster_adder.sv",
    "rtl/sc_cluster_counters.sv",
    "rtl/sc_cluster_weights.sv",
    "rtl/sc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sc_tb",
    "files": [
      "rtl/sc_sync.sv",
      "rtl/sc_reset_sync.sv",
      "rtl/sc_sram_256x32.sv",
      "rtl/sc_ring_stop.sv",
      "rtl/sc_ring_link.sv",
      "rtl/sc_history.sv",
      "rtl/sc_local_bank.sv",
      "rtl/sc_local_hist.sv",
      "rtl/sc_combine.sv",
      "rtl/sc_update_sched.sv",
      "rtl/sc_top.sv",
      "tb/sc_model.sv",
      "tb/sc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_cluster0",
    "plusargs": [
      "+test=workload",
      "+test=ring_resets",
      "+test=core_resets",
      "+test=random_resets",
      "+test=flushes",
      "+test=loop",
      "+test=local_hazard",
      "+test=stalls",
      "+test=min_resets",
      "+test=update_banks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sc_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": [
        "models/fakeram_256x64.v"
      ]
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "models/fakeram7_64x256.v"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sc_cluster/config.mk",
    "sdc": [
      "constraints/sc_cluster.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
