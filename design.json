{
  "top": "dcu",
  "files": [
    "rtl/dcu_pkg.sv",
    "rtl/dcu_sync2.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_mux.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_sram_256x64.sv",
    "rtl/dcu_sram_2p_256x32.sv",
    "rtl/dcu_sram_256x48.sv",
    "rtl/dcu_sram_64x64.sv",
    "rtl/clock_reset.sv",
    "rtl/rx_link.sv",
    "rtl/spi_target.sv",
    "rtl/link_monitor.sv",
    "rtl/shot_count.sv",
    "rtl/reg_file.sv",
    "rtl/predictor_mult.sv",
    "rtl/predictor.sv",
    "rtl/lane_horner.sv",
    "rtl/lane_lerp.sv",
    "rtl/lane.sv",
    "rtl/lane_settings.sv",
    "rtl/grid_store.sv",
    "rtl/shot_buffer.sv",
    "rtl/tx_compose.sv",
    "rtl/correction_path.sv",
    "rtl/tx_link.sv",
    "rtl/dcu_core.sv",
    "rtl/dcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.4074,
      "target_ns": 7.4074
    },
    {
      "port": "rx_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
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
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_math.sv",
      "build/bench/tb/dcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stride16",
      "+test=grid_edges",
      "+test=segment_change",
      "+test=relink +then=shot_resets",
      "+test=limits",
      "+test=resets",
      "+test=link_errors",
      "+test=spi_access",
      "+test=overrun",
      "+test=pass_rate +then=shot_count",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_shot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
