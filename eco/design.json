{
  "top": "bsm_top",
  "files": [
    "build/eco1/rtl/bsm_sync2.sv",
    "build/eco1/rtl/bsm_blend_fifo.sv",
    "build/eco1/rtl/bsm_blend_out.sv",
    "build/eco1/rtl/bsm_clock_mux.sv",
    "build/eco1/rtl/bsm_reset_sync.sv",
    "build/eco1/rtl/bsm_clock_reset.sv",
    "build/eco1/rtl/bsm_config.sv",
    "build/eco1/rtl/bsm_fft_butterfly.sv",
    "build/eco1/rtl/bsm_sram_256x32.sv",
    "build/eco1/rtl/bsm_sram_512x32.sv",
    "build/eco1/rtl/bsm_fft.sv",
    "build/eco1/rtl/bsm_front_end.sv",
    "build/eco1/rtl/bsm_host_rx.sv",
    "build/eco1/rtl/bsm_host_tx.sv",
    "build/eco1/rtl/bsm_input_ring.sv",
    "build/eco1/rtl/bsm_cordic.sv",
    "build/eco1/rtl/bsm_mixer.sv",
    "build/eco1/rtl/bsm_crc12.sv",
    "build/eco1/rtl/bsm_acs.sv",
    "build/eco1/rtl/bsm_viterbi.sv",
    "build/eco1/rtl/bsm_pids.sv",
    "build/eco1/rtl/bsm_quality.sv",
    "build/eco1/rtl/bsm_sample_fifo.sv",
    "build/eco1/rtl/bsm_multiplier_16x16.sv",
    "build/eco1/rtl/bsm_tracker_divider.sv",
    "build/eco1/rtl/bsm_tracker.sv",
    "build/eco1/rtl/bsm_tuner_monitor.sv",
    "build/eco1/rtl/bsm_tuner_rx.sv",
    "build/eco1/rtl/bsm_clock_gate.sv",
    "build/eco1/rtl/bsm_top.sv"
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
      "build/eco1/tb/bsm_tb.sv"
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
  "model": "build/eco1/model/bsm/top.py",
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
