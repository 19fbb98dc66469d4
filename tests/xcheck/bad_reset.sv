// Tile-shaped module whose result valid register is never reset, so the reset check must reject it.
module bad_reset (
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

  always_ff @(posedge clk)
    res_valid <= res_valid | op_row_valid;

  assign res_data = '0;
  assign scan_out = '0;

endmodule
