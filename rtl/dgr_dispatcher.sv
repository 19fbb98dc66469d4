// Round-robin dispatch of visibility descriptors to the eight tiles and their row sequencers.
module dgr_dispatcher (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Descriptor from the kernel lookup
  input  logic         desc_valid,
  output logic         desc_take,
  input  logic [15:0]  desc_tag,
  input  logic [7:0]   desc_fraction,
  input  logic         desc_far_zero,
  input  logic [2:0]   desc_near,
  input  logic [2:0]   desc_far,
  input  logic [7:0]   desc_col_start,
  input  logic [7:0]   desc_row_start,
  input  logic [127:0] desc_u_taps,
  input  logic [127:0] desc_v_taps,

  // Merger slots freed, one pulse a result
  input  logic [7:0]   slot_release,

  // Row sequencers
  input  logic [7:0]   fetch_idle,
  input  logic [7:0]   fetch_last,
  output logic [7:0]   fetch_start,
  output logic [2:0]   fetch_near,
  output logic [2:0]   fetch_far,
  output logic         fetch_far_zero,
  output logic [7:0]   fetch_col_start,
  output logic [7:0]   fetch_row_start,

  // Tiles
  output logic [7:0]   op_desc_valid,
  output logic [279:0] op_desc_data
);

  localparam int TILES = 8;
  localparam int SLOTS = 2;

  logic [TILES-1:0] turn;
  logic [TILES-1:0] ready;
  logic [TILES-1:0] slot_free;
  logic [1:0]       outstanding [TILES];
  logic             turn_clk;
  logic             descriptor_clk;
  logic             fetch_clk;

  // READINESS
  // A sequencer is ready from the cycle after its last row issues, one cycle
  // before its own idle flag rises, so a tile that gives its bank a row every
  // fourth cycle gets its next visibility's first request granted four cycles
  // after its last. The flag is registered here. The same tile comes round
  // again no sooner than eight takes later, long after its ready flag has
  // fallen.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= '0;
    else
      ready <= fetch_idle | fetch_last;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_slots
    assign slot_free[t] = (outstanding[t] < 2'(SLOTS));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[t] <= '0;
      else
        outstanding[t] <= outstanding[t] + 2'(desc_take & turn[t]) - 2'(slot_release[t]);
    end
  end

  assign desc_take = desc_valid & |(turn & ready & slot_free);

  // TURN
  dgr_clock_gate u_turn_gate (
    .clk       (clk),
    .enable    (desc_take | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (!rst_n)
      turn <= TILES'(1);
    else
      turn <= {turn[TILES-2:0], turn[TILES-1]};
  end

  // STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_start <= '0;
      op_desc_valid <= '0;
    end else begin
      fetch_start <= turn & {TILES{desc_take}};
      op_desc_valid <= turn & {TILES{desc_take}};
    end
  end

  // DESCRIPTOR BUS
  dgr_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (desc_take),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    op_desc_data <= {desc_tag, desc_fraction, desc_v_taps, desc_u_taps};
  end

  dgr_clock_gate u_fetch_gate (
    .clk       (clk),
    .enable    (desc_take),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_near <= desc_near;
    fetch_far <= desc_far;
    fetch_far_zero <= desc_far_zero;
    fetch_col_start <= desc_col_start;
    fetch_row_start <= desc_row_start;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(desc_take && |(fetch_start & turn)));
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_slot_checks
    always_ff @(posedge clk) begin
      if (rst_n)
        assert (!(slot_release[t] && outstanding[t] == 2'd0));
    end
  end

endmodule
