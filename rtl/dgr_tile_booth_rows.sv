// Booth partial product rows of one signed product, ready for a carry-save tree.
module dgr_tile_booth_rows #(
  parameter int     MULTIPLICAND_WIDTH = 16,
  parameter int     DIGITS             = 8,
  parameter int     WIDTH              = 35,
  parameter int     CORRECTIONS        = 1,  // products of this shape whose constant the correction row carries
  parameter longint ADDEND             = 0   // extra constant, zero at the last negation bit
) (
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [DIGITS-1:0]             negative,
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  output logic [DIGITS:0][WIDTH-1:0]    rows  // DIGITS partial products, then the correction row
);

  localparam int MW = MULTIPLICAND_WIDTH;

  // Each row keeps its sign bit inverted, and the constant takes back 2^MW of every row
  function automatic logic [WIDTH-1:0] correction_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(ADDEND);
    for (int p = 0; p < CORRECTIONS; p++) begin
      for (int i = 0; i < DIGITS; i++) begin
        if (MW + 2 * i < WIDTH) begin
          total = total - (WIDTH'(1) << (MW + 2 * i));
        end
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction_constant();

  logic [MW:0] single;
  logic [MW:0] double;

  assign single = {multiplicand[MW-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // PARTIAL PRODUCTS
  // The negation bit of digit i - 1 fills the free position 2i - 2 below row i
  logic [DIGITS-1:0][WIDTH-1:0] products;

  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [MW:0] magnitude;
    logic [MW:0] selected;

    assign magnitude   = ({(MW + 1){one[i]}} & single) | ({(MW + 1){two[i]}} & double);
    assign selected    = magnitude ^ {(MW + 1){negative[i]}};
    assign products[i] = WIDTH'({~selected[MW], selected[MW-1:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = products[i];
    end else begin : g_next
      assign rows[i] = products[i] | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  // CORRECTION ROW
  assign rows[DIGITS] = CORRECTION | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
