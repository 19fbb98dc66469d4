{
  "top": "dgr_top",
  "files": [
    "rtl/dgr_pkg.sv",
    "rtl/dgr_aligner.sv",
    "rtl/dgr_bank_arbiter.sv",
    "rtl/dgr_carry_save_tree.sv",
    "rtl/dgr_clock_gate.sv",
    "rtl/dgr_dispatcher.sv",
    "rtl/dgr_fetch.sv",
    "rtl/dgr_fetch_control.sv",
    "rtl/dgr_kernel_lookup.sv",
    "rtl/dgr_load_port.sv",
    "rtl/dgr_merger.sv",
    "rtl/dgr_plane_accumulator.sv",
    "rtl/dgr_plane_bank.sv",
    "rtl/dgr_plane_write.sv",
    "rtl/dgr_reset_stage.sv",
    "rtl/dgr_reset_sync.sv",
    "rtl/dgr_row_buffer.sv",
    "rtl/dgr_row_sequencer.sv",
    "rtl/dgr_row_sum.sv",
    "rtl/dgr_sram_kernel.sv",
    "rtl/dgr_sram_plane.sv",
    "rtl/dgr_tile.sv",
    "rtl/dgr_tile_adder_tree.sv",
    "rtl/dgr_tile_booth_recoder.sv",
    "rtl/dgr_tile_booth_rows.sv",
    "rtl/dgr_tile_lane.sv",
    "rtl/dgr_tile_round.sv",
    "rtl/dgr_tile_select.sv",
    "rtl/dgr_tile_split_adder.sv",
    "rtl/dgr_top.sv",
    "rtl/dgr_v_weight.sv",
    "rtl/dgr_vis_queue.sv",
    "rtl/dgr_w_interpolator.sv"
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
    "sync": false
  },
  "bench": {
    "top": "dgr_top_tb",
    "files": [
      "tb/sram/fakeram7_64x256.sv",
      "tb/sram/fakeram_256x128.sv",
      "tb/dgr_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaussian_uniform",
      "+test=crowded",
      "+test=backpressure",
      "+test=config_midstream",
      "+test=plane_load",
      "+test=edges",
      "+test=saturation",
      "+test=reset_traffic",
      "+test=reset_load",
      "+test=reset_random",
      "+test=model_vectors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dgr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "dgr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dgr_top/setup.tcl",
    "sdc": [
      "constraints/dgr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_visibility_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}