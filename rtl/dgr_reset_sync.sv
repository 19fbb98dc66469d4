// Two-stage synchronizer for the active-low reset pin.
module dgr_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Both edges of the pin are synchronized, so the flops need no asynchronous reset
  always_ff @(posedge clk) begin
    stage1_n <= rst_async_n;
    stage2_n <= stage1_n;
  end

  assign rst_sync_n = stage2_n;

endmodule
