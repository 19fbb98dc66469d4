// Row sequencer of one tile, issuing the sixteen support rows of a visibility in order.
module dgr_row_sequencer (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start,
  input  logic [2:0] start_near,
  input  logic [2:0] start_far,
  input  logic       start_far_zero,
  input  logic [7:0] start_column,
  input  logic [7:0] start_row,
  input  logic       granted,
  input  logic       row_credit,        // the row buffer sends a row next cycle
  output logic       idle,
  output logic       last_issue,        // the last row of the visibility is issued this cycle
  output logic [7:0] request_bank,      // one-hot, zero when not requesting
  output logic [4:0] request_row,
  output logic [5:0] request_column,
  output logic       issue_valid,
  output logic [2:0] issue_bank,
  output logic [7:0] issue_mask,        // samples inside the patch, zero for a zero row
  output logic       issue_plane,
  output logic [2:0] issue_index
);

  logic            descriptor_clock;
  logic            state_clock;
  logic            credit_clock;
  logic            issue;
  logic            state_load;
  logic            state_enable;
  logic            credit_enable;

  logic [2:0]      near_plane;
  logic [2:0]      far_plane;
  logic            far_zero;
  logic [7:0]      column_mask;
  logic [5:0]      column;

  logic            plane;
  logic [2:0]      index;
  logic [6:0]      row;
  logic            zero;
  logic [7:0]      bank;                // one-hot
  logic [3:0]      credit;              // thermometer, one bit a row that may be issued

  logic            next_idle;
  logic            next_plane;
  logic [2:0]      next_index;
  logic [6:0]      next_row;
  logic            next_zero;
  logic [7:0]      next_bank;
  logic            advance_last;
  logic            advance_ready;
  logic            advance_zero;
  logic [6:0]      advance_row;
  logic [7:0]      advance_bank;
  logic [7:0]      advance_request;
  logic            hold_ready;
  logic            hold_credit;
  logic            hold_zero;
  logic [7:0]      hold_bank;
  logic [7:0]      hold_request;
  logic [7:0]      start_column_mask;
  logic [7:0][8:0] start_sample_column;
  logic            start_row_outside;

  // ISSUE

  // A zero row needs no bank, so it is issued as soon as a credit is free
  assign issue          = granted | (~idle & credit[0] & zero);
  assign state_load     = start | issue;
  assign last_issue     = issue & advance_last;
  assign request_row    = row[4:0];
  assign request_column = column;

  // DESCRIPTOR
  for (genvar j = 0; j < 8; j++) begin : start_sample
    assign start_sample_column[j] = {start_column[7], start_column} + 9'(j);
    assign start_column_mask[j]   = ~start_sample_column[j][8] & (start_sample_column[j][7:5] == 3'b000);
  end

  assign start_row_outside = start_row[7] | (start_row[6:5] != 2'b00);

  dgr_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    near_plane  <= start_near;
    far_plane   <= start_far;
    far_zero    <= start_far_zero;
    column_mask <= start_column_mask;
    column      <= start_column[5:0];
  end

  // ROW STATE

  // Row is kept in 7 bits, so rows -8..39 are outside the patch exactly when bit 6 or bit 5 is set
  assign advance_last = plane & (index == 3'd7);
  assign advance_row  = row + {6'b0, plane};
  assign advance_zero = (column_mask == 8'b0) | advance_row[6] | advance_row[5] | (~plane & far_zero);
  assign advance_bank = plane ? (8'b1 << near_plane) : (8'b1 << far_plane);

  always_comb begin
    if (start) begin
      next_idle  = 1'b0;
      next_plane = 1'b0;
      next_index = 3'd0;
      next_row   = start_row[6:0];
      next_zero  = (start_column_mask == 8'b0) | start_row_outside;
      next_bank  = 8'b1 << start_near;
    end else begin
      next_idle  = advance_last;
      next_plane = ~plane;
      next_index = index + {2'b0, plane};
      next_row   = advance_row;
      next_zero  = advance_zero;
      next_bank  = advance_bank;
    end
  end

  assign state_enable = state_load | ~rst_n;

  dgr_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_enable),
    .scan_en   (scan_en),
    .gated_clk (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= next_idle;
  end

  always_ff @(posedge state_clock) begin
    plane <= next_plane;
    index <= next_index;
    row   <= next_row;
    zero  <= next_zero;
    bank  <= next_bank;
  end

  // CREDITS

  // The gate opens only when exactly one of issue and credit return happens
  assign credit_enable = (issue ^ row_credit) | ~rst_n;

  dgr_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_enable),
    .scan_en   (scan_en),
    .gated_clk (credit_clock)
  );

  always_ff @(posedge credit_clock) begin
    if (!rst_n)
      credit <= 4'b1111;
    else if (issue)
      credit <= {1'b0, credit[3:1]};
    else
      credit <= {credit[2:0], 1'b1};
  end

  // REQUEST

  // The request is registered from the state after this cycle, so the arbiters start from a flop.
  // Both outcomes of the arbitration are prepared, and the late issue only picks one.
  assign advance_ready   = ~advance_last & (row_credit ? credit[0] : credit[1]);
  assign advance_request = (advance_ready & ~advance_zero) ? advance_bank : 8'b0;
  assign hold_ready      = start ? 1'b1 : ~idle;
  assign hold_credit     = row_credit | credit[0];
  assign hold_zero       = start ? next_zero : zero;
  assign hold_bank       = start ? next_bank : bank;
  assign hold_request    = (hold_ready & hold_credit & ~hold_zero) ? hold_bank : 8'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_bank <= '0;
    else
      request_bank <= issue ? advance_request : hold_request;
  end

  // ISSUED ROW
  always_ff @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    issue_bank  <= plane ? far_plane : near_plane;
    issue_mask  <= zero ? 8'b0 : column_mask;
    issue_plane <= plane;
    issue_index <= index;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && !idle));
      assert (!(row_credit && !issue && credit[3]));
      assert (!(granted && request_bank == 8'b0));
    end
  end

endmodule
