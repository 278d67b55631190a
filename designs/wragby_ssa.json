{
  "top": "wragby_ssa",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_64x256.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/tile/accum_rf.sv",
    "rtl/tile/carry_save_adder.sv",
    "rtl/tile/column_add.sv",
    "rtl/tile/fp32_convert.sv",
    "rtl/tile/fp8_multiply.sv",
    "rtl/tile/pe.sv",
    "rtl/tile/ssa_tile.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/window_rf.sv",
    "rtl/top/activation_feeder.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/cdc_bridge.sv",
    "rtl/top/distribution.sv",
    "rtl/top/drain_gather.sv",
    "rtl/top/output_staging.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/stream_in.sv",
    "rtl/top/stream_out.sv",
    "rtl/top/weight_banks.sv",
    "rtl/top/wragby_ssa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.695,
      "target_ns": 0.695
    },
    {
      "port": "hclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wragby_ssa_tb",
    "files": [
      "tb/top/ssa_ref_pkg.sv",
      "tb/top/ssa_engine_pkg.sv",
      "tb/top/wragby_ssa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_layers.hex",
      "tests/cases/top_weights.hex",
      "tests/cases/top_activations.hex",
      "tests/cases/top_results.hex",
      "tests/cases/saturation_layers.hex",
      "tests/cases/saturation_results.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +then=narrow_reads",
      "+test=cases",
      "+test=sparse",
      "+test=dense",
      "+test=workload",
      "+test=dense_rate +then=long_layer",
      "+test=latency",
      "+test=backpressure",
      "+test=saturation",
      "+test=nan",
      "+test=reset_compute",
      "+test=reset_fabric +then=reset_fabric_edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ssa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "ssa_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wragby_ssa/setup.tcl",
    "sdc": [
      "constraints/wragby_ssa.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
