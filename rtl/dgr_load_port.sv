// Plane write register behind the load pins, with credit return.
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

  logic push;
  logic write_clock;

  // Writes are ignored while load_ready is low
  assign push = load_valid & load_ready;

  // INPUT REGISTER

  // Bank writes are never refused, so no write waits here. A write passes four registers before its
  // SRAM write edge (this one, the write command, the arbiter access and the bank address), one a
  // cycle, so the four credits of the port always find room.
  always_ff @(posedge clk) begin
    if (!rst_n)
      plane_write_valid <= 1'b0;
    else
      plane_write_valid <= push;
  end

  dgr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (write_clock)
  );

  always_ff @(posedge write_clock) begin
    plane_write_addr <= load_addr;
    plane_write_data <= load_data;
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

endmodule
