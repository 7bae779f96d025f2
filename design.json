{
  "top": "hje_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hje_tb",
    "files": [
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=drops",
      "+test=gaps",
      "+test=latency",
      "+test=banks",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random +case=random1 +seed=1",
      "+test=random +case=random2 +seed=2",
      "+test=errors +case=faults +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hje_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/interface.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
