// Wallace tree of full adders that reduces rows to a sum and a carry vector.
module dgr_tile_adder_tree #(
  parameter int ROWS  = 9,
  parameter int WIDTH = 35
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS    = ROWS / 3;
  localparam int LEFTOVER  = ROWS - 3 * GROUPS;
  localparam int NEXT_ROWS = 2 * GROUPS + LEFTOVER;

  // Sums wrap at WIDTH bits, which is exact while the total fits
  if (ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] reduced;

    // ONE LEVEL OF 3:2 COUNTERS
    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a              = rows[3*g];
      assign b              = rows[3*g+1];
      assign c              = rows[3*g+2];
      assign reduced[2*g]   = a ^ b ^ c;
      assign reduced[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < LEFTOVER; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    dgr_tile_adder_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
