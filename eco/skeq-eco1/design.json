{
  "top": "skeq",
  "files": [
    "build/eco1/tree/rtl/skeq_sync.sv",
    "build/eco1/tree/rtl/skeq_sync_fall.sv",
    "build/eco1/tree/rtl/skeq_reset_sync.sv",
    "build/eco1/tree/rtl/skeq_clock_gate.sv",
    "build/eco1/tree/rtl/skeq_clock_mux.sv",
    "build/eco1/tree/rtl/skeq_clock_root.sv",
    "build/eco1/tree/rtl/skeq_farrow.sv",
    "build/eco1/tree/rtl/skeq_lane.sv",
    "build/eco1/tree/rtl/skeq_sram.sv",
    "build/eco1/tree/rtl/skeq_est*.sv",
    "build/eco1/tree/rtl/skeq_datapath.sv",
    "build/eco1/tree/rtl/skeq_regfile.sv",
    "build/eco1/tree/rtl/skeq_apb.sv",
    "build/eco1/tree/rtl/skeq_switch_ctrl.sv",
    "build/eco1/tree/rtl/skeq.sv"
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
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "skeq_tb",
    "files": [
      "build/eco1/tree/tb/skeq_tb_pkg.sv",
      "build/eco1/tree/tb/skeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tree/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rate_b",
      "+test=switch +seed=1",
      "+test=presetn +seed=2",
      "+test=rst_n +seed=3",
      "+test=resets +seed=4",
      "+test=apb +seed=5",
      "+test=gaps,limit +seed=8 +cases=build/eco1/tree/tests/cases",
      "+test=clipped",
      "+test=lane_enable +seed=6",
      "+test=rate_b +case=estimator",
      "+test=test_mode +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/tree/model/skeq_model.py",
  "macros": [
    "fakeram_256x64",
    "skeq_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/skeq/config.mk",
    "sdc": [
      "constraints/skeq.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
