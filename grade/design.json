{
  "top": "persimmon",
  "files": [
    "build/grade/src/rtl/sync_2ff.sv",
    "build/grade/src/rtl/sync_reset.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/clock_mux.sv",
    "build/grade/src/rtl/sram_sp_256x64.sv",
    "build/grade/src/rtl/sram_tp_256x32.sv",
    "build/grade/src/rtl/clock_reset.sv",
    "build/grade/src/rtl/adc_capture.sv",
    "build/grade/src/rtl/adc_fifo.sv",
    "build/grade/src/rtl/timing_recovery.sv",
    "build/grade/src/rtl/equalizer.sv",
    "build/grade/src/rtl/viterbi.sv",
    "build/grade/src/rtl/edge_monitor.sv",
    "build/grade/src/rtl/det_output.sv",
    "build/grade/src/rtl/wsg.sv",
    "build/grade/src/rtl/spi_regs.sv",
    "build/grade/src/rtl/mbist.sv",
    "build/grade/src/rtl/persimmon_core.sv",
    "build/grade/src/rtl/persimmon.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.2522,
      "target_ns": 6.25
    },
    {
      "port": "adc_clk",
      "period_ns": 12.506,
      "target_ns": 12.5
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
      "build/grade/src/tb/persimmon_tb.sv"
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
      "+test=longrun",
      "+test=outlier"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/__main__.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "grade/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
