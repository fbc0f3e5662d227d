{
  "top": "bsm_top",
  "files": [
    "rtl/bsm_sync2.sv",
    "rtl/bsm_blend_fifo.sv",
    "rtl/bsm_blend_out.sv",
    "rtl/bsm_clock_mux.sv",
    "rtl/bsm_reset_sync.sv",
    "rtl/bsm_clock_reset.sv",
    "rtl/bsm_tie_constant.sv",
    "rtl/bsm_config.sv",
    "rtl/bsm_fft_butterfly.sv",
    "rtl/bsm_sram_256x32.sv",
    "rtl/bsm_sram_512x32.sv",
    "rtl/bsm_fft.sv",
    "rtl/bsm_front_end.sv",
    "rtl/bsm_host_rx.sv",
    "rtl/bsm_host_tx.sv",
    "rtl/bsm_input_ring.sv",
    "rtl/bsm_cordic.sv",
    "rtl/bsm_mixer.sv",
    "rtl/bsm_crc12.sv",
    "rtl/bsm_acs.sv",
    "rtl/bsm_viterbi.sv",
    "rtl/bsm_pids.sv",
    "rtl/bsm_quality.sv",
    "rtl/bsm_sample_fifo.sv",
    "rtl/bsm_multiplier_16x16.sv",
    "rtl/bsm_tracker_divider.sv",
    "rtl/bsm_tracker.sv",
    "rtl/bsm_tuner_monitor.sv",
    "rtl/bsm_tuner_rx.sv",
    "rtl/bsm_clock_gate.sv",
    "rtl/bsm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.997,
      "target_ns": 11.997
    },
    {
      "port": "tuner_clk",
      "period_ns": 83.984,
      "target_ns": 83.984
    },
    {
      "port": "audio_clk",
      "period_ns": 88.577,
      "target_ns": 88.577
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tuner_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "audio_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bsm_tb",
    "files": [
      "tb/bsm_pin_checks.sv",
      "tb/bsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clock_stop +seed=1",
      "+test=clock_stop +seed=2",
      "+test=ring_stop",
      "+test=reset_core",
      "+test=reset_tuner +seed=1",
      "+test=reset_tuner +seed=2",
      "+test=reset_audio",
      "+test=host",
      "+test=retune",
      "+test=scan_mode",
      "+test=restart_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bsm/top.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/bsm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
