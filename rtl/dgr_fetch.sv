// Plane-pair fetch path: plane banks, crossbar controller, tile selects and row buffers.
module dgr_fetch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        fetch_start,
  input  logic [2:0]        fetch_near,
  input  logic [2:0]        fetch_far,
  input  logic              fetch_far_zero,
  input  logic [7:0]        fetch_col_start,
  input  logic [7:0]        fetch_row_start,
  output logic [7:0]        fetch_idle,
  output logic [7:0]        fetch_last,
  input  logic              plane_write_valid,
  input  logic [9:0]        plane_write_addr,
  input  logic [255:0]      plane_write_data,
  output logic              plane_write_done,
  output logic [7:0]        tile_row_valid,
  output logic [7:0][255:0] tile_row_data,
  output logic [7:0]        tile_row_plane,
  output logic [7:0][2:0]   tile_row_index
);

  logic [7:0]        write_bank;
  logic [4:0]        write_row;
  logic [1:0]        write_word;
  logic [255:0]      write_data;
  logic [7:0]        access_valid;
  logic [7:0]        access_write;
  logic [7:0][4:0]   access_row;
  logic [7:0][5:0]   access_column;
  logic [7:0][255:0] bank_row;
  logic [7:0]        issue_valid;
  logic [7:0][7:0]   issue_mask;
  logic [7:0][2:0]   issue_bank;
  logic [7:0]        issue_plane;
  logic [7:0][2:0]   issue_index;
  logic [7:0]        arrival_valid;
  logic [7:0][255:0] arrival_row;
  logic [7:0]        arrival_plane;
  logic [7:0][2:0]   arrival_index;
  logic [7:0]        row_credit;

  // WRITE PATH
  dgr_plane_write u_write (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .plane_write_valid (plane_write_valid),
    .plane_write_addr  (plane_write_addr),
    .plane_write_data  (plane_write_data),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .write_word        (write_word),
    .write_data        (write_data),
    .plane_write_done  (plane_write_done)
  );

  // CROSSBAR CONTROLLER
  dgr_fetch_control u_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fetch_start     (fetch_start),
    .fetch_near      (fetch_near),
    .fetch_far       (fetch_far),
    .fetch_far_zero  (fetch_far_zero),
    .fetch_col_start (fetch_col_start),
    .fetch_row_start (fetch_row_start),
    .fetch_idle      (fetch_idle),
    .fetch_last      (fetch_last),
    .write_bank      (write_bank),
    .write_row       (write_row),
    .write_word      (write_word),
    .row_credit      (row_credit),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_row      (access_row),
    .access_column   (access_column),
    .issue_valid     (issue_valid),
    .issue_mask      (issue_mask),
    .issue_bank      (issue_bank),
    .issue_plane     (issue_plane),
    .issue_index     (issue_index)
  );

  // PLANE BANKS
  for (genvar b = 0; b < 8; b++) begin : bank
    dgr_plane_bank u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .access_valid  (access_valid[b]),
      .access_write  (access_write[b]),
      .access_row    (access_row[b]),
      .access_column (access_column[b]),
      .write_data    (write_data),
      .bank_row      (bank_row[b])
    );
  end

  // TILE ROW PATHS
  for (genvar t = 0; t < 8; t++) begin : tile
    dgr_tile_select u_select (
      .clk           (clk),
      .rst_n         (rst_n),
      .issue_valid   (issue_valid[t]),
      .issue_bank    (issue_bank[t]),
      .issue_mask    (issue_mask[t]),
      .issue_plane   (issue_plane[t]),
      .issue_index   (issue_index[t]),
      .bank_row      (bank_row),
      .arrival_valid (arrival_valid[t]),
      .arrival_row   (arrival_row[t]),
      .arrival_plane (arrival_plane[t]),
      .arrival_index (arrival_index[t])
    );

    dgr_row_buffer u_buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .arrival_valid (arrival_valid[t]),
      .arrival_row   (arrival_row[t]),
      .arrival_plane (arrival_plane[t]),
      .arrival_index (arrival_index[t]),
      .row_valid     (tile_row_valid[t]),
      .row_credit    (row_credit[t]),
      .row_data      (tile_row_data[t]),
      .row_plane     (tile_row_plane[t]),
      .row_index     (tile_row_index[t])
    );
  end

endmodule
