{
  "top": "tfb_chip",
  "files": [
    "build/eco2/src/rtl/tfb_capture.v",
    "build/eco2/src/rtl/tfb_chip.v",
    "build/eco2/src/rtl/tfb_clock_gate.v",
    "build/eco2/src/rtl/tfb_core.v",
    "build/eco2/src/rtl/tfb_fir.v",
    "build/eco2/src/rtl/tfb_llrf_rx.v",
    "build/eco2/src/rtl/tfb_out_interp.v",
    "build/eco2/src/rtl/tfb_regs.v",
    "build/eco2/src/rtl/tfb_resampler.v",
    "build/eco2/src/rtl/tfb_reset_sync.v",
    "build/eco2/src/rtl/tfb_sample_fifo.v",
    "build/eco2/src/rtl/tfb_scan_tie.v",
    "build/eco2/src/rtl/tfb_spi.v",
    "build/eco2/src/rtl/tfb_sram_256x16.v",
    "build/eco2/src/rtl/tfb_sram_256x32.v",
    "build/eco2/src/rtl/tfb_sram_256x64.v",
    "build/eco2/src/rtl/tfb_sram_64x64.v",
    "build/eco2/src/rtl/tfb_sync.v",
    "build/eco2/src/rtl/tfb_sync_fall.v",
    "build/eco2/src/rtl/tfb_tracker.v",
    "build/eco2/src/rtl/tfb_turn_delay.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adc_clk",
      "period_ns": 14.5454,
      "target_ns": 14.5454
    },
    {
      "port": "spi_sck",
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
    "top": "tfb_tb",
    "files": [
      "build/eco2/src/tb/tfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=harmonic",
      "+test=ramp",
      "+test=offset +real_turns",
      "+test=reload +offset_binary=case",
      "+test=spi",
      "+test=resets +verilator+rand+reset+2",
      "+test=dpreset +offset_binary=resets",
      "+test=slip",
      "+test=command_resets",
      "+test=adc_stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/src/model/tfb_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": 28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
