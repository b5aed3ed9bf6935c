{
  "top": "bsd_top",
  "files": [
    "rtl/bsd_buffer_ctrl.sv",
    "rtl/bsd_clock_ctrl.sv",
    "rtl/bsd_clock_gate.sv",
    "rtl/bsd_clock_mux.sv",
    "rtl/bsd_config.sv",
    "rtl/bsd_correlator.sv",
    "rtl/bsd_decision.sv",
    "rtl/bsd_ingress_fifo.sv",
    "rtl/bsd_lane.sv",
    "rtl/bsd_lane_input.sv",
    "rtl/bsd_noncoherent_unit.sv",
    "rtl/bsd_offset_accumulator.sv",
    "rtl/bsd_power_step.sv",
    "rtl/bsd_regfile_64x64.sv",
    "rtl/bsd_replay_engine.sv",
    "rtl/bsd_replay_fifo.sv",
    "rtl/bsd_replay_lead.sv",
    "rtl/bsd_replica_ctrl.sv",
    "rtl/bsd_reset_sync.sv",
    "rtl/bsd_reset_sync_foreign.sv",
    "rtl/bsd_sram_256x256.sv",
    "rtl/bsd_sram_256x64.sv",
    "rtl/bsd_sync_2ff.sv",
    "rtl/bsd_test_clock_mux.sv",
    "rtl/bsd_threshold.sv",
    "rtl/bsd_top.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "clk_b",
      "period_ns": 1.017252,
      "target_ns": 1.017252
    },
    {
      "port": "clk_fe",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "clk_dm",
      "period_ns": 1.356336,
      "target_ns": 1.356336
    },
    {
      "port": "clk_scan",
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
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsd_tb",
    "files": [
      "tb/bsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=func_b",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_dm",
      "+test=replica_window",
      "+test=overrun",
      "+test=two_subbands",
      "+test=threshold",
      "+test=second_burst",
      "+test=one_lane",
      "+test=clock_switch"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsd_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "bsd_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/top_func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hypothesis_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
