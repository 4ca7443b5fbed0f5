{
  "top": "abt_tile",
  "files": [
    "rtl/abt_accumulator.sv",
    "rtl/abt_bc_receiver.sv",
    "rtl/abt_bf16_product.sv",
    "rtl/abt_clock_gate.sv",
    "rtl/abt_exp2.sv",
    "rtl/abt_exp2_table.sv",
    "rtl/abt_fp32_add.sv",
    "rtl/abt_fp8_decode.sv",
    "rtl/abt_int_to_fp32.sv",
    "rtl/abt_key_staging.sv",
    "rtl/abt_lane.sv",
    "rtl/abt_lane_array.sv",
    "rtl/abt_mbist.sv",
    "rtl/abt_pair_engine.sv",
    "rtl/abt_pair_sequencer.sv",
    "rtl/abt_recompute.sv",
    "rtl/abt_row_tree.sv",
    "rtl/abt_shadow_buffer.sv",
    "rtl/abt_sram_256x128.sv",
    "rtl/abt_sram_256x32.sv",
    "rtl/abt_sram_256x64.sv",
    "rtl/abt_tile.sv",
    "rtl/abt_tile_drain.sv",
    "rtl/abt_tile_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066666,
      "target_ns": 1.066666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "abt_tb",
    "files": [
      "rtl/abt_bc_stage.sv",
      "rtl/abt_broadcaster.sv",
      "rtl/abt_cluster.sv",
      "rtl/abt_drain_collector.sv",
      "rtl/abt_drain_stage.sv",
      "rtl/abt_mask_decoder.sv",
      "rtl/abt_reg_bridge.sv",
      "rtl/abt_reset_sync.sv",
      "rtl/abt_sync.sv",
      "rtl/abt_test_control.sv",
      "rtl/abt_tile_queues.sv",
      "rtl/abt_top_regs.sv",
      "tb/abt_ref_pkg.sv",
      "tb/abt_tb_pkg.sv",
      "tb/abt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=sparse +seed=2",
      "+test=stalls +seed=3",
      "+test=reset_traffic +seed=4",
      "+test=reset_min +seed=5",
      "+test=registers +seed=6",
      "+test=two_pass +seed=7",
      "+test=errors +seed=10",
      "+test=error_stop +seed=11",
      "+test=reset_access +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/abt_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/tile.mk",
    "sdc": [
      "flow/constraints/tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
