// Per-cycle state of the core clock, for comparing two simulators' runs
`timescale 1ns / 1ps
module fbcd_cycle_probe (
  input logic        clk,
  input logic        aclk,
  input logic        rst_n,
  input logic        arst_n,

  // ports
  input logic        req_valid,
  input logic        req_ready,
  input logic        req_kind,
  input logic [25:0] req_quad,
  input logic        tex_valid,
  input logic        tex_ready,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic        axi_rready,

  // header cache and fetch
  input logic        job_valid,
  input logic        job_ready,
  input logic        line_valid,
  input logic        line_ready,
  input logic [7:0]  alloc_pointer,
  input logic [7:0]  release_pointer,
  input logic [7:0]  written_pointer,
  input logic [7:0]  fabric_pointer,

  // dispatcher and lanes
  input logic        tile_valid,
  input logic        tile_ready,
  input logic        pword_valid,
  input logic        pword_ready,
  input logic [6:0]  pword_addr,
  input logic [5:0]  round,
  input logic        advance,
  input logic [3:0]  hold_request,
  input logic [3:0]  assign_valid,
  input logic [3:0]  assign_ready,
  input logic        done_valid,
  input logic [2:0]  done_slot
);

  integer trace;
  longint cycle = 0;
  longint bursts = 0;
  longint beats = 0;

  initial begin
    string path;
    if (!$value$plusargs("cycle_trace=%s", path)) $fatal(1, "fbcd_cycle_probe: no +cycle_trace=FILE");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "fbcd_cycle_probe: cannot write %s", path);
  end

  final $fclose(trace);

  // fabric handshakes, counted on aclk and read by the core line
  always @(posedge aclk) begin
    if (arst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1) bursts <= bursts + 1;
    if (arst_n === 1'b1 && axi_rvalid === 1'b1 && axi_rready === 1'b1) beats <= beats + 1;
  end

  // The line holds the values that the edge samples. Cycle 1 is the first
  // edge with rst_n released, and a core reset starts the count again.
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
      $fdisplay(trace, "%0d t=%0.3f rq=%b%b%b rqd=%h tx=%b%b ar=%0d r=%0d line=%b%b job=%b%b tile=%b%b pw=%b%b:%h adv=%b rnd=%0d hold=%h as=%h%h done=%b:%0d ptr=%h,%h,%h,%h",
                cycle + 1, $realtime, req_valid, req_ready, req_kind, req_valid ? req_quad : 26'd0, tex_valid, tex_ready,
                bursts, beats, line_valid, line_ready, job_valid, job_ready, tile_valid, tile_ready, pword_valid,
                pword_ready, pword_addr, advance, round, hold_request, assign_valid, assign_ready, done_valid,
                done_slot, alloc_pointer, release_pointer, written_pointer, fabric_pointer);
    end
  end

endmodule

bind fbcd fbcd_cycle_probe u_cycle_probe (
  .clk             (clk),
  .aclk            (aclk),
  .rst_n           (rst_n),
  .arst_n          (arst_n),
  .req_valid       (req_valid),
  .req_ready       (req_ready),
  .req_kind        (req_kind),
  .req_quad        (req_data[25:0]),
  .tex_valid       (tex_valid),
  .tex_ready       (tex_ready),
  .axi_arvalid     (axi_arvalid),
  .axi_arready     (axi_arready),
  .axi_rvalid      (axi_rvalid),
  .axi_rready      (axi_rready),
  .job_valid       (job_valid),
  .job_ready       (job_ready),
  .line_valid      (line_valid),
  .line_ready      (line_ready),
  .alloc_pointer   (u_fetch.alloc_q),
  .release_pointer (u_fetch.release_q),
  .written_pointer (u_fetch.written_q),
  .fabric_pointer  (u_axi.wptr_q),
  .tile_valid      (tile_valid),
  .tile_ready      (tile_ready),
  .pword_valid     (pword_valid),
  .pword_ready     (pword_ready),
  .pword_addr      (pword_addr),
  .round           (u_dispatch.round_q),
  .advance         (advance),
  .hold_request    (hold_request),
  .assign_valid    (assign_valid),
  .assign_ready    (assign_ready),
  .done_valid      (done_valid),
  .done_slot       (done_slot)
);
