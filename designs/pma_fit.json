{
  "top": "pma_fit",
  "files": [
    "rtl/pkg/pma_pkg.sv",
    "rtl/common/*.sv",
    "rtl/fit/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pma_tb",
    "files": [
      "rtl/slice/*.sv",
      "rtl/top/*.sv",
      "tb/pma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_fit",
    "plusargs": [
      "+test=workload",
      "+test=core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pma_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/pma_fit/config.mk",
    "sdc": [
      "constraints/pma_fit_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
