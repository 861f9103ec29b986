{
  "top": "holmium_rdc",
  "files": [
    "rtl/rdc_detector_pkg.sv",
    "rtl/holmium_rdc.sv",
    "rtl/rdc_acs.sv",
    "rtl/rdc_adc_input.sv",
    "rtl/rdc_agc.sv",
    "rtl/rdc_async_fifo.sv",
    "rtl/rdc_baseline.sv",
    "rtl/rdc_best_state.sv",
    "rtl/rdc_bist.sv",
    "rtl/rdc_branch_metrics.sv",
    "rtl/rdc_capture.sv",
    "rtl/rdc_clock_gate.sv",
    "rtl/rdc_clock_mux.sv",
    "rtl/rdc_core.sv",
    "rtl/rdc_delay_line.sv",
    "rtl/rdc_detector.sv",
    "rtl/rdc_detector_control.sv",
    "rtl/rdc_equalizer.sv",
    "rtl/rdc_fir.sv",
    "rtl/rdc_forward.sv",
    "rtl/rdc_hangup_detector.sv",
    "rtl/rdc_host.sv",
    "rtl/rdc_interpolator.sv",
    "rtl/rdc_lms.sv",
    "rtl/rdc_loop_filter.sv",
    "rtl/rdc_nco.sv",
    "rtl/rdc_packer.sv",
    "rtl/rdc_pairing.sv",
    "rtl/rdc_registers.sv",
    "rtl/rdc_reorder.sv",
    "rtl/rdc_replica_filter.sv",
    "rtl/rdc_reset_sync.sv",
    "rtl/rdc_sequencer.sv",
    "rtl/rdc_slicer.sv",
    "rtl/rdc_spi_target.sv",
    "rtl/rdc_sram_1p256x32.sv",
    "rtl/rdc_sram_2p256x16.sv",
    "rtl/rdc_sram_2p256x32.sv",
    "rtl/rdc_status_select.sv",
    "rtl/rdc_survivor_write.sv",
    "rtl/rdc_sync2.sv",
    "rtl/rdc_timing.sv",
    "rtl/rdc_timing_detector.sv",
    "rtl/rdc_traceback.sv",
    "rtl/rdc_zone_loader.sv"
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
      "tb/rdc_tb_spi.sv",
      "tb/rdc_tb_adc.sv",
      "tb/rdc_tb_monitor.sv",
      "tb/holmium_rdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
