{
  "top": "hte",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hte_tb",
    "files": [
      "tb/hte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=uniform",
      "+test=long",
      "+test=headers",
      "+test=station",
      "+test=registers",
      "+test=races",
      "+test=resets",
      "+test=errors",
      "+test=backpressure",
      "+test=mixed"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hte_model.py",
  "macros": [
    "fakeram_256x64",
    "hte_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hte_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mframes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
