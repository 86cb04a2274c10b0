{
  "top": "pxa",
  "files": [
    "build/pxa8/src/rtl/pxa_sync.sv",
    "build/pxa8/src/rtl/pxa_reset_sync.sv",
    "build/pxa8/src/rtl/pxa_clock_gate.sv",
    "build/pxa8/src/rtl/pxa_sram_sp256x64.sv",
    "build/pxa8/src/rtl/pxa_sram_dp256x32.sv",
    "build/pxa8/src/rtl/pxa_sram_dp512x32.sv",
    "build/pxa8/src/rtl/pxa_apb.sv",
    "build/pxa8/src/rtl/pxa_regs.sv",
    "build/pxa8/src/rtl/pxa_conv.sv",
    "build/pxa8/src/rtl/pxa_vecbuf.sv",
    "build/pxa8/src/rtl/pxa_trigger.sv",
    "build/pxa8/src/rtl/pxa_seq.sv",
    "build/pxa8/src/rtl/pxa_lane.sv",
    "build/pxa8/src/rtl/pxa_mac_array.sv",
    "build/pxa8/src/rtl/pxa_tail.sv",
    "build/pxa8/src/rtl/pxa_pixel.sv",
    "build/pxa8/src/rtl/pxa_outq.sv",
    "build/pxa8/src/rtl/pxa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pxa_tb",
    "files": [
      "build/pxa8/src/tb/pxa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_pxa8"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=spacing",
      "+test=membership",
      "+test=cut",
      "+test=queue",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep",
      "+test=apb",
      "+test=limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/pxa_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/pxa/settings.mk",
    "sdc": [
      "constraints/pxa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_push_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
