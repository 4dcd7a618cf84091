{
  "top": "joliet_cix",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.12,
      "target_ns": 1.12
    },
    {
      "port": "clk_line",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "joliet_cix_tb",
    "files": [
      "tb/joliet_cix_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=single_bank",
      "+test=evict",
      "+test=backpressure",
      "+test=rollover",
      "+test=seed",
      "+test=ahb",
      "+test=reset_core",
      "+test=reset_line",
      "+test=reset_all",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cix_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/joliet_cix/setup.tcl",
    "sdc": [
      "constraints/joliet_cix_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_descriptor",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
