{
  "top": "holmium_rdc",
  "files": [
    "build/holmium_rdc_settle/src/rtl/rdc_detector_pkg.sv",
    "build/holmium_rdc_settle/src/rtl/holmium_rdc.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_acs.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_adc_input.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_agc.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_async_fifo.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_baseline.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_best_state.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_bist.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_branch_metrics.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_capture.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_clock_gate.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_clock_mux.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_core.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_delay_line.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_detector.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_detector_control.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_equalizer.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_fir.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_forward.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_hangup_detector.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_host.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_interpolator.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_lms.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_loop_filter.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_nco.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_packer.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_pairing.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_registers.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_reorder.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_replica_filter.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_reset_sync.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_sequencer.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_slicer.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_spi_target.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_sram_1p256x32.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_sram_2p256x16.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_sram_2p256x32.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_status_select.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_survivor_write.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_sync2.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_timing.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_timing_detector.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_traceback.sv",
    "build/holmium_rdc_settle/src/rtl/rdc_zone_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "holmium_rdc_tb",
    "files": [
      "build/holmium_rdc_settle/src/tb/rdc_tb_spi.sv",
      "build/holmium_rdc_settle/src/tb/rdc_tb_adc.sv",
      "build/holmium_rdc_settle/src/tb/rdc_tb_monitor.sv",
      "build/holmium_rdc_settle/src/tb/holmium_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/holmium_rdc_settle/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire",
      "+test=idle",
      "+test=zone",
      "+test=spi",
      "+test=bist",
      "+test=resets",
      "+test=drain",
      "+test=capacity",
      "+test=flags",
      "+test=adapt",
      "+test=longread"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdc_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
