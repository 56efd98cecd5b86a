{
  "top": "glomma_cdp",
  "files": [
    "build/eco/src/rtl/cdp_pkg.sv",
    "build/eco/src/rtl/cdp_bist.sv",
    "build/eco/src/rtl/cdp_cand_queue.sv",
    "build/eco/src/rtl/cdp_clock_div.sv",
    "build/eco/src/rtl/cdp_clock_gate.sv",
    "build/eco/src/rtl/cdp_counters.sv",
    "build/eco/src/rtl/cdp_ctrl.sv",
    "build/eco/src/rtl/cdp_eval_delay.sv",
    "build/eco/src/rtl/cdp_fill_scan.sv",
    "build/eco/src/rtl/cdp_inflight.sv",
    "build/eco/src/rtl/cdp_issue_filter.sv",
    "build/eco/src/rtl/cdp_pulse.sv",
    "build/eco/src/rtl/cdp_recent_table.sv",
    "build/eco/src/rtl/cdp_request_queue.sv",
    "build/eco/src/rtl/cdp_reset_sync.sv",
    "build/eco/src/rtl/cdp_score_table.sv",
    "build/eco/src/rtl/cdp_slot_filter.sv",
    "build/eco/src/rtl/cdp_sram.sv",
    "build/eco/src/rtl/cdp_tlb.sv",
    "build/eco/src/rtl/cdp_tlb_miss.sv",
    "build/eco/src/rtl/cdp_tracker.sv",
    "build/eco/src/rtl/glomma_cdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
      "build/eco/src/model/cdp_model.sv",
      "build/eco/src/tb/glomma_cdp_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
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
  "model": "build/eco/src/model/cdp_model.sv",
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
