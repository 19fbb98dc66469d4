// Carry-select adder split over two pipeline stages, with the rounding tie taken from the low bits.
module dgr_tile_split_adder #(
  parameter int WIDTH = 43,
  parameter int SPLIT = 22,  // bits below this are added in full
  parameter int SHIFT = 15   // bits below this only feed the tie
) (
  input  logic [WIDTH-1:0]     first,
  input  logic [WIDTH-1:0]     second,
  output logic                 tie,        // sum has all bits below SHIFT zero
  output logic [SPLIT-1:SHIFT] low,
  output logic                 carry,      // from the low part into the high part
  output logic [WIDTH-1:SPLIT] high_zero,  // high part for carry 0
  output logic [WIDTH-1:SPLIT] high_one    // high part for carry 1
);

  logic [SPLIT:0] low_sum;

  assign low_sum   = {1'b0, first[SPLIT-1:0]} + {1'b0, second[SPLIT-1:0]};
  assign tie       = ~|low_sum[SHIFT-1:0];
  assign low       = low_sum[SPLIT-1:SHIFT];
  assign carry     = low_sum[SPLIT];
  assign high_zero = first[WIDTH-1:SPLIT] + second[WIDTH-1:SPLIT];

  // Subtracting the complement adds one more, so this stays a two-input adder with its carry-in set
  assign high_one = first[WIDTH-1:SPLIT] - ~second[WIDTH-1:SPLIT];

endmodule
