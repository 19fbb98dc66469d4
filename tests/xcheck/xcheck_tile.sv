`timescale 1ns/1ps

`ifndef TILE_MODULE
`define TILE_MODULE dgr_tile
`endif

module xcheck_tile;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;

  logic         clk;
  logic         rst_n;
  logic         op_desc_valid;
  logic [279:0] op_desc_data;
  logic         op_row_valid;
  logic [255:0] op_row_data;
  logic         op_row_plane;
  logic [2:0]   op_row_index;
  logic         res_valid;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  int           unknown_count;

  `TILE_MODULE dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .op_desc_valid (op_desc_valid),
    .op_desc_data  (op_desc_data),
    .op_row_valid  (op_row_valid),
    .op_row_data   (op_row_data),
    .op_row_plane  (op_row_plane),
    .op_row_index  (op_row_index),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic check(input string name, input logic value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_count < 10)
        $display("%s is %b in cycle %0d after reset", name, value, cycle);
      unknown_count++;
    end
  endtask

  // Every input idle and every register at X from time 0
  initial begin
    rst_n = 1'b0;
    op_desc_valid = 1'b0;
    op_desc_data = '0;
    op_row_valid = 1'b0;
    op_row_data = '0;
    op_row_plane = 1'b0;
    op_row_index = '0;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_count = 0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("res_valid", res_valid, cycle);
    end
    if (unknown_count == 0)
      $display("XCHECK PASS tile");
    else
      $display("XCHECK FAIL tile: %0d unknown samples", unknown_count);
    $finish(0);
  end

endmodule
