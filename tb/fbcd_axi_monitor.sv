// Checks of the AXI read port against the interface rules
`timescale 1ns / 1ps
module fbcd_axi_monitor (
  input  logic         aclk,
  input  logic         arst_n,

  input  logic         arvalid,
  input  logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic         arlock,
  input  logic [3:0]   arqos,
  input  logic         rready
);

  import fbcd_tb_pkg::*;

  // rready may take this many aclk edges after the release to come up
  localparam int RREADY_EDGES = 16;

  int low_edges = 0;
  int high_edges = 0;
  bit was_low = 1'b1;
  bit stalled = 1'b0;
  logic [68:0] stalled_request;

  wire [68:0] request = {araddr, arlen, arsize, arburst, arid, arcache, arprot, arlock, arqos};

  always @(posedge aclk) begin
    bit quiet;

    // fabric reset window in aclk edges, from the fall and from the release
    if (arst_n !== 1'b1) begin
      low_edges = was_low ? low_edges + 1 : 1;
      high_edges = 0;
      was_low = 1'b1;
    end else begin
      high_edges = was_low ? 1 : high_edges + 1;
      was_low = 1'b0;
    end
    quiet = arst_n !== 1'b1 ? low_edges >= 4 : high_edges <= 3;

    // ports in and around fabric reset
    if (quiet)
      assert (arvalid === 1'b0 && rready === 1'b0)
      else bench_fail("axi_arvalid or axi_rready is not 0 in fabric reset");
    if (arst_n === 1'b1 && high_edges >= RREADY_EDGES)
      assert (rready === 1'b1 && !$isunknown(arvalid))
      else bench_fail("axi_rready is not 1, or axi_arvalid is unknown, outside fabric reset");

    // address held until taken
    if (stalled && arst_n === 1'b1)
      assert (arvalid === 1'b1 && request === stalled_request)
      else bench_fail("axi_arvalid fell or the read address changed before axi_arready");
    stalled = arst_n === 1'b1 && arvalid === 1'b1 && arready !== 1'b1;
    stalled_request = request;

    // burst rules
    if (arst_n === 1'b1 && arvalid === 1'b1 && arready === 1'b1) begin
      assert (!$isunknown(request))
      else bench_fail("unknown read address or attributes");
      assert (arburst == 2'd1 && arsize == 3'd4 && arid == 4'd0 && arcache == 4'd0 && arprot == 3'd0 && arlock == 1'b0 && arqos == 4'd0)
      else bench_fail($sformatf("read burst attributes burst %0d size %0d id %0d cache %0d prot %0d lock %0d qos %0d",
                               arburst, arsize, arid, arcache, arprot, arlock, arqos));
      assert (arlen <= 8'd15 && araddr[3:0] == 4'd0)
      else bench_fail($sformatf("read burst at %010x of %0d beats is unaligned or longer than 16 beats", araddr, arlen + 1));
      assert (13'(araddr[11:0]) + 13'(arlen + 1) * 16 <= 13'd4096)
      else bench_fail($sformatf("read burst at %010x of %0d beats crosses a 4 KB boundary", araddr, arlen + 1));
    end
  end

endmodule
