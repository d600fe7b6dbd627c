{
  "top": "cyanite_sync",
  "files": [
    "build/polarity/src/rtl/cys_pkg.sv",
    "build/polarity/src/rtl/cys_coeff_pkg.sv",
    "build/polarity/src/rtl/cys_sync_flop.sv",
    "build/polarity/src/rtl/cys_reset_sync.sv",
    "build/polarity/src/rtl/cys_reset_bridge.sv",
    "build/polarity/src/rtl/cys_clock_gate.sv",
    "build/polarity/src/rtl/cys_sram_2p.sv",
    "build/polarity/src/rtl/cys_sram_1p.sv",
    "build/polarity/src/rtl/cys_flush_ctrl.sv",
    "build/polarity/src/rtl/cys_sample_buffer.sv",
    "build/polarity/src/rtl/cys_timing_recovery.sv",
    "build/polarity/src/rtl/cys_interpolator.sv",
    "build/polarity/src/rtl/cys_matched_filters.sv",
    "build/polarity/src/rtl/cys_detector_sincos.sv",
    "build/polarity/src/rtl/cys_detector_booth.sv",
    "build/polarity/src/rtl/cys_detector_rotator.sv",
    "build/polarity/src/rtl/cys_detector_dot.sv",
    "build/polarity/src/rtl/cys_detector_branch.sv",
    "build/polarity/src/rtl/cys_detector_select.sv",
    "build/polarity/src/rtl/cys_detector_phase.sv",
    "build/polarity/src/rtl/cys_detector_ted.sv",
    "build/polarity/src/rtl/cys_detector_best.sv",
    "build/polarity/src/rtl/cys_detector_lock.sv",
    "build/polarity/src/rtl/cys_detector.sv",
    "build/polarity/src/rtl/cys_traceback_engine.sv",
    "build/polarity/src/rtl/cys_traceback.sv",
    "build/polarity/src/rtl/cys_output.sv",
    "build/polarity/src/rtl/cys_apb_regs.sv",
    "build/polarity/src/rtl/cys_cfg_bridge.sv",
    "build/polarity/src/rtl/cys_status_bridge.sv",
    "build/polarity/src/rtl/cys_core_regs.sv",
    "build/polarity/src/rtl/cys_mbist.sv",
    "build/polarity/src/rtl/cyanite_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "dc_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cyanite_sync_tb",
    "files": [
      "build/polarity/src/tb/cys_tb_pkg.sv",
      "build/polarity/src/tb/cys_tb_source.sv",
      "build/polarity/src/tb/cys_tb_monitor.sv",
      "build/polarity/src/tb/cyanite_sync_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tb_vectors_beats.hex",
      "tests/cases/tb_vectors_words.hex",
      "tests/cases/tb_vectors_setup.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pacing",
      "+test=overflow",
      "+test=core_reset",
      "+test=dc_reset",
      "+test=apb_reset",
      "+test=apb_write_in_core_reset",
      "+test=starve",
      "+test=mbist_traffic",
      "+test=timing_offset",
      "+test=input_level",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/polarity/src/model/cyanite_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/cyanite_sync.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
