{
  "top": "dss_slice",
  "files": [
    "rtl/dss_pkg.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/mem/regfile_64x64.sv",
    "rtl/mem/sram_128x64.sv",
    "rtl/mem/sram_2048x39.sv",
    "rtl/mem/sram_256x128.sv",
    "rtl/mem/sram_256x32.sv",
    "rtl/mem/sram_256x64.sv",
    "rtl/booth_multiplier.sv",
    "rtl/complex_multiplier.sv",
    "rtl/cp_tracker.sv",
    "rtl/ctrl_decode.sv",
    "rtl/ddr_capture.sv",
    "rtl/dss_slice.sv",
    "rtl/fft_constant_rotator.sv",
    "rtl/fft_delay.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_sched.sv",
    "rtl/fft_stage.sv",
    "rtl/fft_table_rotator.sv",
    "rtl/gold_sequence.sv",
    "rtl/lane_cdc.sv",
    "rtl/lane_rx.sv",
    "rtl/occ_accum.sv",
    "rtl/rb_classifier.sv",
    "rtl/rb_engine.sv",
    "rtl/rb_metrics.sv",
    "rtl/secded_decode.sv",
    "rtl/secded_encode.sv",
    "rtl/sym_buffer.sv",
    "rtl/tx_framer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    },
    {
      "port": "rx_fclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dss_slice_tb",
    "files": [
      "tb/dss_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 150,
    "plusargs": [
      "+case=workload",
      "+case=rx_reset",
      "+case=core_reset",
      "+case=both_resets",
      "+case=tables",
      "+case=unlocked",
      "+case=weak_interleaved",
      "+case=offsets",
      "+case=open_slot +test_clocks",
      "+case=dss_traffic",
      "+case=ecc_inject",
      "+case=r12_collision"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/make_cases.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_axc_symbols_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
