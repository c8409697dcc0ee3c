{
  "top": "calamine_pex",
  "files": [
    "build/v1_4/src/rtl/pex_pkg.sv",
    "build/v1_4/src/rtl/pex_coeff_pkg.sv",
    "build/v1_4/src/rtl/pex_sync.sv",
    "build/v1_4/src/rtl/pex_reset_sync.sv",
    "build/v1_4/src/rtl/pex_clock_gate.sv",
    "build/v1_4/src/rtl/pex_sram_256x48.sv",
    "build/v1_4/src/rtl/pex_sram_256x64.sv",
    "build/v1_4/src/rtl/pex_cordic_vector.sv",
    "build/v1_4/src/rtl/pex_cordic_rotate.sv",
    "build/v1_4/src/rtl/pex_stage_mac.sv",
    "build/v1_4/src/rtl/pex_stage.sv",
    "build/v1_4/src/rtl/pex_input.sv",
    "build/v1_4/src/rtl/pex_interp_line.sv",
    "build/v1_4/src/rtl/pex_interp.sv",
    "build/v1_4/src/rtl/pex_sched.sv",
    "build/v1_4/src/rtl/pex_output.sv",
    "build/v1_4/src/rtl/pex_config_cdc.sv",
    "build/v1_4/src/rtl/pex_apb_counter.sv",
    "build/v1_4/src/rtl/pex_apb_regs.sv",
    "build/v1_4/src/rtl/calamine_pex.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "calamine_pex_tb",
    "files": [
      "build/v1_4/src/tb/calamine_pex_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restarts",
      "+test=offsets",
      "+test=reset_compute",
      "+test=reset_register",
      "+test=errors",
      "+test=underrun",
      "+test=crossings",
      "+test=levels_slot",
      "+test=long_slots",
      "+test=sync_restart",
      "+test=underrun_restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pex_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/calamine_pex_func.sdc"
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
