// Round-robin arbiter of one plane bank, with plane writes ahead of row reads.
module dgr_bank_arbiter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [7:0]      request,          // one bit a sequencer
  input  logic [7:0][4:0] request_row,
  input  logic [7:0][5:0] request_column,
  input  logic            write_hit,
  input  logic [4:0]      write_row,
  input  logic [1:0]      write_word,
  output logic [7:0]      grant,
  output logic            access_valid,
  output logic            access_write,
  output logic [4:0]      access_row,
  output logic [5:0]      access_column     // write: word times 8
);

  logic [7:0][7:0] beats;                // [winner][loser]
  logic [7:0]      beaten;
  logic [7:0]      grant_below;
  logic [7:0]      priority_mask;        // sequencers after the last one granted
  logic            read_granted;         // some read wins this cycle
  logic            pointer_enable;
  logic            pointer_clock;
  logic            access_enable;
  logic            access_clock;
  logic [7:0][4:0] granted_row;
  logic [7:0][5:0] granted_column;
  logic [4:0]      read_row;
  logic [5:0]      read_column;

  // ARBITRATION

  // Sequencers after the last grant come first, then the lowest index wins
  assign read_granted = |request & ~write_hit;

  for (genvar t = 0; t < 8; t++) begin : loser
    for (genvar u = 0; u < 8; u++) begin : winner
      if (u < t) begin : lower
        assign beats[u][t] = priority_mask[u] | ~priority_mask[t];
      end else if (u > t) begin : higher
        assign beats[u][t] = priority_mask[u] & ~priority_mask[t];
      end else begin : same
        assign beats[u][t] = 1'b0;
      end
    end

    assign beaten[t] = |(request & {beats[7][t], beats[6][t], beats[5][t], beats[4][t],
                                     beats[3][t], beats[2][t], beats[1][t], beats[0][t]});
  end

  assign grant = request & ~beaten & {8{~write_hit}};

  assign grant_below[0] = 1'b0;

  for (genvar i = 1; i < 8; i++) begin : below
    assign grant_below[i] = |grant[i-1:0];
  end

  // POINTER
  assign pointer_enable = read_granted | ~rst_n;

  dgr_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (pointer_enable),
    .scan_en   (scan_en),
    .gated_clk (pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!rst_n)
      priority_mask <= '0;
    else
      priority_mask <= grant_below;
  end

  // ACCESS REGISTER
  for (genvar i = 0; i < 8; i++) begin : candidate
    assign granted_row[i]    = request_row[i] & {5{grant[i]}};
    assign granted_column[i] = request_column[i] & {6{grant[i]}};
  end

  assign read_row    = granted_row[0] | granted_row[1] | granted_row[2] | granted_row[3]
                     | granted_row[4] | granted_row[5] | granted_row[6] | granted_row[7];
  assign read_column = granted_column[0] | granted_column[1] | granted_column[2] | granted_column[3]
                     | granted_column[4] | granted_column[5] | granted_column[6] | granted_column[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= write_hit | read_granted;
      access_write <= write_hit;
    end
  end

  assign access_enable = write_hit | read_granted;

  dgr_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access_enable),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_row    <= write_hit ? write_row : read_row;
    access_column <= write_hit ? {1'b0, write_word, 3'b000} : read_column;
  end

endmodule
