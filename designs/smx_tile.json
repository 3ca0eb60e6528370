{
  "top": "smx_tile",
  "files": [
    "rtl/smx_pkg.sv",
    "rtl/smx_clock_gate.sv",
    "rtl/smx_score_convert.sv",
    "rtl/smx_chunk_max.sv",
    "rtl/smx_exp_lane.sv",
    "rtl/smx_running_sum.sv",
    "rtl/smx_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "smx_tile_tb",
    "files": [
      "tb/smx_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=specials",
      "+test=rows",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/smx_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/smx_tile/config.mk",
    "sdc": [
      "flow/smx_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SoftEx: a Low Power and Flexible Softmax Accelerator with Fast Approximate Exponentiation (poster), sections Schraudolph's method and Our exp approximation"
    ]
  }
}
