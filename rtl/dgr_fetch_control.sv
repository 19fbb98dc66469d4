// Crossbar controller holding the eight row sequencers and the eight bank arbiters.
module dgr_fetch_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      fetch_start,
  input  logic [2:0]      fetch_near,
  input  logic [2:0]      fetch_far,
  input  logic            fetch_far_zero,
  input  logic [7:0]      fetch_col_start,
  input  logic [7:0]      fetch_row_start,
  output logic [7:0]      fetch_idle,
  output logic [7:0]      fetch_last,
  input  logic [7:0]      write_bank,
  input  logic [4:0]      write_row,
  input  logic [1:0]      write_word,
  input  logic [7:0]      row_credit,
  output logic [7:0]      access_valid,
  output logic [7:0]      access_write,
  output logic [7:0][4:0] access_row,
  output logic [7:0][5:0] access_column,
  output logic [7:0]      issue_valid,
  output logic [7:0][7:0] issue_mask,
  output logic [7:0][2:0] issue_bank,
  output logic [7:0]      issue_plane,
  output logic [7:0][2:0] issue_index
);

  logic [7:0][7:0] request_bank;         // [tile][bank]
  logic [7:0][4:0] request_row;
  logic [7:0][5:0] request_column;
  logic [7:0][7:0] bank_request;         // [bank][tile]
  logic [7:0][7:0] bank_grant;           // [bank][tile]
  logic [7:0]      granted;

  // REQUEST AND GRANT ROUTING
  for (genvar b = 0; b < 8; b++) begin : bank_route
    for (genvar t = 0; t < 8; t++) begin : tile_route
      assign bank_request[b][t] = request_bank[t][b];
    end
  end

  assign granted = bank_grant[0] | bank_grant[1] | bank_grant[2] | bank_grant[3]
                 | bank_grant[4] | bank_grant[5] | bank_grant[6] | bank_grant[7];

  // SEQUENCERS
  for (genvar t = 0; t < 8; t++) begin : sequencer
    dgr_row_sequencer u_sequencer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (fetch_start[t]),
      .start_near     (fetch_near),
      .start_far      (fetch_far),
      .start_far_zero (fetch_far_zero),
      .start_column   (fetch_col_start),
      .start_row      (fetch_row_start),
      .granted        (granted[t]),
      .row_credit     (row_credit[t]),
      .idle           (fetch_idle[t]),
      .last_issue     (fetch_last[t]),
      .request_bank   (request_bank[t]),
      .request_row    (request_row[t]),
      .request_column (request_column[t]),
      .issue_valid    (issue_valid[t]),
      .issue_mask     (issue_mask[t]),
      .issue_bank     (issue_bank[t]),
      .issue_plane    (issue_plane[t]),
      .issue_index    (issue_index[t])
    );
  end

  // ARBITERS
  for (genvar b = 0; b < 8; b++) begin : arbiter
    dgr_bank_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .request        (bank_request[b]),
      .request_row    (request_row),
      .request_column (request_column),
      .write_hit      (write_bank[b]),
      .write_row      (write_row),
      .write_word     (write_word),
      .grant          (bank_grant[b]),
      .access_valid   (access_valid[b]),
      .access_write   (access_write[b]),
      .access_row     (access_row[b]),
      .access_column  (access_column[b])
    );
  end

endmodule
