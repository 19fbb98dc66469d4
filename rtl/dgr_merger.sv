// Result slots for the eight tiles, drained in dispatch order onto the result stream.
module dgr_merger (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,   // one stage ahead of rst_n
  input  logic            scan_en,

  // Tiles
  input  logic [7:0]      tile_res_valid,
  input  logic [7:0][63:0] tile_res_data,

  // Result pins
  output logic            res_valid,
  input  logic            res_ready,
  output logic [63:0]     res_data,

  // Slots freed, to the dispatcher
  output logic [7:0]      slot_release
);

  localparam int TILES = 8;

  logic [TILES-1:0] drain;
  logic [TILES-1:0] head_full;
  logic [63:0]      slot_head [TILES];
  logic             head_valid;
  logic [63:0]      head_data;
  logic             output_load;
  logic             take_head;
  logic             drain_clk;
  logic             output_clk;

  // SLOTS
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  full;
    logic [63:0] slot_data [2];
    logic        slot_taken;

    assign slot_taken = take_head & drain[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
      end else begin
        write_slot <= write_slot ^ tile_res_valid[t];
        read_slot <= read_slot ^ slot_taken;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
      logic        slot_write;
      logic        slot_full;
      logic        slot_clk;
      logic [63:0] stored;

      assign slot_write = tile_res_valid[t] & (write_slot == 1'(s));

      always_ff @(posedge clk) begin
        if (!rst_n)
          slot_full <= 1'b0;
        else if (slot_write)
          slot_full <= 1'b1;
        else if (slot_taken & (read_slot == 1'(s)))
          slot_full <= 1'b0;
      end

      dgr_clock_gate u_gate (
        .clk       (clk),
        .enable    (slot_write),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= tile_res_data[t];
      end

      assign full[s] = slot_full;
      assign slot_data[s] = stored;
    end

    assign head_full[t] = read_slot ? full[1] : full[0];
    assign slot_head[t] = read_slot ? slot_data[1] : slot_data[0];

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n)
        assert (!(tile_res_valid[t] && full[write_slot]));
    end
  end

  // DRAIN ORDER
  assign head_valid = |(drain & head_full);

  always_comb begin
    head_data = '0;
    for (int t = 0; t < TILES; t++) begin
      head_data = head_data | (slot_head[t] & {64{drain[t]}});
    end
  end

  dgr_clock_gate u_drain_gate (
    .clk       (clk),
    .enable    (take_head | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n)
      drain <= TILES'(1);
    else
      drain <= {drain[TILES-2:0], drain[TILES-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_release <= '0;
    else
      slot_release <= drain & {TILES{take_head}};
  end

  // OUTPUT REGISTER
  // res_ready arrives late in the cycle. The head and its valid flag come from
  // registers, so the pin only passes through the load term to the output
  // register, the drain pointer and the slot flags.
  assign output_load = ~res_valid | res_ready;
  assign take_head = output_load & head_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n)
      res_valid <= 1'b0;
    else if (output_load)
      res_valid <= head_valid;
  end

  dgr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take_head),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= head_data;
  end

endmodule
