{
  "top": "kediri_dce",
  "files": [
    "rtl/kd_pkg.sv",
    "rtl/kd_sync.sv",
    "rtl/kd_reset_sync.sv",
    "rtl/kd_reset_local.sv",
    "rtl/kd_clock_gate.sv",
    "rtl/kd_sram_head.sv",
    "rtl/kd_sram_history.sv",
    "rtl/kd_sram_bank.sv",
    "rtl/kd_sram_index.sv",
    "rtl/kd_staging_fifo.sv",
    "rtl/kd_ingress.sv",
    "rtl/kd_registers.sv",
    "rtl/kd_match_lookahead.sv",
    "rtl/kd_match_bucket.sv",
    "rtl/kd_match_way.sv",
    "rtl/kd_match.sv",
    "rtl/kd_encoder.sv",
    "rtl/kd_packer.sv",
    "rtl/kd_staging.sv",
    "rtl/kd_record_index.sv",
    "rtl/kd_egress.sv",
    "rtl/kd_buffer_manager.sv",
    "rtl/kd_servo_if.sv",
    "rtl/kediri_dce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_servo",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_servo_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kd_tb",
    "files": [
      "model/kd_model_pkg.sv",
      "tb/kd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=resets +seed=2",
      "+test=window",
      "+test=latency",
      "+test=short",
      "+test=short +seed=2",
      "+test=schemes",
      "+test=credits",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kediri_dce.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
