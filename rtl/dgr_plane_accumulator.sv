// Carry-save plane sums of one component, accumulated in one cycle and resolved when a plane is complete.
module dgr_plane_accumulator #(
  parameter int WIDTH = 43
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              row_enable,     // weighted row valid
  input  logic              load,           // row 0 of its plane
  input  logic              total_enable,   // latest row closed its plane
  input  logic [WIDTH-1:0]  product_sum,
  input  logic [WIDTH-1:0]  product_carry,
  output logic [WIDTH-16:0] quotient,       // (plane sum + 2^14) >> 15
  output logic              tie             // bits shifted out all zero
);

  localparam int SPLIT = 22;

  localparam logic [WIDTH-1:0] HALF = WIDTH'(16384);

  // ACCUMULATION
  // Rows alternate between the planes, so the sum of this row's plane is always the older of the two
  logic [WIDTH-1:0] latest_sum;
  logic [WIDTH-1:0] latest_carry;
  logic [WIDTH-1:0] older_sum;
  logic [WIDTH-1:0] older_carry;
  logic [WIDTH-1:0] base_sum;
  logic [WIDTH-1:0] base_carry;
  logic [WIDTH-1:0] next_sum;
  logic [WIDTH-1:0] next_carry;

  assign base_sum   = load ? HALF : older_sum;
  assign base_carry = load ? '0 : older_carry;

  dgr_tile_adder_tree #(
    .ROWS  (4),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  ({base_carry, base_sum, product_carry, product_sum}),
    .sum   (next_sum),
    .carry (next_carry)
  );

  logic row_clk;

  dgr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (row_enable),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    latest_sum   <= next_sum;
    latest_carry <= next_carry;
    older_sum    <= latest_sum;
    older_carry  <= latest_carry;
  end

  // PLANE TOTAL
  // The carry-propagate add is split over this stage and the rounding stage
  logic                 tie_d;
  logic [SPLIT-1:15]    low_d;
  logic                 carry_d;
  logic [WIDTH-1:SPLIT] high_zero_d;
  logic [WIDTH-1:SPLIT] high_one_d;

  dgr_tile_split_adder #(
    .WIDTH (WIDTH),
    .SPLIT (SPLIT),
    .SHIFT (15)
  ) u_adder (
    .first     (latest_sum),
    .second    (latest_carry),
    .tie       (tie_d),
    .low       (low_d),
    .carry     (carry_d),
    .high_zero (high_zero_d),
    .high_one  (high_one_d)
  );

  logic                 total_clk;
  logic [SPLIT-1:15]    low;
  logic                 carry_select;
  logic [WIDTH-1:SPLIT] high_zero;
  logic [WIDTH-1:SPLIT] high_one;

  dgr_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_enable),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    tie          <= tie_d;
    low          <= low_d;
    carry_select <= carry_d;
    high_zero    <= high_zero_d;
    high_one     <= high_one_d;
  end

  assign quotient = {carry_select ? high_one : high_zero, low};

endmodule
