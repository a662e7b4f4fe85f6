{
  "top": "mxu_cluster",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_sram_256x128.sv",
    "rtl/mxu_rotate_transpose.sv",
    "rtl/mxu_strip_buffer.sv",
    "rtl/mxu_act_operand.sv",
    "rtl/mxu_carry_save_tree.sv",
    "rtl/mxu_prefix_adder.sv",
    "rtl/mxu_lane.sv",
    "rtl/mxu_block_scale.sv",
    "rtl/mxu_fp32_accumulate.sv",
    "rtl/mxu_result_buffer.sv",
    "rtl/mxu_tile_ctrl.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_cdc_handshake.sv",
    "rtl/mxu_clamp.sv",
    "rtl/mxu_rail_sequencer.sv",
    "rtl/mxu_core_regs.sv",
    "rtl/mxu_ahb_regs.sv",
    "rtl/mxu_act_broadcast.sv",
    "rtl/mxu_weight_router.sv",
    "rtl/mxu_result_merge.sv",
    "rtl/mxu_result_output.sv",
    "rtl/mxu_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_cluster_tb",
    "files": [
      "tb/mxu_sim_rail_pkg.sv",
      "tb/mxu_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=weights",
      "+test=stalls",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=power_cycle",
      "+test=registers",
      "+test=numerics",
      "+test=reload",
      "+test=rail_fault",
      "+test=test_mode",
      "+test=clamp_edge+fab_reset_idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mxu_model.py",
  "macros": [
    "fakeram_256x128",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mxu_cluster/config.mk",
    "sdc": [
      "constraints/mxu_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_cycle",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}