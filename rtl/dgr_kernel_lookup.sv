// Packet decode, configuration registers, kernel tables and the visibility descriptor pipeline.
module dgr_kernel_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Queue head
  input  logic         head_valid,
  input  logic [91:0]  head_data,      // type, then packet bits 87..0
  output logic         head_pop,

  // Descriptor, held until taken
  output logic         desc_valid,
  input  logic         desc_take,
  output logic [15:0]  desc_tag,
  output logic [7:0]   desc_fraction,
  output logic         desc_far_zero,
  output logic [2:0]   desc_near,
  output logic [2:0]   desc_far,
  output logic [7:0]   desc_col_start,
  output logic [7:0]   desc_row_start,
  output logic [127:0] desc_u_taps,
  output logic [127:0] desc_v_taps
);

  localparam logic [3:0] TYPE_VISIBILITY = 4'd0;
  localparam logic [3:0] TYPE_U_TABLE    = 4'd1;
  localparam logic [3:0] TYPE_V_TABLE    = 4'd2;
  localparam logic [3:0] TYPE_PLANE      = 4'd3;
  localparam logic [3:0] TYPE_ORIGIN     = 4'd4;

  // PIPELINE CONTROL
  // Stage 0 is the packet register. Stages 1 to 7 carry visibilities only,
  // and stage 7 is the descriptor.
  localparam int LAST = 7;

  logic [LAST:0] valid;
  logic [LAST:0] advance;
  logic          pipe_empty;

  // A stage moves on when some stage after it is free or the descriptor is
  // taken. The packet register does not look at desc_take, which keeps the
  // queue pop short. It then waits one cycle more behind a full pipeline.
  for (genvar k = 0; k <= LAST; k++) begin : g_advance
    if (k == LAST) begin : g_last
      assign advance[k] = desc_take;
    end else if (k == 0) begin : g_first
      assign advance[k] = ~&valid[LAST:1];
    end else begin : g_inner
      assign advance[k] = desc_take | ~&valid[LAST:k+1];
    end
  end

  assign pipe_empty = ~|valid[LAST:1];

  // PACKET REGISTER
  logic [91:0] packet;
  logic [3:0]  packet_type;
  logic        is_visibility;
  logic        is_table;
  logic        is_plane;
  logic        is_origin;
  logic        accept;
  logic        load_packet;
  logic        load_stage1;
  logic        packet_clk;

  assign packet_type = packet[91:88];
  assign is_visibility = (packet_type == TYPE_VISIBILITY);
  assign is_table = (packet_type == TYPE_U_TABLE) | (packet_type == TYPE_V_TABLE);
  assign is_plane = (packet_type == TYPE_PLANE);
  assign is_origin = (packet_type == TYPE_ORIGIN);

  // A table packet waits until no visibility is between here and the
  // descriptor, so that its write reaches no visibility ahead of it and never
  // meets a read. Every other packet leaves when stage 1 is free or moving,
  // because stage 1 still reads the positions and inverse spacings.
  assign accept = valid[0] & (is_table ? pipe_empty : advance[0]);
  assign load_stage1 = accept & is_visibility;
  assign load_packet = head_valid & (~valid[0] | accept);
  assign head_pop = load_packet;

  dgr_clock_gate u_packet_gate (
    .clk       (clk),
    .enable    (load_packet),
    .scan_en   (scan_en),
    .gated_clk (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    packet <= head_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      if (~valid[0] | accept)
        valid[0] <= head_valid;
      // Stage 1 can move on while the packet register is held
      if (advance[0] | advance[1])
        valid[1] <= load_stage1;
      for (int k = 2; k <= LAST; k++) begin
        if (advance[k-1])
          valid[k] <= valid[k-1];
      end
    end
  end

  // PLANE CONFIGURATION
  logic signed [23:0] position [8];
  logic [35:0]        inverse_spacing [7];
  logic [2:0]         plane_index;

  assign plane_index = packet[62:60];

  for (genvar k = 0; k < 8; k++) begin : g_plane
    logic               plane_clk;
    logic signed [23:0] stored_position;

    dgr_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept & is_plane & (plane_index == 3'(k))),
      .scan_en   (scan_en),
      .gated_clk (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      stored_position <= packet[23:0];
    end

    assign position[k] = stored_position;

    // The last plane has no interval above it, so its field is not kept
    if (k < 7) begin : g_inverse
      logic [35:0] stored_inverse;

      always_ff @(posedge plane_clk) begin
        stored_inverse <= packet[59:24];
      end

      assign inverse_spacing[k] = stored_inverse;
    end
  end

  // PATCH ORIGIN
  logic signed [15:0] origin_u;
  logic signed [15:0] origin_v;
  logic               origin_clk;

  dgr_clock_gate u_origin_gate (
    .clk       (clk),
    .enable    (accept & is_origin),
    .scan_en   (scan_en),
    .gated_clk (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    origin_u <= packet[15:0];
    origin_v <= packet[31:16];
  end

  // TABLE WRITES
  logic        table_select;      // 0 u table, 1 v table
  logic        table_half;
  logic [7:0]  table_index;
  logic        pending_valid;
  logic        pending_table;
  logic [7:0]  pending_index;
  logic [63:0] pending_lower;
  logic        pending_match;
  logic        pending_clk;
  logic        write_valid;
  logic        write_table;
  logic [7:0]  write_index;
  logic [63:0] write_upper;
  logic        write_clk;
  logic        write_entry;

  assign table_select = packet_type[1];
  assign table_half = packet[72];
  assign table_index = packet[71:64];
  assign pending_match = pending_valid & (pending_table == table_select) & (pending_index == table_index);
  assign write_entry = accept & is_table & table_half & pending_match;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_valid <= 1'b0;
    else if (accept & is_table)
      pending_valid <= ~table_half;
  end

  dgr_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (accept & is_table & ~table_half),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_table <= table_select;
    pending_index <= table_index;
    pending_lower <= packet[63:0];
  end

  // The entry is written from registers one cycle after its upper half is
  // accepted. The pending lower half is still unchanged at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= write_entry;
  end

  dgr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_entry),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_table <= table_select;
    write_index <= table_index;
    write_upper <= packet[63:0];
  end

  // STAGE 1: POSITION COMPARES AND SUPPORT OFFSETS
  // Each compare is split into halves here and joined in stage 2
  logic signed [23:0] packet_w;
  logic signed [16:0] col_offset_next;
  logic signed [16:0] row_offset_next;
  logic [7:0]         upper_greater_next;
  logic [7:0]         upper_equal_next;
  logic [7:0]         lower_at_least_next;

  logic [7:0]         upper_greater1;
  logic [7:0]         upper_equal1;
  logic [7:0]         lower_at_least1;
  logic signed [23:0] w1;
  logic signed [16:0] col_offset1;
  logic signed [16:0] row_offset1;
  logic [7:0]         sub_u1;
  logic [7:0]         sub_v1;
  logic [15:0]        tag1;
  logic               stage1_clk;

  assign packet_w = packet[71:48];
  assign col_offset_next = 17'($signed(packet[23:8])) - 17'(origin_u);
  assign row_offset_next = 17'($signed(packet[47:32])) - 17'(origin_v);

  for (genvar k = 0; k < 8; k++) begin : g_compare
    assign upper_greater_next[k] = ($signed(packet_w[23:12]) > $signed(position[k][23:12]));
    assign upper_equal_next[k] = (packet_w[23:12] == position[k][23:12]);
    assign lower_at_least_next[k] = (packet_w[11:0] >= position[k][11:0]);
  end

  dgr_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (load_stage1),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    upper_greater1 <= upper_greater_next;
    upper_equal1 <= upper_equal_next;
    lower_at_least1 <= lower_at_least_next;
    w1 <= packet_w;
    col_offset1 <= col_offset_next;
    row_offset1 <= row_offset_next;
    sub_u1 <= packet[7:0];
    sub_v1 <= packet[31:24];
    tag1 <= packet[87:72];
  end

  // STAGE 2: PLANE PAIR AND CLAMPS
  logic [7:0]         above1;
  logic [6:0]         interval_select;
  logic [2:0]         interval;
  logic signed [23:0] lower_position;
  logic [35:0]        selected_inverse;
  logic               below_first;
  logic               above_last;
  logic [2:0]         near_next;
  logic [2:0]         far_next;

  logic signed [23:0] w2;
  logic signed [23:0] lower_position2;
  logic [35:0]        inverse2;
  logic               fraction_zero2;
  logic [2:0]         near2;
  logic [2:0]         far2;
  logic [7:0]         col_start2;
  logic [7:0]         row_start2;
  logic [7:0]         sub_u2;
  logic [7:0]         sub_v2;
  logic [15:0]        tag2;
  logic               stage2_clk;

  // w >= w_k
  assign above1 = upper_greater1 | (upper_equal1 & lower_at_least1);

  // Largest k in 0..6 with w_k <= w
  for (genvar k = 0; k < 7; k++) begin : g_interval
    if (k == 6) begin : g_top
      assign interval_select[k] = above1[k];
    end else begin : g_lower
      assign interval_select[k] = above1[k] & ~|above1[6:k+1];
    end
  end

  always_comb begin
    interval = '0;
    lower_position = '0;
    selected_inverse = '0;
    for (int k = 0; k < 7; k++) begin
      interval = interval | (3'(k) & {3{interval_select[k]}});
      lower_position = lower_position | (position[k] & {24{interval_select[k]}});
      selected_inverse = selected_inverse | (inverse_spacing[k] & {36{interval_select[k]}});
    end
  end

  assign below_first = ~above1[0];
  assign above_last = above1[0] & above1[7];

  // Below w_0 the pair is (0, 1), at or above w_7 it is (7, 6), both with fraction 0
  always_comb begin
    if (below_first) begin
      near_next = 3'd0;
      far_next = 3'd1;
    end else if (above_last) begin
      near_next = 3'd7;
      far_next = 3'd6;
    end else begin
      near_next = interval;
      far_next = interval + 3'd1;
    end
  end

  // The support starts 3 cells below the cell of the coordinate. Any start
  // beyond the clamps puts every tap outside the patch.
  function automatic logic [7:0] clamp_start(logic signed [16:0] offset);
    if (offset < -17'sd5)
      return 8'hF8;
    else if (offset > 17'sd35)
      return 8'd32;
    else
      return offset[7:0] - 8'd3;
  endfunction

  dgr_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (valid[1] & advance[1]),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    w2 <= w1;
    lower_position2 <= lower_position;
    inverse2 <= selected_inverse;
    fraction_zero2 <= below_first | above_last;
    near2 <= near_next;
    far2 <= far_next;
    col_start2 <= clamp_start(col_offset1);
    row_start2 <= clamp_start(row_offset1);
    sub_u2 <= sub_u1;
    sub_v2 <= sub_v1;
    tag2 <= tag1;
  end

  // CARRIED FIELDS
  // Stages 3 to 6 only pass these along
  typedef struct packed {
    logic        fraction_zero;
    logic [2:0]  near_plane;
    logic [2:0]  far_plane;
    logic [7:0]  col_start;
    logic [7:0]  row_start;
    logic [7:0]  sub_u;
    logic [7:0]  sub_v;
    logic [15:0] tag;
  } carried_t;

  carried_t carried [2:6];
  carried_t carried6;
  logic     stage_clk [3:6];

  assign carried[2] = '{fraction_zero2, near2, far2, col_start2, row_start2, sub_u2, sub_v2, tag2};

  for (genvar k = 3; k <= 6; k++) begin : g_carried
    carried_t stored;

    dgr_clock_gate u_gate (
      .clk       (clk),
      .enable    (valid[k-1] & advance[k-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k]) begin
      stored <= carried[k-1];
    end

    assign carried[k] = stored;
  end

  assign carried6 = carried[6];

  // STAGE 3: DISTANCE ABOVE THE LOWER PLANE
  // Carry-select split: both upper halves are kept and stage 4 picks one
  logic [12:0] distance_lower_next;
  logic [12:0] distance_upper_next [2];
  logic [11:0] distance_lower3;
  logic        distance_carry3;
  logic [11:0] distance_upper3 [2];
  logic [35:0] inverse3;

  // A carry in of 1 is given as a low bit of 1 on both operands, which keeps
  // each sum a plain two-operand adder
  function automatic logic [12:0] add_with_carry(logic [11:0] a, logic [11:0] b, logic carry);
    logic [13:0] sum;
    sum = {1'b0, a, carry} + {1'b0, b, carry};
    return 13'(sum >> 1);
  endfunction

  assign distance_lower_next = add_with_carry(w2[11:0], ~lower_position2[11:0], 1'b1);
  assign distance_upper_next[0] = add_with_carry(w2[23:12], ~lower_position2[23:12], 1'b0);
  assign distance_upper_next[1] = add_with_carry(w2[23:12], ~lower_position2[23:12], 1'b1);

  // Non-negative whenever the fraction is used
  always_ff @(posedge stage_clk[3]) begin
    distance_lower3 <= distance_lower_next[11:0];
    distance_carry3 <= distance_lower_next[12];
    distance_upper3[0] <= distance_upper_next[0][11:0];
    distance_upper3[1] <= distance_upper_next[1][11:0];
    inverse3 <= inverse2;
  end

  // STAGE 4: PARTIAL PRODUCTS, FIRST THREE ADDER LEVELS
  localparam int PRODUCT_WIDTH = 60;

  logic [23:0]                    distance;
  logic [23:0][PRODUCT_WIDTH-1:0] partial_product;
  logic [7:0][PRODUCT_WIDTH-1:0]  partial_rows;
  logic [7:0][PRODUCT_WIDTH-1:0]  partial_rows4;

  assign distance = {distance_upper3[distance_carry3], distance_lower3};

  for (genvar r = 0; r < 24; r++) begin : g_partial
    assign partial_product[r] = PRODUCT_WIDTH'(inverse3 & {36{distance[r]}}) << r;
  end

  dgr_carry_save_tree #(
    .WIDTH    (PRODUCT_WIDTH),
    .ROWS_IN  (24),
    .ROWS_OUT (8)
  ) u_upper_tree (
    .rows_in  (partial_product),
    .rows_out (partial_rows)
  );

  always_ff @(posedge stage_clk[4]) begin
    partial_rows4 <= partial_rows;
  end

  // STAGE 5: REMAINING ADDER LEVELS
  logic [1:0][PRODUCT_WIDTH-1:0] product_rows;
  logic [1:0][PRODUCT_WIDTH-1:0] product_rows5;

  dgr_carry_save_tree #(
    .WIDTH    (PRODUCT_WIDTH),
    .ROWS_IN  (8),
    .ROWS_OUT (2)
  ) u_lower_tree (
    .rows_in  (partial_rows4),
    .rows_out (product_rows)
  );

  always_ff @(posedge stage_clk[5]) begin
    product_rows5 <= product_rows;
  end

  // STAGE 6: PRODUCT IN WHOLE CELLS
  // Bits below 2^28 only give the carry into the kept part, and both sums of
  // the kept part are formed so that stage 7 only selects
  logic        product_carry_next;
  logic [32:0] product_cells_next [2];
  logic        product_carry6;
  logic [31:0] product_cells6 [2];

  assign product_carry_next = 1'((29'(product_rows5[0][27:0]) + 29'(product_rows5[1][27:0])) >> 28);

  for (genvar c = 0; c < 2; c++) begin : g_cells
    assign product_cells_next[c] = ({product_rows5[0][59:28], 1'(c)} + {product_rows5[1][59:28], 1'(c)}) >> 1;
  end

  always_ff @(posedge stage_clk[6]) begin
    product_carry6 <= product_carry_next;
    product_cells6[0] <= product_cells_next[0][31:0];
    product_cells6[1] <= product_cells_next[1][31:0];
  end

  // STAGE 7: FRACTION AND TABLE READS
  // f = min(255, floor(distance * inverse / 2^28))
  logic [31:0] product_cells;
  logic [7:0]  fraction_next;
  logic        table_read;
  logic        stage7_clk;

  assign product_cells = product_cells6[product_carry6];

  always_comb begin
    if (carried6.fraction_zero)
      fraction_next = 8'd0;
    else if (|product_cells[31:8])
      fraction_next = 8'hFF;
    else
      fraction_next = product_cells[7:0];
  end

  dgr_clock_gate u_stage7_gate (
    .clk       (clk),
    .enable    (valid[6] & advance[6]),
    .scan_en   (scan_en),
    .gated_clk (stage7_clk)
  );

  always_ff @(posedge stage7_clk) begin
    desc_fraction <= fraction_next;
    desc_far_zero <= (fraction_next == 8'd0);
    desc_near <= carried6.near_plane;
    desc_far <= carried6.far_plane;
    desc_col_start <= carried6.col_start;
    desc_row_start <= carried6.row_start;
    desc_tag <= carried6.tag;
  end

  assign desc_valid = valid[LAST];

  // The taps are read as the visibility enters stage 7 and stay on the read
  // ports while it waits there, since nothing else reaches the tables then
  assign table_read = valid[6] & advance[6];

  dgr_sram_kernel u_u_table (
    .clk          (clk),
    .chip_enable  (table_read | (write_valid & ~write_table)),
    .write_enable (write_valid & ~write_table),
    .address      (write_valid ? write_index : carried6.sub_u),
    .write_data   ({write_upper, pending_lower}),
    .read_data    (desc_u_taps)
  );

  dgr_sram_kernel u_v_table (
    .clk          (clk),
    .chip_enable  (table_read | (write_valid & write_table)),
    .write_enable (write_valid & write_table),
    .address      (write_valid ? write_index : carried6.sub_v),
    .write_data   ({write_upper, pending_lower}),
    .read_data    (desc_v_taps)
  );

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_valid && table_read));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
