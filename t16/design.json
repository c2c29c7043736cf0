{
  "top": "tfb_chip",
  "files": [
    "build/t16/src/rtl/tfb_capture.v",
    "build/t16/src/rtl/tfb_chip.v",
    "build/t16/src/rtl/tfb_clock_gate.v",
    "build/t16/src/rtl/tfb_core.v",
    "build/t16/src/rtl/tfb_fir.v",
    "build/t16/src/rtl/tfb_llrf_rx.v",
    "build/t16/src/rtl/tfb_out_interp.v",
    "build/t16/src/rtl/tfb_regs.v",
    "build/t16/src/rtl/tfb_resampler.v",
    "build/t16/src/rtl/tfb_reset_sync.v",
    "build/t16/src/rtl/tfb_sample_fifo.v",
    "build/t16/src/rtl/tfb_scan_tie.v",
    "build/t16/src/rtl/tfb_spi.v",
    "build/t16/src/rtl/tfb_sram_256x16.v",
    "build/t16/src/rtl/tfb_sram_256x32.v",
    "build/t16/src/rtl/tfb_sram_256x64.v",
    "build/t16/src/rtl/tfb_sram_64x64.v",
    "build/t16/src/rtl/tfb_sync.v",
    "build/t16/src/rtl/tfb_sync_fall.v",
    "build/t16/src/rtl/tfb_tracker.v",
    "build/t16/src/rtl/tfb_turn_delay.v"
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
      "build/t16/src/tb/tfb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/t16/src/tests/cases/t16"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=latency +t16=output",
      "+test=harmonic",
      "+test=ramp +t16=fullscale",
      "+test=offset +real_turns",
      "+test=reload +offset_binary=case +t16=command",
      "+test=spi +t16=coefficients",
      "+test=resets +verilator+rand+reset+2",
      "+test=dpreset +offset_binary=resets",
      "+test=slip +t16=offset_binary",
      "+test=command_resets",
      "+test=adc_stopped +t16=blanking"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/t16/src/model/tfb_model.py",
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
