{
  "top": "spadefish_smx",
  "files": [
    "rtl/smx_pkg.sv",
    "rtl/smx_clock_gate.sv",
    "rtl/smx_score_convert.sv",
    "rtl/smx_chunk_max.sv",
    "rtl/smx_exp_lane.sv",
    "rtl/smx_running_sum.sv",
    "rtl/smx_tile.sv",
    "rtl/smx_sync.sv",
    "rtl/smx_reset_sync.sv",
    "rtl/smx_buffer_ram.sv",
    "rtl/smx_stat_ram.sv",
    "rtl/smx_meta_pipe.sv",
    "rtl/smx_score_input.sv",
    "rtl/smx_score_buffer.sv",
    "rtl/smx_read_control.sv",
    "rtl/smx_max_unit.sv",
    "rtl/smx_p_output.sv",
    "rtl/smx_fp32_merge.sv",
    "rtl/smx_row_stats.sv",
    "rtl/smx_reg_port.sv",
    "rtl/smx_reg_file.sv",
    "rtl/spadefish_smx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spadefish_smx_tb",
    "files": [
      "tb/spadefish_smx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ptoggle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=lazy",
      "+test=specials",
      "+test=rows",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regs",
      "+test=stat_hold",
      "+test=error_edge"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/smx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "smx_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spadefish_smx/config.mk",
    "sdc": [
      "flow/spadefish_smx/func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SoftEx: a Low Power and Flexible Softmax Accelerator with Fast Approximate Exponentiation (poster), sections Schraudolph's method and Our exp approximation"
    ]
  }
}
