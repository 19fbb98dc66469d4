// Tree of full adders that reduces a set of rows to fewer rows with the same sum.
module dgr_carry_save_tree #(
  parameter int WIDTH    = 60,
  parameter int ROWS_IN  = 24,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // Rows left after each level of 3:2 reduction
  function automatic int rows_after(int level);
    int rows;
    rows = ROWS_IN;
    for (int l = 0; l < level; l++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Sums wrap at WIDTH bits, which is exact while the total fits in WIDTH bits
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int ROWS = rows_after(l);
    logic [WIDTH-1:0] row [ROWS];

    if (l == 0) begin : g_input
      for (genvar r = 0; r < ROWS; r++) begin : g_row
        assign row[r] = rows_in[r];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(l - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[l-1].row[3*g];
        assign b = g_level[l-1].row[3*g+1];
        assign c = g_level[l-1].row[3*g+2];
        assign row[2*g] = a ^ b ^ c;
        assign row[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (genvar r = 0; r < PREVIOUS % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[l-1].row[3*GROUPS+r];
      end
    end
  end

  // A level count that leaves fewer rows than asked for pads with zero rows
  for (genvar r = 0; r < ROWS_OUT; r++) begin : g_output
    if (r < rows_after(LEVELS)) begin : g_row
      assign rows_out[r] = g_level[LEVELS].row[r];
    end else begin : g_zero
      assign rows_out[r] = '0;
    end
  end

endmodule
