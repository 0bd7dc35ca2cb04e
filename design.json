{
  "top": "polcalock_chip",
  "files": [
    "rtl/polcalock_pkg.sv",
    "rtl/agc.sv",
    "rtl/cell_manager.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/correlator_lane.sv",
    "rtl/decimator.sv",
    "rtl/fir_stage.sv",
    "rtl/history_bank.sv",
    "rtl/history_reader.sv",
    "rtl/history_writer.sv",
    "rtl/kalman_filter.sv",
    "rtl/magnitude.sv",
    "rtl/mbist_collar.sv",
    "rtl/mbist_controller.sv",
    "rtl/output_timer.sv",
    "rtl/peak_detector.sv",
    "rtl/polcalock_chip.sv",
    "rtl/polcalock_core.sv",
    "rtl/reference_sequencer.sv",
    "rtl/register_file.sv",
    "rtl/reset_control.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/scan_out_gate.sv",
    "rtl/signed_divider.sv",
    "rtl/spi_slave.sv",
    "rtl/state_arbiter.sv",
    "rtl/state_ram.sv",
    "rtl/sync_bit.sv",
    "rtl/trace_ram.sv",
    "rtl/tracker.sv",
    "rtl/window_rotator.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 32.552,
      "target_ns": 32.552
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "polcalock_tb",
    "files": [
      "tb/polcalock_tb_pkg.sv",
      "tb/spi_host.sv",
      "tb/rx_source.sv",
      "tb/output_monitor.sv",
      "tb/polcalock_tb.sv"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=bist",
      "+test=bist_diag +macro=all",
      "+test=reset_chip",
      "+test=reset_rx",
      "+test=reset_engine",
      "+test=spi_abort",
      "+test=noise",
      "+test=lock_change",
      "+test=lock_reset",
      "+test=zero_candidates"
    ],
    "timescale": "1ns/1ps",
    "inc": [
      "tb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/polcalock_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
