// Round to nearest with ties to even and saturate to 24 bits, from a quotient that already holds half an LSB.
module dgr_tile_round #(
  parameter int WIDTH = 28  // quotient bits
) (
  input  logic [WIDTH-1:0] quotient,  // (value + half) >> shift
  input  logic             tie,       // the bits shifted out were all zero
  output logic [23:0]      result
);

  logic [23:0] rounded;

  // An exact half leaves zero below the quotient, and its odd quotient steps back to even
  assign rounded = {quotient[23:1], quotient[0] & ~tie};

  if (WIDTH > 24) begin : g_saturate
    logic sign;
    logic high_ones;
    logic high_zeros;

    assign sign       = quotient[WIDTH-1];
    assign high_ones  = &quotient[WIDTH-2:23];
    assign high_zeros = ~|quotient[WIDTH-2:23];

    always_comb begin
      if (!sign && !high_zeros) begin
        result = 24'h7fffff;
      end else if (sign && !high_ones) begin
        result = 24'h800000;
      end else begin
        result = rounded;
      end
    end
  end else begin : g_fits
    assign result = rounded;
  end

endmodule
