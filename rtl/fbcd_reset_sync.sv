// Reset synchronizer: asserts and releases on the local clock
//
// The kit's scan flops have no asynchronous reset, so the reset is applied
// synchronously and both edges pass through the two stages. In test modes
// the pin drives the reset directly, so that the tester controls it.
module fbcd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= arst_n;
    stage2_n <= stage1_n;
  end

  // written as AND-OR so that a constant scan_mode cuts one term in synthesis
  assign reset = (scan_mode & ~arst_n) | (~scan_mode & ~stage2_n);

endmodule
