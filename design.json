{
  "top": "bfi",
  "files": [
    "rtl/bfi_reset_sync.sv",
    "rtl/bfi_clock_gate.sv",
    "rtl/bfi_sram_512x64.sv",
    "rtl/bfi_axi_regs.sv",
    "rtl/bfi_input_writer.sv",
    "rtl/bfi_butterfly.sv",
    "rtl/bfi_mf_multiplier.sv",
    "rtl/bfi_coef_fetch.sv",
    "rtl/bfi_scheduler.sv",
    "rtl/bfi_beam_reader.sv",
    "rtl/bfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.771,
      "target_ns": 8.771
    },
    {
      "port": "axi_clk",
      "period_ns": 17.542,
      "target_ns": 17.542
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfi_tb",
    "files": [
      "tb/bfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=coef",
      "+test=coef_swap",
      "+test=backpressure +seed=1",
      "+test=overrun",
      "+test=tag_error",
      "+test=fullscale",
      "+test=enable",
      "+test=registers",
      "+test=reset_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bfi_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bfi/config.mk",
    "sdc": [
      "constraints/bfi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
