{
  "top": "skeq",
  "files": [
    "rtl/skeq_sync.sv",
    "rtl/skeq_sync_fall.sv",
    "rtl/skeq_reset_sync.sv",
    "rtl/skeq_clock_gate.sv",
    "rtl/skeq_clock_mux.sv",
    "rtl/skeq_clock_root.sv",
    "rtl/skeq_farrow.sv",
    "rtl/skeq_lane.sv",
    "rtl/skeq_sram.sv",
    "rtl/skeq_est*.sv",
    "rtl/skeq_datapath.sv",
    "rtl/skeq_regfile.sv",
    "rtl/skeq_apb.sv",
    "rtl/skeq_switch_ctrl.sv",
    "rtl/skeq.sv"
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
      "tb/skeq_tb_pkg.sv",
      "tb/skeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rate_b",
      "+test=switch +seed=1",
      "+test=presetn +seed=2",
      "+test=rst_n +seed=3",
      "+test=resets +seed=4",
      "+test=apb,hold_sequence,rate_write_reset +seed=5",
      "+test=gaps,limit +seed=8",
      "+test=clipped",
      "+test=lane_enable +seed=6",
      "+test=rate_b +case=estimator",
      "+test=test_mode +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skeq_model.py",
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
