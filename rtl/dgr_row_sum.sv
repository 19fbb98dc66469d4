// Sum of the lane products over the phases of one support row.
module dgr_row_sum #(
  parameter int LANES = 4,
  parameter int WIDTH = 35
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        phase_enable,         // lane products valid
  input  logic                        first_phase,          // lane products are phase 0 of their row
  input  logic                        total_enable,         // partial sum holds a whole row
  input  logic [LANES-1:0][WIDTH-1:0] in_phase_sum,
  input  logic [LANES-1:0][WIDTH-1:0] in_phase_carry,
  input  logic [LANES-1:0][WIDTH-1:0] quadrature_sum,
  input  logic [LANES-1:0][WIDTH-1:0] quadrature_carry,
  output logic [WIDTH-8:0]            in_phase_quotient,    // (row sum + 2^6) >> 7
  output logic                        in_phase_tie,         // bits shifted out all zero
  output logic [WIDTH-8:0]            quadrature_quotient,
  output logic                        quadrature_tie
);

  localparam int SPLIT = 17;

  localparam logic [WIDTH-1:0] HALF = WIDTH'(64);

  // PHASE ACCUMULATION
  // Kept in carry-save form, and phase 0 starts from the rounding half
  logic [WIDTH-1:0] in_phase_partial_sum;
  logic [WIDTH-1:0] in_phase_partial_carry;
  logic [WIDTH-1:0] quadrature_partial_sum;
  logic [WIDTH-1:0] quadrature_partial_carry;

  logic [2*LANES+1:0][WIDTH-1:0] in_phase_rows;
  logic [2*LANES+1:0][WIDTH-1:0] quadrature_rows;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign in_phase_rows[2*l]     = in_phase_sum[l];
    assign in_phase_rows[2*l+1]   = in_phase_carry[l];
    assign quadrature_rows[2*l]   = quadrature_sum[l];
    assign quadrature_rows[2*l+1] = quadrature_carry[l];
  end

  assign in_phase_rows[2*LANES]     = first_phase ? HALF : in_phase_partial_sum;
  assign in_phase_rows[2*LANES+1]   = first_phase ? '0 : in_phase_partial_carry;
  assign quadrature_rows[2*LANES]   = first_phase ? HALF : quadrature_partial_sum;
  assign quadrature_rows[2*LANES+1] = first_phase ? '0 : quadrature_partial_carry;

  logic [WIDTH-1:0] in_phase_partial_sum_d;
  logic [WIDTH-1:0] in_phase_partial_carry_d;
  logic [WIDTH-1:0] quadrature_partial_sum_d;
  logic [WIDTH-1:0] quadrature_partial_carry_d;

  dgr_tile_adder_tree #(
    .ROWS  (2 * LANES + 2),
    .WIDTH (WIDTH)
  ) u_in_phase_tree (
    .rows  (in_phase_rows),
    .sum   (in_phase_partial_sum_d),
    .carry (in_phase_partial_carry_d)
  );

  dgr_tile_adder_tree #(
    .ROWS  (2 * LANES + 2),
    .WIDTH (WIDTH)
  ) u_quadrature_tree (
    .rows  (quadrature_rows),
    .sum   (quadrature_partial_sum_d),
    .carry (quadrature_partial_carry_d)
  );

  logic phase_clk;

  dgr_clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_enable),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    in_phase_partial_sum     <= in_phase_partial_sum_d;
    in_phase_partial_carry   <= in_phase_partial_carry_d;
    quadrature_partial_sum   <= quadrature_partial_sum_d;
    quadrature_partial_carry <= quadrature_partial_carry_d;
  end

  // ROW TOTAL
  // The carry-propagate add is split over this stage and the rounding stage
  logic                 in_phase_tie_d;
  logic [SPLIT-1:7]     in_phase_low_d;
  logic                 in_phase_carry_d;
  logic [WIDTH-1:SPLIT] in_phase_high_zero_d;
  logic [WIDTH-1:SPLIT] in_phase_high_one_d;
  logic                 quadrature_tie_d;
  logic [SPLIT-1:7]     quadrature_low_d;
  logic                 quadrature_carry_d;
  logic [WIDTH-1:SPLIT] quadrature_high_zero_d;
  logic [WIDTH-1:SPLIT] quadrature_high_one_d;

  dgr_tile_split_adder #(
    .WIDTH (WIDTH),
    .SPLIT (SPLIT),
    .SHIFT (7)
  ) u_in_phase_adder (
    .first     (in_phase_partial_sum),
    .second    (in_phase_partial_carry),
    .tie       (in_phase_tie_d),
    .low       (in_phase_low_d),
    .carry     (in_phase_carry_d),
    .high_zero (in_phase_high_zero_d),
    .high_one  (in_phase_high_one_d)
  );

  dgr_tile_split_adder #(
    .WIDTH (WIDTH),
    .SPLIT (SPLIT),
    .SHIFT (7)
  ) u_quadrature_adder (
    .first     (quadrature_partial_sum),
    .second    (quadrature_partial_carry),
    .tie       (quadrature_tie_d),
    .low       (quadrature_low_d),
    .carry     (quadrature_carry_d),
    .high_zero (quadrature_high_zero_d),
    .high_one  (quadrature_high_one_d)
  );

  logic                 total_clk;
  logic [SPLIT-1:7]     in_phase_low;
  logic                 in_phase_carry_select;
  logic [WIDTH-1:SPLIT] in_phase_high_zero;
  logic [WIDTH-1:SPLIT] in_phase_high_one;
  logic [SPLIT-1:7]     quadrature_low;
  logic                 quadrature_carry_select;
  logic [WIDTH-1:SPLIT] quadrature_high_zero;
  logic [WIDTH-1:SPLIT] quadrature_high_one;

  dgr_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (total_enable),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    in_phase_tie            <= in_phase_tie_d;
    in_phase_low            <= in_phase_low_d;
    in_phase_carry_select   <= in_phase_carry_d;
    in_phase_high_zero      <= in_phase_high_zero_d;
    in_phase_high_one       <= in_phase_high_one_d;
    quadrature_tie          <= quadrature_tie_d;
    quadrature_low          <= quadrature_low_d;
    quadrature_carry_select <= quadrature_carry_d;
    quadrature_high_zero    <= quadrature_high_zero_d;
    quadrature_high_one     <= quadrature_high_one_d;
  end

  assign in_phase_quotient   = {in_phase_carry_select ? in_phase_high_one : in_phase_high_zero, in_phase_low};
  assign quadrature_quotient = {quadrature_carry_select ? quadrature_high_one : quadrature_high_zero, quadrature_low};

endmodule
