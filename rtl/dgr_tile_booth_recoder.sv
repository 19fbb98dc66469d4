// Radix-4 Booth recoding of a signed multiplier into digit controls.
module dgr_tile_booth_recoder #(
  parameter int WIDTH = 16  // even
) (
  input  logic [WIDTH-1:0]   multiplier,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  localparam int DIGITS = WIDTH / 2;

  logic [WIDTH:0] extended;

  assign extended = {multiplier, 1'b0};

  // DIGIT CONTROLS
  // Bits 111 give negative with a zero magnitude, which still adds up to zero
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high        = extended[2*i+2];
    assign middle      = extended[2*i+1];
    assign low         = extended[2*i];
    assign negative[i] = high;
    assign one[i]      = middle ^ low;
    assign two[i]      = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
