{
  "top": "persimmon",
  "files": [
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/sync_reset.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/clock_mux.sv",
    "build/metal/src/rtl/sram_sp_256x64.sv",
    "build/metal/src/rtl/sram_tp_256x32.sv",
    "build/metal/src/rtl/clock_reset.sv",
    "build/metal/src/rtl/adc_capture.sv",
    "build/metal/src/rtl/adc_fifo.sv",
    "build/metal/src/rtl/timing_recovery.sv",
    "build/metal/src/rtl/delay_ring.sv",
    "build/metal/src/rtl/equalizer.sv",
    "build/metal/src/rtl/viterbi.sv",
    "build/metal/src/rtl/edge_monitor.sv",
    "build/metal/src/rtl/det_output.sv",
    "build/metal/src/rtl/wsg.sv",
    "build/metal/src/rtl/spi_regs.sv",
    "build/metal/src/rtl/mbist.sv",
    "build/metal/src/rtl/persimmon_core.sv",
    "build/metal/src/rtl/persimmon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "adc_clk",
      "period_ns": 14.545,
      "target_ns": 14.545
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
    "top": "persimmon_tb",
    "files": [
      "build/metal/src/tb/persimmon_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=write",
      "+test=spi",
      "+test=swap",
      "+test=bist",
      "+test=reset +seed=7",
      "+test=r1_fast",
      "+test=overflow",
      "+test=dropout",
      "+test=saturate",
      "+test=layer",
      "+test=outlier"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/__main__.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
