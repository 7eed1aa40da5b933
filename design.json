{
  "top": "noni_demod",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/capture_buffer.sv",
    "rtl/channel_estimator.sv",
    "rtl/chest_carrier_map.sv",
    "rtl/chest_history.sv",
    "rtl/chest_metrics.sv",
    "rtl/chest_multiplier.sv",
    "rtl/chest_offset_search.sv",
    "rtl/chest_rotator.sv",
    "rtl/chest_stream.sv",
    "rtl/chest_time_filter.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_inverter.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/combiner_demapper.sv",
    "rtl/decimator.sv",
    "rtl/delay_cell.sv",
    "rtl/fft.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_multiplier.sv",
    "rtl/fft_output_buffer.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_window_loader.sv",
    "rtl/finterp_history.sv",
    "rtl/finterp_tap.sv",
    "rtl/finterp_weight.sv",
    "rtl/freq_interpolator.sv",
    "rtl/gi_correlator.sv",
    "rtl/mbist.sv",
    "rtl/mrc_accumulator.sv",
    "rtl/mrc_divider.sv",
    "rtl/mrc_multiplier.sv",
    "rtl/mrc_pairing.sv",
    "rtl/mrc_serializer.sv",
    "rtl/nco_derotator.sv",
    "rtl/noni_demod.sv",
    "rtl/out_interface.sv",
    "rtl/pipeline_register.sv",
    "rtl/reg_file.sv",
    "rtl/spi_slave.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/stream_register.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_reset.sv",
    "rtl/test_control.sv",
    "rtl/tmcc_correlator.sv",
    "rtl/tmcc_decoder.sv",
    "rtl/tmcc_frame_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.203,
      "target_ns": 8.203
    },
    {
      "port": "adc_a_clk",
      "period_ns": 246.06,
      "target_ns": 246.06
    },
    {
      "port": "adc_b_clk",
      "period_ns": 246.06,
      "target_ns": 246.06
    },
    {
      "port": "spi_sclk",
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
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "noni_demod_tb",
    "files": [
      "tb/tb_memory_fault_pkg.sv",
      "tb/noni_demod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 150,
    "plusargs": [
      "+test=workload +frames=10",
      "+test=spi +echo_starts",
      "+test=bist_fault +seed=3",
      "+test=resets +seed=7",
      "+test=reset_edges +seed=5",
      "+test=window_move +ppm_a=200 +ppm_b=-200 +stop_b +stop_after=2 +adc_gaps",
      "+test=freq_range +offset_a=3 +offset_b=-3 +freq_a=0306 +freq_b=fcfa +freq_tolerance=26 +frames=1 +early_peak",
      "+test=freq_beyond",
      "+test=noisy_branch +frames=1 +lead_b_ns=50000",
      "+test=freq_range +offset_a=3 +offset_b=-3 +freq_a=0306 +freq_b=fcfa +freq_tolerance=26 +frames=1 +lead_b_ns=50000 +bist_reacquire",
      "+test=alternate +lead_b_ns=2600000 +frames=3",
      "+test=mirror +lead_b_ns=2600000 +frames=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/generate.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
