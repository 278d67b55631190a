{
  "top": "ssa_tile",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/tile/accum_rf.sv",
    "rtl/tile/carry_save_adder.sv",
    "rtl/tile/column_add.sv",
    "rtl/tile/fp32_convert.sv",
    "rtl/tile/fp8_multiply.sv",
    "rtl/tile/pe.sv",
    "rtl/tile/ssa_tile.sv",
    "rtl/tile/tile_control.sv",
    "rtl/tile/window_rf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssa_tile_tb",
    "files": [
      "tb/top/ssa_ref_pkg.sv",
      "tb/tile/ssa_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/fp8_products.hex",
      "tests/cases/fp32_convert.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=directed",
      "+test=latency",
      "+test=swap",
      "+test=clear",
      "+test=saturation",
      "+test=nan",
      "+test=products",
      "+test=convert",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ssa_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssa_tile/setup.tcl",
    "sdc": [
      "constraints/ssa_tile.func.sdc"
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
