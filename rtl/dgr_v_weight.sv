// Rounds the row sum and weights it by the v tap of its row.
module dgr_v_weight #(
  parameter int ROW_WIDTH = 35,
  parameter int WIDTH     = 43
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 round_enable,         // row sum complete
  input  logic                 weight_enable,        // rounded row valid
  input  logic [ROW_WIDTH-8:0] in_phase_quotient,    // (row sum + 2^6) >> 7
  input  logic                 in_phase_tie,
  input  logic [ROW_WIDTH-8:0] quadrature_quotient,
  input  logic                 quadrature_tie,
  input  logic [15:0]          v_tap,
  output logic [WIDTH-1:0]     in_phase_sum,
  output logic [WIDTH-1:0]     in_phase_carry,
  output logic [WIDTH-1:0]     quadrature_sum,
  output logic [WIDTH-1:0]     quadrature_carry
);

  // ROW ROUNDING
  logic [23:0] in_phase_row_d;
  logic [23:0] quadrature_row_d;
  logic [7:0]  tap_negative_d;
  logic [7:0]  tap_one_d;
  logic [7:0]  tap_two_d;

  dgr_tile_round #(
    .WIDTH (ROW_WIDTH - 7)
  ) u_in_phase_round (
    .quotient (in_phase_quotient),
    .tie      (in_phase_tie),
    .result   (in_phase_row_d)
  );

  dgr_tile_round #(
    .WIDTH (ROW_WIDTH - 7)
  ) u_quadrature_round (
    .quotient (quadrature_quotient),
    .tie      (quadrature_tie),
    .result   (quadrature_row_d)
  );

  dgr_tile_booth_recoder #(
    .WIDTH (16)
  ) u_recoder (
    .multiplier (v_tap),
    .negative   (tap_negative_d),
    .one        (tap_one_d),
    .two        (tap_two_d)
  );

  logic        round_clk;
  logic [23:0] in_phase_row;
  logic [23:0] quadrature_row;
  logic [7:0]  tap_negative;
  logic [7:0]  tap_one;
  logic [7:0]  tap_two;

  dgr_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round_enable),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    in_phase_row   <= in_phase_row_d;
    quadrature_row <= quadrature_row_d;
    tap_negative   <= tap_negative_d;
    tap_one        <= tap_one_d;
    tap_two        <= tap_two_d;
  end

  // V PRODUCT
  logic [8:0][WIDTH-1:0] in_phase_rows;
  logic [8:0][WIDTH-1:0] quadrature_rows;

  dgr_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (24),
    .DIGITS             (8),
    .WIDTH              (WIDTH)
  ) u_in_phase_rows (
    .multiplicand (in_phase_row),
    .negative     (tap_negative),
    .one          (tap_one),
    .two          (tap_two),
    .rows         (in_phase_rows)
  );

  dgr_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (24),
    .DIGITS             (8),
    .WIDTH              (WIDTH)
  ) u_quadrature_rows (
    .multiplicand (quadrature_row),
    .negative     (tap_negative),
    .one          (tap_one),
    .two          (tap_two),
    .rows         (quadrature_rows)
  );

  logic [WIDTH-1:0] in_phase_sum_d;
  logic [WIDTH-1:0] in_phase_carry_d;
  logic [WIDTH-1:0] quadrature_sum_d;
  logic [WIDTH-1:0] quadrature_carry_d;

  dgr_tile_adder_tree #(
    .ROWS  (9),
    .WIDTH (WIDTH)
  ) u_in_phase_tree (
    .rows  (in_phase_rows),
    .sum   (in_phase_sum_d),
    .carry (in_phase_carry_d)
  );

  dgr_tile_adder_tree #(
    .ROWS  (9),
    .WIDTH (WIDTH)
  ) u_quadrature_tree (
    .rows  (quadrature_rows),
    .sum   (quadrature_sum_d),
    .carry (quadrature_carry_d)
  );

  logic weight_clk;

  dgr_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (weight_enable),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    in_phase_sum     <= in_phase_sum_d;
    in_phase_carry   <= in_phase_carry_d;
    quadrature_sum   <= quadrature_sum_d;
    quadrature_carry <= quadrature_carry_d;
  end

endmodule
