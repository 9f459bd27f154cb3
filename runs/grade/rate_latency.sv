// Memory latency of the testbench's AXI model for the rate runner (+axi_latency_ns=NS), bound into fbcd
`timescale 1ns / 1ps
module fbcd_rate_latency (
  input logic clk,
  input logic aclk,
  input logic axi_arvalid,
  input logic axi_arready
);

  import fbcd_tb_pkg::*;

  real latency_ns;
  bit first_burst = 1'b1;

  // Both testbenches make their environment at time 0, and no burst is
  // issued before reset ends, so the first clk edge is early enough.
  initial begin
    if ($value$plusargs("axi_latency_ns=%f", latency_ns)) begin
      @(posedge clk);
      if (env == null) $fatal(1, "fbcd_rate_latency: the testbench has no environment at the first clk edge");
      env.axi_latency_ns = latency_ns;
      $display("rate_latency: memory latency set to %0.3f ns", latency_ns);
    end
  end

  // value in force when the memory takes the first burst
  always @(posedge aclk)
    if (first_burst && axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
      first_burst = 1'b0;
      $display("rate_latency: first read burst at %0.3f ns, memory latency %0.3f ns", $realtime, env.axi_latency_ns);
    end

endmodule

bind fbcd fbcd_rate_latency u_rate_latency (
  .clk         (clk),
  .aclk        (aclk),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready)
);
