// Rounds each plane sum and blends the pair with the w fraction, near plane first.
module dgr_w_interpolator #(
  parameter int PLANE_WIDTH = 43,
  parameter int WIDTH       = 32
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    round_enable,         // a plane sum is complete
  input  logic                    round_far,            // and belongs to the far plane
  input  logic                    product_enable,       // rounded plane sum valid
  input  logic                    near_enable,          // weighted near sum valid
  input  logic                    result_enable,        // blended sum valid
  input  logic [7:0]              fraction,
  input  logic [PLANE_WIDTH-16:0] in_phase_quotient,    // (plane sum + 2^14) >> 15
  input  logic                    in_phase_tie,
  input  logic [PLANE_WIDTH-16:0] quadrature_quotient,
  input  logic                    quadrature_tie,
  output logic [23:0]             result_in_phase,
  output logic [23:0]             result_quadrature
);

  // PLANE ROUNDING
  // The near plane takes weight 256 - f and the far plane f, both as 10-bit signed multipliers
  logic [1:0][PLANE_WIDTH-16:0] quotient;
  logic [1:0]                   tie;
  logic [1:0][23:0]             plane_d;
  logic [8:0]                   weight;
  logic [4:0]                   weight_negative_d;
  logic [4:0]                   weight_one_d;
  logic [4:0]                   weight_two_d;

  assign quotient = {quadrature_quotient, in_phase_quotient};
  assign tie      = {quadrature_tie, in_phase_tie};
  assign weight   = round_far ? {1'b0, fraction} : 9'd256 - {1'b0, fraction};

  for (genvar c = 0; c < 2; c++) begin : g_round
    dgr_tile_round #(
      .WIDTH (PLANE_WIDTH - 15)
    ) u_round (
      .quotient (quotient[c]),
      .tie      (tie[c]),
      .result   (plane_d[c])
    );
  end

  dgr_tile_booth_recoder #(
    .WIDTH (10)
  ) u_recoder (
    .multiplier ({1'b0, weight}),
    .negative   (weight_negative_d),
    .one        (weight_one_d),
    .two        (weight_two_d)
  );

  logic             round_clk;
  logic [1:0][23:0] plane;
  logic [4:0]       weight_negative;
  logic [4:0]       weight_one;
  logic [4:0]       weight_two;
  logic             plane_far;

  dgr_clock_gate u_round_gate (
    .clk       (clk),
    .enable    (round_enable),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  always_ff @(posedge round_clk) begin
    plane           <= plane_d;
    weight_negative <= weight_negative_d;
    weight_one      <= weight_one_d;
    weight_two      <= weight_two_d;
    plane_far       <= round_far;
  end

  // WEIGHTED SUM
  // The near pass carries the rounding half and the Booth constants of both passes,
  // the far pass adds the resolved near product in their place
  logic [1:0][WIDTH-1:0] near_total;
  logic [1:0][WIDTH-1:0] sum_d;
  logic [1:0][WIDTH-1:0] carry_d;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [5:0][WIDTH-1:0] booth_rows;
    logic [5:0][WIDTH-1:0] rows;

    dgr_tile_booth_rows #(
      .MULTIPLICAND_WIDTH (24),
      .DIGITS             (5),
      .WIDTH              (WIDTH),
      .CORRECTIONS        (2),
      .ADDEND             (128)
    ) u_rows (
      .multiplicand (plane[c]),
      .negative     (weight_negative),
      .one          (weight_one),
      .two          (weight_two),
      .rows         (booth_rows)
    );

    assign rows[4:0] = booth_rows[4:0];
    assign rows[5]   = plane_far ? near_total[c] : booth_rows[5];

    dgr_tile_adder_tree #(
      .ROWS  (6),
      .WIDTH (WIDTH)
    ) u_tree (
      .rows  (rows),
      .sum   (sum_d[c]),
      .carry (carry_d[c])
    );
  end

  logic                  product_clk;
  logic [1:0][WIDTH-1:0] sum;
  logic [1:0][WIDTH-1:0] carry;

  dgr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    sum   <= sum_d;
    carry <= carry_d;
  end

  // RESOLVED SUMS
  // The blend lies between the two plane sums, so it needs rounding but never saturation
  logic [1:0][WIDTH-1:0] resolved;
  logic [23:0]           result_in_phase_d;
  logic [23:0]           result_quadrature_d;

  assign resolved[0] = sum[0] + carry[0];
  assign resolved[1] = sum[1] + carry[1];

  dgr_tile_round #(
    .WIDTH (WIDTH - 8)
  ) u_in_phase_round (
    .quotient (resolved[0][WIDTH-1:8]),
    .tie      (~|resolved[0][7:0]),
    .result   (result_in_phase_d)
  );

  dgr_tile_round #(
    .WIDTH (WIDTH - 8)
  ) u_quadrature_round (
    .quotient (resolved[1][WIDTH-1:8]),
    .tie      (~|resolved[1][7:0]),
    .result   (result_quadrature_d)
  );

  logic near_clk;
  logic result_clk;

  dgr_clock_gate u_near_gate (
    .clk       (clk),
    .enable    (near_enable),
    .scan_en   (scan_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    near_total <= resolved;
  end

  dgr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_in_phase   <= result_in_phase_d;
    result_quadrature <= result_quadrature_d;
  end

endmodule
