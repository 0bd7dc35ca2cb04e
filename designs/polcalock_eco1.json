{
  "top": "polcalock_chip",
  "files": [
    "build/eco/source/rtl/polcalock_pkg.sv",
    "build/eco/source/rtl/agc.sv",
    "build/eco/source/rtl/cell_manager.sv",
    "build/eco/source/rtl/clock_gate.sv",
    "build/eco/source/rtl/clock_mux.sv",
    "build/eco/source/rtl/correlator_lane.sv",
    "build/eco/source/rtl/decimator.sv",
    "build/eco/source/rtl/fir_stage.sv",
    "build/eco/source/rtl/history_bank.sv",
    "build/eco/source/rtl/history_reader.sv",
    "build/eco/source/rtl/history_writer.sv",
    "build/eco/source/rtl/kalman_filter.sv",
    "build/eco/source/rtl/magnitude.sv",
    "build/eco/source/rtl/mbist_collar.sv",
    "build/eco/source/rtl/mbist_controller.sv",
    "build/eco/source/rtl/output_timer.sv",
    "build/eco/source/rtl/peak_detector.sv",
    "build/eco/source/rtl/polcalock_chip.sv",
    "build/eco/source/rtl/polcalock_core.sv",
    "build/eco/source/rtl/reference_sequencer.sv",
    "build/eco/source/rtl/register_file.sv",
    "build/eco/source/rtl/reset_control.sv",
    "build/eco/source/rtl/reset_sync.sv",
    "build/eco/source/rtl/rx_capture.sv",
    "build/eco/source/rtl/sample_fifo.sv",
    "build/eco/source/rtl/scan_out_gate.sv",
    "build/eco/source/rtl/signed_divider.sv",
    "build/eco/source/rtl/spi_slave.sv",
    "build/eco/source/rtl/state_arbiter.sv",
    "build/eco/source/rtl/state_ram.sv",
    "build/eco/source/rtl/sync_bit.sv",
    "build/eco/source/rtl/trace_ram.sv",
    "build/eco/source/rtl/tracker.sv",
    "build/eco/source/rtl/window_rotator.sv"
  ],
  "inc": [
    "build/eco/source/rtl"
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
      "build/eco/source/tb/polcalock_tb_pkg.sv",
      "build/eco/source/tb/spi_host.sv",
      "build/eco/source/tb/rx_source.sv",
      "build/eco/source/tb/output_monitor.sv",
      "build/eco/source/tb/polcalock_tb.sv"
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
      "+test=lock_reset"
    ],
    "timescale": "1ns/1ps",
    "inc": [
      "build/eco/source/tb"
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
