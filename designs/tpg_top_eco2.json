{
  "top": "tpg_top",
  "files": [
    "build/eco2/src/rtl/tpg_pkg.sv",
    "build/eco2/src/rtl/tpg_adder_tree.sv",
    "build/eco2/src/rtl/tpg_booth_multiplier.sv",
    "build/eco2/src/rtl/tpg_carry_save_adder.sv",
    "build/eco2/src/rtl/tpg_clock_gate.sv",
    "build/eco2/src/rtl/tpg_coef_bank.sv",
    "build/eco2/src/rtl/tpg_coef_read.sv",
    "build/eco2/src/rtl/tpg_csa_tree.sv",
    "build/eco2/src/rtl/tpg_energy.sv",
    "build/eco2/src/rtl/tpg_framer.sv",
    "build/eco2/src/rtl/tpg_multiplier_array.sv",
    "build/eco2/src/rtl/tpg_phase_estimator.sv",
    "build/eco2/src/rtl/tpg_reset_sync.sv",
    "build/eco2/src/rtl/tpg_ring_master.sv",
    "build/eco2/src/rtl/tpg_ring_node.sv",
    "build/eco2/src/rtl/tpg_ring_reload.sv",
    "build/eco2/src/rtl/tpg_ring_transfer.sv",
    "build/eco2/src/rtl/tpg_sample_stage.sv",
    "build/eco2/src/rtl/tpg_spike_filter.sv",
    "build/eco2/src/rtl/tpg_strip.sv",
    "build/eco2/src/rtl/tpg_strip_config.sv",
    "build/eco2/src/rtl/tpg_strip_control.sv",
    "build/eco2/src/rtl/tpg_sync.sv",
    "build/eco2/src/rtl/tpg_top.sv",
    "build/eco2/src/rtl/tpg_top_config.sv",
    "build/eco2/src/rtl/tpg_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "tpg_strip"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "tpg_top_tb",
    "files": [
      "build/eco2/src/model/tpg_model_pkg.sv",
      "build/eco2/src/tb/tpg_tb_pkg.sv",
      "build/eco2/src/tb/tpg_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=coefficient,monitor",
      "+test=arithmetic",
      "+test=spike",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_reset_sweep",
      "+test=core_reset_sweep",
      "+test=monitor_reset",
      "+test=core_reset_handshake",
      "+test=random_start +verilator+rand+reset+2"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tpg_top.func.sdc"
    ]
  }
}
