{
  "top": "glomma_cdp",
  "files": [
    "rtl/cdp_pkg.sv",
    "rtl/cdp_bist.sv",
    "rtl/cdp_cand_queue.sv",
    "rtl/cdp_clock_div.sv",
    "rtl/cdp_clock_gate.sv",
    "rtl/cdp_counters.sv",
    "rtl/cdp_ctrl.sv",
    "rtl/cdp_eval_delay.sv",
    "rtl/cdp_fill_scan.sv",
    "rtl/cdp_inflight.sv",
    "rtl/cdp_issue_filter.sv",
    "rtl/cdp_pulse.sv",
    "rtl/cdp_recent_table.sv",
    "rtl/cdp_request_queue.sv",
    "rtl/cdp_reset_sync.sv",
    "rtl/cdp_score_table.sv",
    "rtl/cdp_slot_filter.sv",
    "rtl/cdp_sram.sv",
    "rtl/cdp_tlb.sv",
    "rtl/cdp_tlb_miss.sv",
    "rtl/cdp_tracker.sv",
    "rtl/glomma_cdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "glomma_cdp_tb",
    "files": [
      "model/cdp_model.sv",
      "tb/glomma_cdp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ready_stress",
      "+test=axi_fabric",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=pf_stall",
      "+test=l2_drop",
      "+test=learning",
      "+test=aligned",
      "+test=bist",
      "+test=tlb"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cdp_model.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/clock_1200.sdc",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
