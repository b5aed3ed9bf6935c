{
  "top": "bsd_top",
  "files": [
    "build/eco/src/rtl/bsd_buffer_ctrl.sv",
    "build/eco/src/rtl/bsd_clock_ctrl.sv",
    "build/eco/src/rtl/bsd_clock_gate.sv",
    "build/eco/src/rtl/bsd_clock_mux.sv",
    "build/eco/src/rtl/bsd_config.sv",
    "build/eco/src/rtl/bsd_correlator.sv",
    "build/eco/src/rtl/bsd_decision.sv",
    "build/eco/src/rtl/bsd_ingress_fifo.sv",
    "build/eco/src/rtl/bsd_lane.sv",
    "build/eco/src/rtl/bsd_lane_input.sv",
    "build/eco/src/rtl/bsd_noncoherent_unit.sv",
    "build/eco/src/rtl/bsd_offset_accumulator.sv",
    "build/eco/src/rtl/bsd_power_step.sv",
    "build/eco/src/rtl/bsd_regfile_64x64.sv",
    "build/eco/src/rtl/bsd_replay_engine.sv",
    "build/eco/src/rtl/bsd_replay_fifo.sv",
    "build/eco/src/rtl/bsd_replay_lead.sv",
    "build/eco/src/rtl/bsd_replica_ctrl.sv",
    "build/eco/src/rtl/bsd_reset_sync.sv",
    "build/eco/src/rtl/bsd_reset_sync_foreign.sv",
    "build/eco/src/rtl/bsd_sram_256x256.sv",
    "build/eco/src/rtl/bsd_sram_256x64.sv",
    "build/eco/src/rtl/bsd_sync_2ff.sv",
    "build/eco/src/rtl/bsd_test_clock_mux.sv",
    "build/eco/src/rtl/bsd_threshold.sv",
    "build/eco/src/rtl/bsd_top.sv"
  ],
  "inc": [
    "build/eco/src/rtl"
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
      "build/eco/src/tb/bsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=func_b +cases=build/eco/src/tests/cases",
      "+test=reset_core +cases=build/eco/src/tests/cases",
      "+test=reset_fe +cases=build/eco/src/tests/cases",
      "+test=reset_dm +cases=build/eco/src/tests/cases",
      "+test=replica_window +cases=build/eco/src/tests/cases",
      "+test=overrun +cases=build/eco/src/tests/cases",
      "+test=two_subbands +cases=build/eco/src/tests/cases",
      "+test=threshold +cases=build/eco/src/tests/cases",
      "+test=second_burst +cases=build/eco/src/tests/cases",
      "+test=one_lane +cases=build/eco/src/tests/cases",
      "+test=clock_switch +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bsd_model.py",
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
