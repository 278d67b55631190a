{
  "top": "wragby_ssa",
  "files": [
    "build/eco/narrow_reads/rtl/lib/clock_gate.sv",
    "build/eco/narrow_reads/rtl/lib/reset_sync.sv",
    "build/eco/narrow_reads/rtl/lib/sram_256x128.sv",
    "build/eco/narrow_reads/rtl/lib/sram_64x256.sv",
    "build/eco/narrow_reads/rtl/lib/sync_2ff.sv",
    "build/eco/narrow_reads/rtl/tile/accum_rf.sv",
    "build/eco/narrow_reads/rtl/tile/carry_save_adder.sv",
    "build/eco/narrow_reads/rtl/tile/column_add.sv",
    "build/eco/narrow_reads/rtl/tile/fp32_convert.sv",
    "build/eco/narrow_reads/rtl/tile/fp8_multiply.sv",
    "build/eco/narrow_reads/rtl/tile/pe.sv",
    "build/eco/narrow_reads/rtl/tile/ssa_tile.sv",
    "build/eco/narrow_reads/rtl/tile/tile_control.sv",
    "build/eco/narrow_reads/rtl/tile/window_rf.sv",
    "build/eco/narrow_reads/rtl/top/activation_feeder.sv",
    "build/eco/narrow_reads/rtl/top/ahb_regs.sv",
    "build/eco/narrow_reads/rtl/top/cdc_bridge.sv",
    "build/eco/narrow_reads/rtl/top/distribution.sv",
    "build/eco/narrow_reads/rtl/top/drain_gather.sv",
    "build/eco/narrow_reads/rtl/top/output_staging.sv",
    "build/eco/narrow_reads/rtl/top/sequencer.sv",
    "build/eco/narrow_reads/rtl/top/stream_in.sv",
    "build/eco/narrow_reads/rtl/top/stream_out.sv",
    "build/eco/narrow_reads/rtl/top/weight_banks.sv",
    "build/eco/narrow_reads/rtl/top/wragby_ssa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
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
      "sync": true
    }
  ],
  "bench": {
    "top": "wragby_ssa_tb",
    "files": [
      "build/eco/narrow_reads/tb/top/ssa_ref_pkg.sv",
      "build/eco/narrow_reads/tb/top/ssa_engine_pkg.sv",
      "build/eco/narrow_reads/tb/top/wragby_ssa_tb.sv"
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
      "+test=reset_fabric"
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
