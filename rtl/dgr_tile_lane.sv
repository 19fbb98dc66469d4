// One multiply lane, a complex sample times a real Booth-coded tap, kept in carry-save form.
module dgr_tile_lane #(
  parameter int WIDTH = 35
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [31:0]      sample,           // Q high, I low
  input  logic [7:0]       tap_negative,
  input  logic [7:0]       tap_one,
  input  logic [7:0]       tap_two,
  output logic [WIDTH-1:0] in_phase_sum,
  output logic [WIDTH-1:0] in_phase_carry,
  output logic [WIDTH-1:0] quadrature_sum,
  output logic [WIDTH-1:0] quadrature_carry
);

  // PARTIAL PRODUCTS
  logic [8:0][WIDTH-1:0] in_phase_rows;
  logic [8:0][WIDTH-1:0] quadrature_rows;

  dgr_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (WIDTH)
  ) u_in_phase_rows (
    .multiplicand (sample[15:0]),
    .negative     (tap_negative),
    .one          (tap_one),
    .two          (tap_two),
    .rows         (in_phase_rows)
  );

  dgr_tile_booth_rows #(
    .MULTIPLICAND_WIDTH (16),
    .DIGITS             (8),
    .WIDTH              (WIDTH)
  ) u_quadrature_rows (
    .multiplicand (sample[31:16]),
    .negative     (tap_negative),
    .one          (tap_one),
    .two          (tap_two),
    .rows         (quadrature_rows)
  );

  // COMPRESSION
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

  // PRODUCT REGISTERS
  logic gated_clk;

  dgr_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    in_phase_sum     <= in_phase_sum_d;
    in_phase_carry   <= in_phase_carry_d;
    quadrature_sum   <= quadrature_sum_d;
    quadrature_carry <= quadrature_carry_d;
  end

endmodule
