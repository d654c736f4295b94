{
  "top": "pd_analyzer",
  "files": [
    "build/pd_analyzer_130/src/rtl/pd_pkg.sv",
    "build/pd_analyzer_130/src/rtl/pd_adc_capture.sv",
    "build/pd_analyzer_130/src/rtl/pd_analyzer.sv",
    "build/pd_analyzer_130/src/rtl/pd_canceller.sv",
    "build/pd_analyzer_130/src/rtl/pd_canceller_lane.sv",
    "build/pd_analyzer_130/src/rtl/pd_canceller_refresh.sv",
    "build/pd_analyzer_130/src/rtl/pd_classifier.sv",
    "build/pd_analyzer_130/src/rtl/pd_clock_gate.sv",
    "build/pd_analyzer_130/src/rtl/pd_clock_mux.sv",
    "build/pd_analyzer_130/src/rtl/pd_control.sv",
    "build/pd_analyzer_130/src/rtl/pd_detector.sv",
    "build/pd_analyzer_130/src/rtl/pd_dma_out.sv",
    "build/pd_analyzer_130/src/rtl/pd_event_log.sv",
    "build/pd_analyzer_130/src/rtl/pd_hist_updater.sv",
    "build/pd_analyzer_130/src/rtl/pd_reset_level.sv",
    "build/pd_analyzer_130/src/rtl/pd_reset_sync.sv",
    "build/pd_analyzer_130/src/rtl/pd_ring_node.sv",
    "build/pd_analyzer_130/src/rtl/pd_sram_1p_512x64.sv",
    "build/pd_analyzer_130/src/rtl/pd_sram_2p_512x32.sv",
    "build/pd_analyzer_130/src/rtl/pd_sync2.sv",
    "build/pd_analyzer_130/src/rtl/pd_sync3.sv",
    "build/pd_analyzer_130/src/rtl/pd_tagger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "clk_adc",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pd_analyzer_tb",
    "files": [
      "build/pd_analyzer_130/src/tb/pd_analyzer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=windows",
      "+test=training",
      "+test=refresh_lag",
      "+test=baseline",
      "+test=hist_burst",
      "+test=dump",
      "+test=reset_alone",
      "+test=reset_min,adc_reset_edge",
      "+test=ring,overflow_reset",
      "+test=reset_cross,dump_slow_host"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pd_analyzer_130.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
