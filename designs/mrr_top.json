{
  "top": "mrr_top",
  "files": [
    "rtl/mrr_pkg.sv",
    "rtl/mrr_sync.sv",
    "rtl/mrr_clock_gate.sv",
    "rtl/mrr_sram_256x48.sv",
    "rtl/mrr_sram_64x64.sv",
    "rtl/mrr_hist_buffer.sv",
    "rtl/mrr_matched_filter.sv",
    "rtl/mrr_peak_finder.sv",
    "rtl/mrr_feature_extractor.sv",
    "rtl/mrr_classifier.sv",
    "rtl/mrr_consistency.sv",
    "rtl/mrr_edge_sender.sv",
    "rtl/mrr_edge_receiver.sv",
    "rtl/mrr_result_out.sv",
    "rtl/mrr_mbist_engine.sv",
    "rtl/mrr_resolver.sv",
    "rtl/mrr_sram_256x64.sv",
    "rtl/mrr_apb_regs.sv",
    "rtl/mrr_config_sync.sv",
    "rtl/mrr_frame_ctrl.sv",
    "rtl/mrr_power_ctrl.sv",
    "rtl/mrr_result_fifo.sv",
    "rtl/mrr_result_merge.sv",
    "rtl/mrr_mbist_ctrl.sv",
    "rtl/mrr_test_ctrl.sv",
    "rtl/mrr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mrr_top_tb",
    "files": [
      "tb/mrr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=single,stop_edge",
      "+test=reenable +case=single",
      "+test=idle",
      "+test=backpressure,merge_order,drift",
      "+test=resets +verilator+rand+reset+2 +seed=3",
      "+test=apb",
      "+test=powerup,mbist +verilator+rand+reset+2 +verilator+seed+2",
      "+test=sleep",
      "+test=frames,restart_hold,disable_behind,restart_pair,restart_cut,restart_random",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mrr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "mrr_resolver"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mrr_top/config.mk",
    "sdc": [
      "constraints/mrr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
