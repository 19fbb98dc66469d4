`timescale 1ns/1ps

module xcheck_top;

  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 50;

  logic         clk;
  logic         rst_n;
  logic         vis_valid;
  logic         vis_ready;
  logic [95:0]  vis_data;
  logic         load_valid;
  logic [9:0]   load_addr;
  logic [255:0] load_data;
  logic         load_credit;
  logic         load_ready;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  int           unknown_count;

  dgr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .vis_valid   (vis_valid),
    .vis_ready   (vis_ready),
    .vis_data    (vis_data),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_credit (load_credit),
    .load_ready  (load_ready),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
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
    vis_valid = 1'b0;
    vis_data = '0;
    load_valid = 1'b0;
    load_addr = '0;
    load_data = '0;
    res_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    unknown_count = 0;
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check("vis_ready", vis_ready, cycle);
      check("load_ready", load_ready, cycle);
      check("load_credit", load_credit, cycle);
      check("res_valid", res_valid, cycle);
    end
    if (unknown_count == 0)
      $display("XCHECK PASS top");
    else
      $display("XCHECK FAIL top: %0d unknown samples", unknown_count);
    $finish(0);
  end

endmodule
