// Tile whose result leaves some cycles after the real tile's, so the latency check must reject it.
`ifndef LATE_STAGES
`define LATE_STAGES 4
`endif

module late_tile #(
  parameter int STAGES = `LATE_STAGES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_desc_valid,
  input  logic [279:0] op_desc_data,
  input  logic         op_row_valid,
  input  logic [255:0] op_row_data,
  input  logic         op_row_plane,
  input  logic [2:0]   op_row_index,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic        tile_valid;
  logic [63:0] tile_data;

  dgr_tile u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_desc_valid (op_desc_valid),
    .op_desc_data  (op_desc_data),
    .op_row_valid  (op_row_valid),
    .op_row_data   (op_row_data),
    .op_row_plane  (op_row_plane),
    .op_row_index  (op_row_index),
    .res_valid     (tile_valid),
    .res_data      (tile_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic [STAGES-1:0]       delay_valid;
  logic [STAGES-1:0][63:0] delay_data;

  always_ff @(posedge clk) begin
    delay_valid <= {delay_valid[STAGES-2:0], tile_valid};
    delay_data  <= {delay_data[STAGES-2:0], tile_data};
  end

  assign res_valid = delay_valid[STAGES-1];
  assign res_data  = delay_data[STAGES-1];

endmodule
