// Four-entry plane write queue behind the load pins, with credit return.
module dgr_load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,   // one stage ahead of rst_n
  input  logic         scan_en,

  // Load pins
  input  logic         load_valid,
  input  logic [9:0]   load_addr,
  input  logic [255:0] load_data,
  output logic         load_credit,
  output logic         load_ready,

  // Plane banks
  output logic         plane_write_valid,
  output logic [9:0]   plane_write_addr,
  output logic [255:0] plane_write_data,
  input  logic         plane_write_done
);

  localparam int DEPTH = 4;

  logic             push;
  logic             pop;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic [265:0]     entry_data [DEPTH];
  logic [265:0]     head_data;
  logic             write_clk;
  logic             read_clk;
  logic             output_clk;

  // Writes are ignored while load_ready is low
  assign push = load_valid & load_ready;

  // Bank writes are never refused, so the head leaves in every cycle it is valid
  assign pop = (count != 3'd0);

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [265:0] stored;

    dgr_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & write_select[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {load_addr, load_data};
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
    .enable    (pop | ~rst_n),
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
      count <= count + 3'(push) - 3'(pop);
  end

  // HEAD TO BANKS
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | (entry_data[i] & {266{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      plane_write_valid <= 1'b0;
    else
      plane_write_valid <= pop;
  end

  dgr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {plane_write_addr, plane_write_data} <= head_data;
  end

  // PORT STATUS
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      load_ready <= 1'b0;
      load_credit <= 1'b0;
    end else begin
      load_ready <= 1'b1;
      load_credit <= plane_write_done;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && count == 3'(DEPTH)));
  end

endmodule
