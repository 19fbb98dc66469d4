// Degridding tile that weights support rows by kernel taps, sums two w-planes and interpolates between them.
module dgr_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         op_desc_valid,
  input  logic [279:0] op_desc_data,
  input  logic         op_row_valid,
  input  logic [255:0] op_row_data,
  input  logic         op_row_plane,
  input  logic [2:0]   op_row_index,
  output logic         res_valid,
  output logic [63:0]  res_data,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   scan_in,  // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]   scan_out
);

  localparam int LANES       = dgr_pkg::LANES;
  localparam int PHASES      = 8 / LANES;
  localparam int PHASE_BITS  = (PHASES > 2) ? 2 : 1;
  localparam int HELD        = 8 - LANES;  // samples kept for the later phases
  localparam int ROW_WIDTH   = 35;
  localparam int PLANE_WIDTH = 43;

  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PHASES - 1);

  // INPUT REGISTERS
  logic         reset_n;  // tile reset stage
  logic         row_valid_in;
  logic         row_plane_in;
  logic [2:0]   row_index_in;
  logic [255:0] row_data_in;
  logic         desc_valid_in;
  logic [279:0] desc_data_in;

  // The valid flops need no reset, because every stage behind them is held by reset_n,
  // so a transfer is taken in exactly the cycles in which the rst_n pin is high
  always_ff @(posedge clk) begin
    reset_n       <= rst_n;
    row_valid_in  <= op_row_valid;
    row_plane_in  <= op_row_plane;
    row_index_in  <= op_row_index;
    row_data_in   <= op_row_data;
    desc_valid_in <= op_desc_valid;
    desc_data_in  <= op_desc_data;
  end

  // PENDING AND ACTIVE DESCRIPTORS
  logic row_first_in;      // near plane, row 0
  logic row_near_last_in;  // near plane, row 7

  assign row_first_in     = row_valid_in & ~row_plane_in & (row_index_in == 3'd0);
  assign row_near_last_in = row_valid_in & ~row_plane_in & (row_index_in == 3'd7);

  logic         pending_clk;
  logic         active_clk;
  logic [279:0] pending;
  logic [279:0] active;

  dgr_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (desc_valid_in),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= desc_data_in;
  end

  dgr_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (row_first_in),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= pending;
  end

  logic [7:0][15:0] active_u_taps;
  logic [7:0][15:0] active_v_taps;
  logic [7:0]       active_fraction;
  logic [15:0]      active_tag;

  assign active_u_taps   = active[127:0];
  assign active_v_taps   = active[255:128];
  assign active_fraction = active[263:256];
  assign active_tag      = active[279:264];

  // The first row of a visibility meets its descriptor still in the pending register
  logic [15:0] row_v_tap_in;

  assign row_v_tap_in = row_first_in ? pending[143:128] : active_v_taps[row_index_in];

  // LANE SEQUENCE
  logic                  lane_valid;
  logic [PHASE_BITS-1:0] lane_phase;
  logic                  lane_advance;
  logic                  lane_load;

  assign lane_advance = lane_valid & (lane_phase != LAST_PHASE);
  assign lane_load    = row_valid_in | lane_advance;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lane_valid <= 1'b0;
      lane_phase <= '0;
    end else begin
      lane_valid <= lane_load;
      lane_phase <= lane_advance ? lane_phase + 1'b1 : '0;
    end
  end

  // A new row never arrives while the previous one is still in the lanes. The check starts once
  // reset_n has been high for three edges: from an arbitrary start, the reset synchronizer ahead of
  // this level holds reset_n high for its first two edges, while the inputs and the lanes hold no
  // row yet.
  row_spacing : assert property (@(posedge clk)
    !(reset_n && $past(reset_n) && $past(reset_n, 2)) || !(row_valid_in && lane_advance));

  // ROW HOLD
  logic                  hold_clk;
  logic [HELD-1:0][31:0] held;
  logic                  lane_plane;
  logic [2:0]            lane_index;
  logic [15:0]           lane_v_tap;

  dgr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (row_valid_in),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held       <= row_data_in[255:32*LANES];
    lane_plane <= row_plane_in;
    lane_index <= row_index_in;
    lane_v_tap <= row_v_tap_in;
  end

  // LANE OPERANDS
  logic [LANES-1:0][31:0] sample_next;
  logic [LANES-1:0][15:0] tap_next;

  for (genvar l = 0; l < LANES; l++) begin : g_operand
    logic [31:0] held_sample;
    logic [15:0] held_tap;

    // Phase p + 1 takes samples (p + 1) * LANES + l, held from sample LANES on
    logic [PHASES-2:0][31:0] held_choice;
    logic [PHASES-2:0][15:0] tap_choice;

    for (genvar p = 0; p < PHASES - 1; p++) begin : g_choice
      assign held_choice[p] = held[p*LANES+l];
      assign tap_choice[p]  = active_u_taps[(p+1)*LANES+l];
    end

    if (PHASES > 2) begin : g_select
      assign held_sample = held_choice[lane_phase];
      assign held_tap    = tap_choice[lane_phase];
    end else begin : g_fixed
      assign held_sample = held_choice[0];
      assign held_tap    = tap_choice[0];
    end

    assign sample_next[l] = row_valid_in ? row_data_in[32*l+:32] : held_sample;
    assign tap_next[l]    = row_valid_in ? (row_first_in ? pending[16*l+:16] : active_u_taps[l]) : held_tap;
  end

  logic [LANES-1:0][7:0] tap_negative_next;
  logic [LANES-1:0][7:0] tap_one_next;
  logic [LANES-1:0][7:0] tap_two_next;

  for (genvar l = 0; l < LANES; l++) begin : g_recoder
    dgr_tile_booth_recoder #(
      .WIDTH (16)
    ) u_recoder (
      .multiplier (tap_next[l]),
      .negative   (tap_negative_next[l]),
      .one        (tap_one_next[l]),
      .two        (tap_two_next[l])
    );
  end

  logic                   operand_clk;
  logic [LANES-1:0][31:0] lane_sample;
  logic [LANES-1:0][7:0]  lane_tap_negative;
  logic [LANES-1:0][7:0]  lane_tap_one;
  logic [LANES-1:0][7:0]  lane_tap_two;

  dgr_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (lane_load),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    lane_sample       <= sample_next;
    lane_tap_negative <= tap_negative_next;
    lane_tap_one      <= tap_one_next;
    lane_tap_two      <= tap_two_next;
  end

  // MULTIPLY LANES
  logic [LANES-1:0][ROW_WIDTH-1:0] in_phase_sum;
  logic [LANES-1:0][ROW_WIDTH-1:0] in_phase_carry;
  logic [LANES-1:0][ROW_WIDTH-1:0] quadrature_sum;
  logic [LANES-1:0][ROW_WIDTH-1:0] quadrature_carry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dgr_tile_lane #(
      .WIDTH (ROW_WIDTH)
    ) u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .enable           (lane_valid),
      .sample           (lane_sample[l]),
      .tap_negative     (lane_tap_negative[l]),
      .tap_one          (lane_tap_one[l]),
      .tap_two          (lane_tap_two[l]),
      .in_phase_sum     (in_phase_sum[l]),
      .in_phase_carry   (in_phase_carry[l]),
      .quadrature_sum   (quadrature_sum[l]),
      .quadrature_carry (quadrature_carry[l])
    );
  end

  // ROW CONTROL PIPELINE
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        product_plane;
  logic [2:0]  product_index;
  logic [15:0] product_v_tap;
  logic        partial_valid;
  logic        partial_last;
  logic        partial_plane;
  logic [2:0]  partial_index;
  logic [15:0] partial_v_tap;
  logic        total_valid;
  logic        total_plane;
  logic [2:0]  total_index;
  logic [15:0] total_v_tap;
  logic        rounded_valid;
  logic        rounded_plane;
  logic [2:0]  rounded_index;
  logic        weighted_valid;
  logic        weighted_plane;
  logic [2:0]  weighted_index;
  logic        plane_done;
  logic        plane_done_far;
  logic        plane_total_valid;
  logic        plane_total_far;
  logic        plane_rounded_valid;
  logic        plane_rounded_far;
  logic        blend_valid;
  logic        blend_far;

  always_ff @(posedge clk) begin
    product_first     <= lane_phase == '0;
    product_last      <= lane_phase == LAST_PHASE;
    product_plane     <= lane_plane;
    product_index     <= lane_index;
    product_v_tap     <= lane_v_tap;
    partial_last      <= product_last;
    partial_plane     <= product_plane;
    partial_index     <= product_index;
    partial_v_tap     <= product_v_tap;
    total_plane       <= partial_plane;
    total_index       <= partial_index;
    total_v_tap       <= partial_v_tap;
    rounded_plane     <= total_plane;
    rounded_index     <= total_index;
    weighted_plane    <= rounded_plane;
    weighted_index    <= rounded_index;
    plane_done_far    <= weighted_plane;
    plane_total_far   <= plane_done_far;
    plane_rounded_far <= plane_total_far;
    blend_far         <= plane_rounded_far;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      product_valid       <= 1'b0;
      partial_valid       <= 1'b0;
      total_valid         <= 1'b0;
      rounded_valid       <= 1'b0;
      weighted_valid      <= 1'b0;
      plane_done          <= 1'b0;
      plane_total_valid   <= 1'b0;
      plane_rounded_valid <= 1'b0;
      blend_valid         <= 1'b0;
      res_valid           <= 1'b0;
    end else begin
      product_valid       <= lane_valid;
      partial_valid       <= product_valid;
      total_valid         <= partial_valid & partial_last;
      rounded_valid       <= total_valid;
      weighted_valid      <= rounded_valid;
      plane_done          <= weighted_valid & (weighted_index == 3'd7);
      plane_total_valid   <= plane_done;
      plane_rounded_valid <= plane_total_valid;
      blend_valid         <= plane_rounded_valid;
      res_valid           <= blend_valid & blend_far;
    end
  end

  // ROW SUM
  logic [ROW_WIDTH-8:0] in_phase_quotient;
  logic                 in_phase_tie;
  logic [ROW_WIDTH-8:0] quadrature_quotient;
  logic                 quadrature_tie;

  dgr_row_sum #(
    .LANES (LANES),
    .WIDTH (ROW_WIDTH)
  ) u_row_sum (
    .clk                 (clk),
    .scan_en             (scan_en),
    .phase_enable        (product_valid),
    .first_phase         (product_first),
    .total_enable        (partial_valid & partial_last),
    .in_phase_sum        (in_phase_sum),
    .in_phase_carry      (in_phase_carry),
    .quadrature_sum      (quadrature_sum),
    .quadrature_carry    (quadrature_carry),
    .in_phase_quotient   (in_phase_quotient),
    .in_phase_tie        (in_phase_tie),
    .quadrature_quotient (quadrature_quotient),
    .quadrature_tie      (quadrature_tie)
  );

  // V WEIGHT
  logic [PLANE_WIDTH-1:0] weighted_in_phase_sum;
  logic [PLANE_WIDTH-1:0] weighted_in_phase_carry;
  logic [PLANE_WIDTH-1:0] weighted_quadrature_sum;
  logic [PLANE_WIDTH-1:0] weighted_quadrature_carry;

  dgr_v_weight #(
    .ROW_WIDTH (ROW_WIDTH),
    .WIDTH     (PLANE_WIDTH)
  ) u_v_weight (
    .clk                 (clk),
    .scan_en             (scan_en),
    .round_enable        (total_valid),
    .weight_enable       (rounded_valid),
    .in_phase_quotient   (in_phase_quotient),
    .in_phase_tie        (in_phase_tie),
    .quadrature_quotient (quadrature_quotient),
    .quadrature_tie      (quadrature_tie),
    .v_tap               (total_v_tap),
    .in_phase_sum        (weighted_in_phase_sum),
    .in_phase_carry      (weighted_in_phase_carry),
    .quadrature_sum      (weighted_quadrature_sum),
    .quadrature_carry    (weighted_quadrature_carry)
  );

  // PLANE ACCUMULATORS
  logic                    plane_load;
  logic [PLANE_WIDTH-16:0] plane_in_phase_quotient;
  logic                    plane_in_phase_tie;
  logic [PLANE_WIDTH-16:0] plane_quadrature_quotient;
  logic                    plane_quadrature_tie;

  assign plane_load = weighted_index == 3'd0;

  dgr_plane_accumulator #(
    .WIDTH (PLANE_WIDTH)
  ) u_in_phase_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .row_enable    (weighted_valid),
    .load          (plane_load),
    .total_enable  (plane_done),
    .product_sum   (weighted_in_phase_sum),
    .product_carry (weighted_in_phase_carry),
    .quotient      (plane_in_phase_quotient),
    .tie           (plane_in_phase_tie)
  );

  dgr_plane_accumulator #(
    .WIDTH (PLANE_WIDTH)
  ) u_quadrature_accumulator (
    .clk           (clk),
    .scan_en       (scan_en),
    .row_enable    (weighted_valid),
    .load          (plane_load),
    .total_enable  (plane_done),
    .product_sum   (weighted_quadrature_sum),
    .product_carry (weighted_quadrature_carry),
    .quotient      (plane_quadrature_quotient),
    .tie           (plane_quadrature_tie)
  );

  // FINISH DESCRIPTOR
  // Taken with the last near row and held to the result, well inside the 16 rows of the next visibility
  logic        finish_clk;
  logic [7:0]  finish_fraction;
  logic [15:0] finish_tag;

  dgr_clock_gate u_finish_gate (
    .clk       (clk),
    .enable    (row_near_last_in),
    .scan_en   (scan_en),
    .gated_clk (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    finish_fraction <= active_fraction;
    finish_tag      <= active_tag;
  end

  // W INTERPOLATION
  logic [23:0] result_in_phase;
  logic [23:0] result_quadrature;

  dgr_w_interpolator #(
    .PLANE_WIDTH (PLANE_WIDTH),
    .WIDTH       (32)
  ) u_w_interpolator (
    .clk                 (clk),
    .scan_en             (scan_en),
    .round_enable        (plane_total_valid),
    .round_far           (plane_total_far),
    .product_enable      (plane_rounded_valid),
    .near_enable         (blend_valid & ~blend_far),
    .result_enable       (blend_valid & blend_far),
    .fraction            (finish_fraction),
    .in_phase_quotient   (plane_in_phase_quotient),
    .in_phase_tie        (plane_in_phase_tie),
    .quadrature_quotient (plane_quadrature_quotient),
    .quadrature_tie      (plane_quadrature_tie),
    .result_in_phase     (result_in_phase),
    .result_quadrature   (result_quadrature)
  );

  // RESULT
  logic        tag_clk;
  logic [15:0] result_tag;

  dgr_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (blend_valid & blend_far),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    result_tag <= finish_tag;
  end

  assign res_data = {result_tag, result_quadrature, result_in_phase};

  // SCAN
  assign scan_out = 2'b00;

endmodule
