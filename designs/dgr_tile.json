{
  "top": "dgr_tile",
  "files": [
    "rtl/dgr_pkg.sv",
    "rtl/dgr_clock_gate.sv",
    "rtl/dgr_tile_booth_recoder.sv",
    "rtl/dgr_tile_booth_rows.sv",
    "rtl/dgr_tile_adder_tree.sv",
    "rtl/dgr_tile_split_adder.sv",
    "rtl/dgr_tile_round.sv",
    "rtl/dgr_tile_lane.sv",
    "rtl/dgr_row_sum.sv",
    "rtl/dgr_v_weight.sv",
    "rtl/dgr_plane_accumulator.sv",
    "rtl/dgr_w_interpolator.sv",
    "rtl/dgr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dgr_tile_tb",
    "files": [
      "tb/dgr_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_vectors.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=random",
      "+test=gaps",
      "+test=latency",
      "+test=saturation",
      "+test=fraction",
      "+test=reset",
      "+test=vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/dgr_tile/setup.tcl",
    "sdc": [
      "constraints/dgr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}