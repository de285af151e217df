{
  "top": "murter_rrm",
  "files": [
    "rtl/rrm_pkg.sv",
    "rtl/murter_rrm.sv",
    "rtl/rrm_capture.sv",
    "rtl/rrm_cdc_handshake.sv",
    "rtl/rrm_clock_gate.sv",
    "rtl/rrm_corr_bank.sv",
    "rtl/rrm_corr_lane.sv",
    "rtl/rrm_ctrl.sv",
    "rtl/rrm_drift.sv",
    "rtl/rrm_energy.sv",
    "rtl/rrm_passthru.sv",
    "rtl/rrm_ref_store.sv",
    "rtl/rrm_regs.sv",
    "rtl/rrm_report.sv",
    "rtl/rrm_reset_sync.sv",
    "rtl/rrm_ring_node.sv",
    "rtl/rrm_search.sv",
    "rtl/rrm_sram_128x64.sv",
    "rtl/rrm_sram_256x64.sv",
    "rtl/rrm_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_bb",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_bb_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "murter_rrm_tb",
    "files": [
      "tb/murter_rrm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets,ring_release",
      "+test=registers,refload,collide,lone_word,dense_master,status_end",
      "+test=spread",
      "+test=repeat",
      "+test=beams",
      "+test=drift",
      "+test=period",
      "+test=channels",
      "+test=reassign,widen",
      "+test=rsrp_step,drift_early",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rrm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/murter_rrm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ssb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Overview of the GSM Radio Interface"
    ]
  }
}
