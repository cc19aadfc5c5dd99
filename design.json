{
  "top": "prach_top",
  "files": [
    "rtl/ihp/prach_sync.sv",
    "rtl/ihp/prach_reset_sync.sv",
    "rtl/ihp/prach_clock_gate.sv",
    "rtl/ihp/prach_clock_mux.sv",
    "rtl/ihp/prach_clock_div.sv",
    "rtl/ihp/prach_sram_512x64.sv",
    "rtl/ihp/prach_sram_512x32.sv",
    "rtl/ihp/prach_sram_64x64.sv",
    "rtl/ihp/prach_sram_2p_256x32.sv",
    "rtl/prach_core_reset.sv",
    "rtl/prach_cos_rom.sv",
    "rtl/prach_chirp_gen.sv",
    "rtl/prach_corr_lane.sv",
    "rtl/prach_ingress.sv",
    "rtl/prach_update_sched.sv",
    "rtl/prach_bank_port.sv",
    "rtl/prach_seq.sv",
    "rtl/prach_detector.sv",
    "rtl/prach_report_queue.sv",
    "rtl/prach_axil.sv",
    "rtl/prach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ing_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ing_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "model/prach_model.sv",
      "tb/prach_stimulus_pkg.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=port",
      "+test=bank_share +seed=2",
      "+test=truncated",
      "+test=core_reset",
      "+test=ing_reset",
      "+test=axil_reset",
      "+test=backpressure",
      "+test=errors +seed=3",
      "+test=overrun",
      "+test=registers",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/prach_func.sdc",
      "constraints/prach_reset_path.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
