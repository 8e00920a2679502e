{
  "top": "lauter",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "axil_clk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lauter_tb",
    "files": [
      "tb/lauter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=pairs",
      "+test=config",
      "+test=corners",
      "+test=framing",
      "+test=abandons",
      "+test=reset_core +seed=1",
      "+test=reset_axil +seed=2",
      "+test=reset_both +seed=3",
      "+test=clip",
      "+test=clip_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lauter_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lauter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_cycles",
    "claimed": 12
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
