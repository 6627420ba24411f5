{
  "top": "tca_top",
  "files": [
    "rtl/tca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_32x46.sv",
    "rtl/head_ctrl.sv",
    "rtl/head_banks.sv",
    "rtl/head_lanes.sv",
    "rtl/head_tree.sv",
    "rtl/head_gram_out.sv",
    "rtl/head_attn.sv",
    "rtl/head_result.sv",
    "rtl/tca_head.sv",
    "rtl/cdc.sv",
    "build/eco/src/rtl/ahb_regs.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/gram_store.sv",
    "rtl/softmax.sv",
    "rtl/stream_in.sv",
    "rtl/tile_ctrl.sv",
    "rtl/stream_out.sv",
    "rtl/tca_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tca_tb",
    "files": [
      "models/fakeram_256x128.sv",
      "models/fakeregfile_32x46.sv",
      "models/fakeram7_256x32.sv",
      "models/fakeram7_64x28.sv",
      "build/eco/src/tb/tca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=core_reset",
      "+test=hreset",
      "+test=resets_both",
      "+test=zero +then=counts_clear",
      "+test=norms",
      "+test=extremes",
      "+test=rounding",
      "+test=order",
      "+test=stall",
      "+test=regs +then=saturate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tca_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeram7_256x32",
    "fakeram7_64x28",
    "tca_head"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tca_top/config.mk",
    "sdc": [
      "constraints/tca_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
