{
  "top": "duckweed_chip",
  "files": [
    "rtl/duckweed_pkg.sv",
    "rtl/adc_fifo.sv",
    "rtl/adc_if.sv",
    "rtl/bank_array.sv",
    "rtl/bank_wrapper.sv",
    "rtl/clk_rst.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/complex_mult.sv",
    "rtl/dechirp.sv",
    "rtl/dechirp_rotator.sv",
    "rtl/dechirp_writer.sv",
    "rtl/detector.sv",
    "rtl/detector_combiner.sv",
    "rtl/detector_delays.sv",
    "rtl/detector_loops.sv",
    "rtl/detector_multiplier.sv",
    "rtl/detector_sequencer.sv",
    "rtl/duckweed_chip.sv",
    "rtl/duckweed_core.sv",
    "rtl/out_if.sv",
    "rtl/path_lane.sv",
    "rtl/path_lane_mixer.sv",
    "rtl/path_lane_walker.sv",
    "rtl/regfile.sv",
    "rtl/reset_sync.sv",
    "rtl/search.sv",
    "rtl/search_butterfly.sv",
    "rtl/search_magnitude.sv",
    "rtl/search_picker.sv",
    "rtl/search_twiddle.sv",
    "rtl/sine_quarter_rom.sv",
    "rtl/sine_table.sv",
    "rtl/spi_target.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "adc_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "duckweed_tb",
    "files": [
      "tb/duckweed_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=spi",
      "+test=resets +seed=7",
      "+test=overflow",
      "+test=drift",
      "+test=doppler_step",
      "+test=delay_limit",
      "+test=phase_flip",
      "+test=startup_phase",
      "+test=startup_single",
      "+test=channel_phase",
      "+test=out_timing +case=startup_spread"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/duckweed_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}