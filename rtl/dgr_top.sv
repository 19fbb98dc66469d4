// Degridder top: visibility queue, kernel lookup, dispatch, plane fetch, eight tiles and the result merger.
module dgr_top (
  input  logic         clk,
  input  logic         rst_n,

  // Visibility stream
  input  logic         vis_valid,
  output logic         vis_ready,
  input  logic [95:0]  vis_data,

  // Plane load port
  input  logic         load_valid,
  input  logic [9:0]   load_addr,
  input  logic [255:0] load_data,
  output logic         load_credit,
  output logic         load_ready,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // Test
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,   // bits 23..16 reach the chains of the top after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  localparam int TILES = 8;

  // RESET DISTRIBUTION
  // The port registers take the synchronizer output, one stage ahead of the
  // units, so every port is closed in each cycle that its unit is in reset
  logic             reset_sync_n;
  logic             queue_rst_n;
  logic             lookup_rst_n;
  logic             dispatch_rst_n;
  logic             load_rst_n;
  logic             merger_rst_n;
  logic             fetch_rst_n;
  logic [TILES-1:0] tile_rst_n;

  dgr_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (reset_sync_n)
  );

  // One register per unit and per tile
  dgr_reset_stage u_queue_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (queue_rst_n)
  );

  dgr_reset_stage u_lookup_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (lookup_rst_n)
  );

  dgr_reset_stage u_dispatch_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (dispatch_rst_n)
  );

  dgr_reset_stage u_load_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (load_rst_n)
  );

  dgr_reset_stage u_merger_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (merger_rst_n)
  );

  dgr_reset_stage u_fetch_reset (
    .clk       (clk),
    .rst_in_n  (reset_sync_n),
    .rst_out_n (fetch_rst_n)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_tile_reset
    dgr_reset_stage u_tile_reset (
      .clk       (clk),
      .rst_in_n  (reset_sync_n),
      .rst_out_n (tile_rst_n[t])
    );
  end

  // VISIBILITY PATH
  logic         head_valid;
  logic [91:0]  head_data;
  logic         head_pop;

  logic         desc_valid;
  logic         desc_take;
  logic [15:0]  desc_tag;
  logic [7:0]   desc_fraction;
  logic         desc_far_zero;
  logic [2:0]   desc_near;
  logic [2:0]   desc_far;
  logic [7:0]   desc_col_start;
  logic [7:0]   desc_row_start;
  logic [127:0] desc_u_taps;
  logic [127:0] desc_v_taps;

  logic [7:0]   slot_release;
  logic [7:0]   fetch_idle;
  logic [7:0]   fetch_last;
  logic [7:0]   fetch_start;
  logic [2:0]   fetch_near;
  logic [2:0]   fetch_far;
  logic         fetch_far_zero;
  logic [7:0]   fetch_col_start;
  logic [7:0]   fetch_row_start;
  logic [7:0]   op_desc_valid;
  logic [279:0] op_desc_data;

  dgr_vis_queue u_vis_queue (
    .clk        (clk),
    .rst_n      (queue_rst_n),
    .port_rst_n (reset_sync_n),
    .scan_en    (scan_en),
    .vis_valid  (vis_valid),
    .vis_ready  (vis_ready),
    .vis_data   (vis_data),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_pop   (head_pop)
  );

  dgr_kernel_lookup u_kernel_lookup (
    .clk            (clk),
    .rst_n          (lookup_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .desc_valid     (desc_valid),
    .desc_take      (desc_take),
    .desc_tag       (desc_tag),
    .desc_fraction  (desc_fraction),
    .desc_far_zero  (desc_far_zero),
    .desc_near      (desc_near),
    .desc_far       (desc_far),
    .desc_col_start (desc_col_start),
    .desc_row_start (desc_row_start),
    .desc_u_taps    (desc_u_taps),
    .desc_v_taps    (desc_v_taps)
  );

  dgr_dispatcher u_dispatcher (
    .clk             (clk),
    .rst_n           (dispatch_rst_n),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_take       (desc_take),
    .desc_tag        (desc_tag),
    .desc_fraction   (desc_fraction),
    .desc_far_zero   (desc_far_zero),
    .desc_near       (desc_near),
    .desc_far        (desc_far),
    .desc_col_start  (desc_col_start),
    .desc_row_start  (desc_row_start),
    .desc_u_taps     (desc_u_taps),
    .desc_v_taps     (desc_v_taps),
    .slot_release    (slot_release),
    .fetch_idle      (fetch_idle),
    .fetch_last      (fetch_last),
    .fetch_start     (fetch_start),
    .fetch_near      (fetch_near),
    .fetch_far       (fetch_far),
    .fetch_far_zero  (fetch_far_zero),
    .fetch_col_start (fetch_col_start),
    .fetch_row_start (fetch_row_start),
    .op_desc_valid   (op_desc_valid),
    .op_desc_data    (op_desc_data)
  );

  // PLANE LOADS
  logic         plane_write_valid;
  logic [9:0]   plane_write_addr;
  logic [255:0] plane_write_data;
  logic         plane_write_done;

  dgr_load_port u_load_port (
    .clk               (clk),
    .rst_n             (load_rst_n),
    .port_rst_n        (reset_sync_n),
    .scan_en           (scan_en),
    .load_valid        (load_valid),
    .load_addr         (load_addr),
    .load_data         (load_data),
    .load_credit       (load_credit),
    .load_ready        (load_ready),
    .plane_write_valid (plane_write_valid),
    .plane_write_addr  (plane_write_addr),
    .plane_write_data  (plane_write_data),
    .plane_write_done  (plane_write_done)
  );

  // PLANE FETCH
  logic [7:0]             tile_row_valid;
  logic [7:0][255:0]      tile_row_data;
  logic [7:0]             tile_row_plane;
  logic [7:0][2:0]        tile_row_index;

  dgr_fetch u_fetch (
    .clk               (clk),
    .rst_n             (fetch_rst_n),
    .scan_en           (scan_en),
    .fetch_start       (fetch_start),
    .fetch_near        (fetch_near),
    .fetch_far         (fetch_far),
    .fetch_far_zero    (fetch_far_zero),
    .fetch_col_start   (fetch_col_start),
    .fetch_row_start   (fetch_row_start),
    .fetch_idle        (fetch_idle),
    .fetch_last        (fetch_last),
    .plane_write_valid (plane_write_valid),
    .plane_write_addr  (plane_write_addr),
    .plane_write_data  (plane_write_data),
    .plane_write_done  (plane_write_done),
    .tile_row_valid    (tile_row_valid),
    .tile_row_data     (tile_row_data),
    .tile_row_plane    (tile_row_plane),
    .tile_row_index    (tile_row_index)
  );

  // TILES
  logic [7:0]       tile_res_valid;
  logic [7:0][63:0] tile_res_data;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    dgr_tile u_tile (
      .clk           (clk),
      .rst_n         (tile_rst_n[t]),
      .op_desc_valid (op_desc_valid[t]),
      .op_desc_data  (op_desc_data),
      .op_row_valid  (tile_row_valid[t]),
      .op_row_data   (tile_row_data[t]),
      .op_row_plane  (tile_row_plane[t]),
      .op_row_index  (tile_row_index[t]),
      .res_valid     (tile_res_valid[t]),
      .res_data      (tile_res_data[t]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[2*t+1:2*t]),
      .scan_out      (scan_out[2*t+1:2*t])
    );
  end

  // Chains of the top are stitched after synthesis
  assign scan_out[23:16] = '0;

  // RESULTS
  dgr_merger u_merger (
    .clk            (clk),
    .rst_n          (merger_rst_n),
    .port_rst_n     (reset_sync_n),
    .scan_en        (scan_en),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .slot_release   (slot_release)
  );

endmodule
