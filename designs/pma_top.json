{
  "top": "pma_top",
  "files": [
    "rtl/pkg/pma_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv",
    "rtl/fit/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "rx_clk",
      "period_ns": 1.220703125,
      "target_ns": 1.220703125
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pma_tb",
    "files": [
      "tb/pma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturation",
      "+test=core_reset",
      "+test=rx_reset",
      "+test=backpressure",
      "+test=slots",
      "+test=counts",
      "+test=exclusion",
      "+test=framing",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pma_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_2048x39",
    "pma_slice",
    "pma_fit"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pma_top/config.mk",
    "sdc": [
      "constraints/pma_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low"
    }
  ]
}
