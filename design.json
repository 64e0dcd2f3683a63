{
  "top": "kuduro_bmr",
  "files": [
    "rtl/kbmr_fit_table_pkg.sv",
    "rtl/kbmr_clock_mux.sv",
    "rtl/kbmr_icg.sv",
    "rtl/kbmr_sync.sv",
    "rtl/kbmr_clock_ctrl.sv",
    "rtl/kbmr_grant_intake.sv",
    "rtl/kbmr_outstanding_queue.sv",
    "rtl/kbmr_report_queue.sv",
    "rtl/kbmr_sram_256x64.sv",
    "rtl/kbmr_writeback_buffer.sv",
    "rtl/kbmr_record_store.sv",
    "rtl/kbmr_core.sv",
    "rtl/kbmr_reciprocal.sv",
    "rtl/kbmr_fit_unit.sv",
    "rtl/kbmr_lane_array.sv",
    "rtl/kbmr_loop_filter.sv",
    "rtl/kbmr_preamble_sums.sv",
    "rtl/kbmr_regfile_64x64.sv",
    "rtl/kbmr_recall_fifo.sv",
    "rtl/kbmr_reset_link.sv",
    "rtl/kbmr_reset_sync.sv",
    "rtl/kbmr_return_fifo.sv",
    "rtl/kbmr_ring.sv",
    "rtl/kbmr_state_sets.sv",
    "rtl/kbmr_track_trees.sv",
    "rtl/kbmr_sample_path.sv",
    "rtl/kbmr_time_base.sv",
    "rtl/kbmr_less_than.sv",
    "rtl/kbmr_sequencer.sv",
    "rtl/kuduro_bmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.884,
      "target_ns": 0.884
    },
    {
      "port": "clk_core",
      "period_ns": 1.286,
      "target_ns": 1.286
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_kuduro_bmr",
    "files": [
      "tb/tb_kuduro_bmr_pkg.sv",
      "tb/tb_kuduro_bmr.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=fit_lanes",
      "+test=onu_config",
      "+test=forwarding",
      "+test=config_outstanding",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_smp",
      "+test=frame_late",
      "+test=latency",
      "+test=fifo_full",
      "+test=capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "refmodel/kbmr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kuduro_bmr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
