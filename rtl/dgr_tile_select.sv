// Return pipeline and 8:1 bank select of one tile.
module dgr_tile_select (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              issue_valid,
  input  logic [2:0]        issue_bank,
  input  logic [7:0]        issue_mask,
  input  logic              issue_plane,
  input  logic [2:0]        issue_index,
  input  logic [7:0][255:0] bank_row,
  output logic              arrival_valid,
  output logic [255:0]      arrival_row,
  output logic              arrival_plane,
  output logic [2:0]        arrival_index
);

  logic              middle_valid;
  logic [2:0]        middle_bank;
  logic [7:0]        middle_mask;
  logic              middle_plane;
  logic [2:0]        middle_index;
  logic              late_valid;
  logic [2:0]        late_bank;
  logic [7:0]        late_mask;
  logic              late_plane;
  logic [2:0]        late_index;
  logic [7:0]        select_bank;        // one-hot
  logic [7:0]        select_mask;        // zero when no row arrives
  logic [7:0][255:0] selected;

  // RETURN PIPELINE

  // Its length matches the bank path from the access register to the bank output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid  <= 1'b0;
      late_valid    <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      middle_valid  <= issue_valid;
      late_valid    <= middle_valid;
      arrival_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle_bank   <= issue_bank;
    middle_mask   <= issue_mask;
    middle_plane  <= issue_plane;
    middle_index  <= issue_index;
    late_bank     <= middle_bank;
    late_mask     <= middle_mask;
    late_plane    <= middle_plane;
    late_index    <= middle_index;
    select_bank   <= 8'b1 << late_bank;
    select_mask   <= late_valid ? late_mask : 8'b0;
    arrival_plane <= late_plane;
    arrival_index <= late_index;
  end

  // BANK SELECT

  // Samples outside the patch and whole zero rows are zeroed here, through the mask
  for (genvar b = 0; b < 8; b++) begin : bank_term
    for (genvar j = 0; j < 8; j++) begin : sample_term
      assign selected[b][32*j +: 32] = bank_row[b][32*j +: 32] & {32{select_bank[b] & select_mask[j]}};
    end
  end

  assign arrival_row = selected[0] | selected[1] | selected[2] | selected[3]
                     | selected[4] | selected[5] | selected[6] | selected[7];

endmodule
