// Eight-entry packet queue written straight from the visibility stream pins.
module dgr_vis_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,   // one stage ahead of rst_n
  input  logic        scan_en,
  input  logic        vis_valid,
  output logic        vis_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [95:0] vis_data,     // bits 91..88 are not part of any packet
  // verilator lint_on UNUSEDSIGNAL
  output logic        head_valid,
  output logic [91:0] head_data,    // type, then packet bits 87..0
  input  logic        head_pop
);

  localparam int DEPTH = 8;

  logic             push;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       count;
  logic [91:0]      entry_data [DEPTH];
  logic             write_clk;
  logic             read_clk;

  assign push = vis_valid & vis_ready;

  // ENTRIES
  // Bits 91..88 of a packet are never read, so they are not stored
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [91:0] stored;

    dgr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {vis_data[95:92], vis_data[87:0]};
    end

    assign entry_data[i] = stored;
  end

  // POINTERS
  dgr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n)
      write_select <= DEPTH'(1);
    else
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
  end

  dgr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (head_pop | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n)
      read_select <= DEPTH'(1);
    else
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 4'(push) - 4'(head_pop);
  end

  // READY
  // Computed from registers only. A transfer in the current cycle is assumed,
  // so ready stays high only while the next one would still find a free entry.
  always_ff @(posedge clk) begin
    if (!port_rst_n)
      vis_ready <= 1'b0;
    else
      vis_ready <= (count + 4'(vis_ready)) < 4'(DEPTH);
  end

  // HEAD
  assign head_valid = (count != 4'd0);

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {92{read_select[i]}});
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_pop && !head_valid));
      assert (!(push && count == 4'(DEPTH)));
    end
  end

endmodule
