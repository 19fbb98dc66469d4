// Plane write command register and shared write data pipeline.
module dgr_plane_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         plane_write_valid,
  input  logic [9:0]   plane_write_addr,
  input  logic [255:0] plane_write_data,
  output logic [7:0]   write_bank,        // one-hot, zero when no write
  output logic [4:0]   write_row,
  output logic [1:0]   write_word,
  output logic [255:0] write_data,        // at the SRAM pins in the write cycle
  output logic         plane_write_done
);

  logic         command_valid;
  logic         data_valid;
  logic         sram_valid;
  logic         command_clock;
  logic         data_clock;
  logic         sram_clock;
  logic [255:0] command_data;
  logic [255:0] data_stage;

  // VALID CHAIN

  // The SRAM write edge ends the cycle in which sram_valid is high, so done follows that edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bank       <= '0;
      command_valid    <= 1'b0;
      data_valid       <= 1'b0;
      sram_valid       <= 1'b0;
      plane_write_done <= 1'b0;
    end else begin
      write_bank       <= plane_write_valid ? (8'b1 << plane_write_addr[9:7]) : 8'b0;
      command_valid    <= plane_write_valid;
      data_valid       <= command_valid;
      sram_valid       <= data_valid;
      plane_write_done <= sram_valid;
    end
  end

  // COMMAND STAGE

  dgr_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (plane_write_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clock)
  );

  always_ff @(posedge command_clock) begin
    write_row    <= plane_write_addr[6:2];
    write_word   <= plane_write_addr[1:0];
    command_data <= plane_write_data;
  end

  // DATA STAGES

  dgr_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (command_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_stage <= command_data;
  end

  dgr_clock_gate u_sram_gate (
    .clk       (clk),
    .enable    (data_valid),
    .scan_en   (scan_en),
    .gated_clk (sram_clock)
  );

  always_ff @(posedge sram_clock) begin
    write_data <= data_stage;
  end

endmodule
