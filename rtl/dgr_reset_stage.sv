// One register of the synchronized reset, placed beside the unit it resets.
module dgr_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Kept so that synthesis does not merge the copies into one register
  (* keep *)
  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

endmodule
