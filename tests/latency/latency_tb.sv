`timescale 1ns/1ps

`ifndef TILE_MODULE
`define TILE_MODULE dgr_tile
`endif

module latency_tb #(
  parameter int LATENCY_LIMIT = 16
);

  import dgr_pkg::LANES;

  localparam int ROW_CYCLES = 8 / LANES;
  localparam int RESET_CYCLES = 8;
  localparam int JOBS = 2;
  localparam int DRAIN_CYCLES = 64;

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

  // Cycle n runs from rising edge n to rising edge n + 1. Inputs change just after the edge and
  // every port is sampled at the falling edge.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic logic [15:0] job_tag(input int job);
    return 16'hA500 + 16'(job);
  endfunction

  // MONITOR
  int last_row_cycle [JOBS];
  int latency [JOBS];
  int rows_sent = 0;
  int results = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && op_row_valid === 1'b1 && op_row_plane === 1'b1 && op_row_index === 3'd7)
      last_row_cycle[rows_sent++] = cycle;
    if (res_valid === 1'b1) begin
      if (results >= rows_sent) begin
        $display("FAIL tile_latency result in cycle %0d without a job", cycle);
        failures++;
      end else begin
        latency[results] = cycle - last_row_cycle[results];
        if (res_data[63:48] !== job_tag(results)) begin
          $display("FAIL tile_latency/job%0d result tag %h, expected %h", results, res_data[63:48], job_tag(results));
          failures++;
        end
      end
      results++;
    end
  end

  // STIMULUS
  task automatic next_cycle();
    @(posedge clk);
    #1;
    op_desc_valid = 1'b0;
    op_row_valid = 1'b0;
  endtask

  // Descriptor, then the 16 rows in their fixed order; the second job leaves gaps between rows
  task automatic send_job(input int job);
    logic [279:0] desc;
    for (int k = 0; k < 9; k++)
      desc[32 * k +: 32] = $urandom;
    desc[263:256] = 8'd77;
    desc[279:264] = job_tag(job);
    next_cycle();
    op_desc_valid = 1'b1;
    op_desc_data = desc;
    next_cycle();
    for (int row = 0; row < 16; row++) begin
      op_row_valid = 1'b1;
      op_row_plane = row[0];
      op_row_index = 3'(row >> 1);
      for (int k = 0; k < 8; k++)
        op_row_data[32 * k +: 32] = $urandom;
      repeat (ROW_CYCLES + ((job > 0) ? row % 3 : 0))
        next_cycle();
    end
  endtask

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
    repeat (RESET_CYCLES)
      next_cycle();
    rst_n = 1'b1;
    for (int job = 0; job < JOBS; job++)
      send_job(job);
    repeat (DRAIN_CYCLES)
      next_cycle();

    for (int job = 0; job < JOBS; job++) begin
      if (job >= results)
        $display("FAIL tile_latency/job%0d no result by %0d cycles after the last job's last row", job, DRAIN_CYCLES);
      else if (latency[job] > LATENCY_LIMIT)
        $display("FAIL tile_latency/job%0d %0d cycles from the last row at the pins to res_valid, at most %0d", job,
                 latency[job], LATENCY_LIMIT);
      else
        $display("PASS tile_latency/job%0d %0d cycles from the last row at the pins to res_valid, at most %0d", job,
                 latency[job], LATENCY_LIMIT);
      if (job >= results || latency[job] > LATENCY_LIMIT)
        failures++;
    end
    if (results > JOBS) begin
      $display("FAIL tile_latency %0d results for %0d jobs", results, JOBS);
      failures++;
    end
    $display("TARGETS %s", failures ? "FAIL" : "PASS");
    $finish(0);
  end

endmodule
