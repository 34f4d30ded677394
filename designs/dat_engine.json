{
  "top": "dat_engine",
  "files": [
    "rtl/common/dat_clock_gate.sv",
    "rtl/common/dat_regfile_64x64.sv",
    "rtl/common/dat_sram_256x128.sv",
    "rtl/engine/dat_engine.sv",
    "rtl/engine/dat_engine_accum.sv",
    "rtl/engine/dat_engine_bist.sv",
    "rtl/engine/dat_engine_control.sv",
    "rtl/engine/dat_engine_divider.sv",
    "rtl/engine/dat_engine_exp.sv",
    "rtl/engine/dat_engine_fanout.sv",
    "rtl/engine/dat_engine_finalize.sv",
    "rtl/engine/dat_engine_kv_banks.sv",
    "rtl/engine/dat_engine_pv_array.sv",
    "rtl/engine/dat_engine_pv_lane.sv",
    "rtl/engine/dat_engine_qk.sv",
    "rtl/engine/dat_engine_query.sv",
    "rtl/engine/dat_engine_saturate.sv",
    "rtl/engine/dat_engine_score.sv",
    "rtl/engine/dat_engine_softmax.sv",
    "rtl/engine/dat_engine_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dat_tile_tb",
    "files": [
      "rtl/common/dat_reset_sync.sv",
      "rtl/common/dat_sram_64x256.sv",
      "rtl/common/dat_sync.sv",
      "rtl/tile/dat_tile.sv",
      "rtl/tile/dat_tile_bf16.sv",
      "rtl/tile/dat_tile_bist.sv",
      "rtl/tile/dat_tile_collar_stage.sv",
      "rtl/tile/dat_tile_kv.sv",
      "rtl/tile/dat_tile_norm.sv",
      "rtl/tile/dat_tile_out.sv",
      "rtl/tile/dat_tile_query.sv",
      "rtl/tile/dat_tile_regs.sv",
      "rtl/tile/dat_tile_reset.sv",
      "rtl/tile/dat_tile_ring.sv",
      "rtl/tile/dat_tile_scale.sv",
      "rtl/tile/dat_tile_square.sv",
      "tb/dat_tile_tb.sv",
      "tb/dat_tile_tb_pkg.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=bist",
      "+test=lengths",
      "+test=lambda",
      "+test=range",
      "+test=core_reset",
      "+test=ring",
      "+test=norm"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dat_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/dat_engine.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SwiftKV: An Edge-Oriented Attention Algorithm and Multi-Head Accelerator for Fast, Efficient LLM Decoding"
    ]
  }
}
