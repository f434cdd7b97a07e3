{
  "top": "skeq_lane",
  "files": [
    "rtl/skeq_sync_fall.sv",
    "rtl/skeq_reset_sync.sv",
    "rtl/skeq_clock_gate.sv",
    "rtl/skeq_clock_mux.sv",
    "rtl/skeq_clock_root.sv",
    "rtl/skeq_farrow.sv",
    "rtl/skeq_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_ra",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_rb",
      "period_ns": 1.33334,
      "target_ns": 1.33334
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "skeq_lane_tb",
    "files": [
      "tb/skeq_tb_pkg.sv",
      "tb/skeq_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=rate_a",
      "+test=rate_b +seed=2",
      "+test=reset +seed=3",
      "+test=rate_b +seed=4",
      "+test=test_mode +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skeq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/skeq_lane/config.mk",
    "sdc": [
      "constraints/skeq_lane.sdc"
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
