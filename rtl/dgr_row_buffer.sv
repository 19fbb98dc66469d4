// Row buffer of one tile, feeding its row pins at the tile's row rate.
module dgr_row_buffer
  import dgr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         arrival_valid,
  input  logic [255:0] arrival_row,
  input  logic         arrival_plane,
  input  logic [2:0]   arrival_index,
  output logic         row_valid,
  output logic         row_credit,       // a row goes to the pins next cycle
  output logic [255:0] row_data,
  output logic         row_plane,
  output logic [2:0]   row_index
);

  // Four sequencer credits share three entries. A credit returns one cycle before its row leaves
  // the head, a granted row arrives four cycles later, and a waiting head leaves within four
  // cycles, so at most three of the four outstanding rows are ever held here.
  localparam int ROW_CYCLES = 8 / LANES;

  logic             head_valid;
  logic             head_free;
  logic             head_from_store;
  logic             head_from_arrival;
  logic             head_load;
  logic             head_clock;
  logic [1:0]       store_count;
  logic             store_read;           // older store entry
  logic             store_write;          // next free store entry
  logic             store_load;
  logic [255:0]     head_source_row;
  logic             head_source_plane;
  logic [2:0]       head_source_index;
  logic             rate_ready;
  logic             head_from_first;
  logic             head_from_second;
  logic             next_head_valid;

  // FLOW
  assign head_free         = ~head_valid | row_valid;
  assign head_from_store   = head_free & (store_count != 2'd0);
  assign head_from_arrival = head_free & (store_count == 2'd0) & arrival_valid;
  assign head_load         = head_from_store | head_from_arrival;
  assign store_load        = arrival_valid & ~head_from_arrival;
  assign next_head_valid   = (head_valid & ~row_valid) | head_load;
  assign row_credit        = next_head_valid & rate_ready;

  // ROW RATE
  if (ROW_CYCLES > 2) begin : spacing
    logic [ROW_CYCLES-3:0] recent;        // rows sent before the last cycle

    always_ff @(posedge clk) begin
      if (!rst_n)
        recent <= '0;
      else
        recent <= {recent[ROW_CYCLES-4:0], row_valid};
    end

    assign rate_ready = ~row_valid & ~|recent;
  end else begin : spacing
    assign rate_ready = ~row_valid;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      row_valid   <= 1'b0;
      store_count <= 2'd0;
      store_read  <= 1'b0;
      store_write <= 1'b0;
    end else begin
      head_valid  <= next_head_valid;
      row_valid   <= row_credit;
      store_count <= store_count - {1'b0, head_from_store} + {1'b0, store_load};
      store_read  <= store_read ^ head_from_store;
      store_write <= store_write ^ store_load;
    end
  end

  // STORE ENTRIES
  for (genvar k = 0; k < 2; k++) begin : store
    logic         enable;
    logic         entry_clock;
    logic [255:0] entry_row;
    logic         entry_plane;
    logic [2:0]   entry_index;

    assign enable = store_load & (store_write == 1'(k));

    dgr_clock_gate u_store_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row   <= arrival_row;
      entry_plane <= arrival_plane;
      entry_index <= arrival_index;
    end
  end

  // HEAD ENTRY
  assign head_from_first  = head_from_store & ~store_read;
  assign head_from_second = head_from_store & store_read;

  assign head_source_row   = (arrival_row & {256{head_from_arrival}})
                           | (store[0].entry_row & {256{head_from_first}})
                           | (store[1].entry_row & {256{head_from_second}});
  assign head_source_plane = (arrival_plane & head_from_arrival)
                           | (store[0].entry_plane & head_from_first)
                           | (store[1].entry_plane & head_from_second);
  assign head_source_index = (arrival_index & {3{head_from_arrival}})
                           | (store[0].entry_index & {3{head_from_first}})
                           | (store[1].entry_index & {3{head_from_second}});

  dgr_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    row_data  <= head_source_row;
    row_plane <= head_source_plane;
    row_index <= head_source_index;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(store_load && store_count == 2'd2 && !head_from_store));
      assert (!(row_valid && !head_valid));
    end
  end

endmodule
