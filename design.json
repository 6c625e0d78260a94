{
  "top": "ibp",
  "files": [
    "rtl/ibp_clock_gate.sv",
    "rtl/ibp_sync.sv",
    "rtl/ibp_reset_sync.sv",
    "rtl/ibp_sram_2p.sv",
    "rtl/ibp_length_lane.sv",
    "rtl/ibp_verify.sv",
    "rtl/ibp_index.sv",
    "rtl/ibp_base_table.sv",
    "rtl/ibp_tagged_table.sv",
    "rtl/ibp_retrain.sv",
    "rtl/ibp_steer_slot.sv",
    "rtl/ibp_steer.sv",
    "rtl/ibp_fill_pipe.sv",
    "rtl/ibp_apb.sv",
    "rtl/ibp_csr.sv",
    "rtl/ibp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "ibp_tb",
    "files": [
      "model/ibp_model.sv",
      "tb/ibp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=cold +seed=1",
      "+test=mismatch,late_carry,carry_only,wrong_entry,wrong_entry_straddle +seed=1",
      "+test=straddle,wait_straddle,loop_straddle +seed=1",
      "+test=branch +seed=1",
      "+test=backpressure,kill_straddle +seed=1",
      "+test=flush +seed=1",
      "+test=fill +seed=1",
      "+test=apb,train_off +seed=1",
      "+test=reset,reset_phases +seed=1",
      "+test=preset,preset_phases +seed=1",
      "+test=clear,pending_write +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ibp_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ibp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rate_pct",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Caching and Predicting Branch Sequences for Improved Fetch Effectiveness",
      "Understanding and Predicting Indirect Branch Behavior"
    ]
  }
}
