// AXI4 read slave over the testbench memory, reset with the fabric domain
`timescale 1ns / 1ps
module fbcd_axi_memory (
  input  logic         aclk,
  input  logic         arst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);

  import fbcd_tb_pkg::*;

  typedef struct {
    bit [39:0] address;
    int        beats;
    real       due;
    int        entry;
  } pending_t;

  pending_t pending [$];
  logic ready_q = 1'b0;
  logic valid_q = 1'b0;
  int beat = 0;
  int wait_left = 0;

  // The slave drops everything at once when arst_n falls, as the fabric does.
  assign arready = ready_q & arst_n;
  assign rvalid = valid_q & arst_n;
  assign rid = 4'd0;

  initial begin
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
  end

  always @(posedge aclk) begin
    bit [39:0] address;
    bit [1:0] response;
    if (arst_n !== 1'b1) begin
      pending.delete();
      beat = 0;
      wait_left = 0;
      ready_q <= env.axi_arready_wait == 0;
      valid_q <= 1'b0;
    end else begin

      // read address
      if (arvalid === 1'b1 && ready_q) begin
        pending.push_back('{araddr & ~40'hf, int'(arlen) + 1, $realtime + env.latency_of(araddr), env.burst_log.size()});
        env.burst_log.push_back('{araddr, 5'(int'(arlen) + 1), $realtime, 0.0});
        wait_left = env.below(STREAM_AXI, env.axi_arready_wait + 1);
      end
      if (wait_left > 0) begin
        wait_left--;
        ready_q <= 1'b0;
      end else begin
        ready_q <= 1'b1;
      end

      // read data, one beat a cycle once the burst is due
      if (valid_q && rready === 1'b1) begin
        address = pending[0].address + 40'(16 * beat);
        env.beats_total++;
        if (address >= env.watch_low && address < env.watch_high) env.watch_beats++;
        beat++;
        if (beat == pending[0].beats) begin
          env.burst_log[pending[0].entry].done = $realtime;
          void'(pending.pop_front());
          beat = 0;
        end
      end
      if (!(valid_q && rready !== 1'b1)) begin
        if (pending.size() > 0 && $realtime >= pending[0].due) begin
          address = pending[0].address + 40'(16 * beat);
          response = env.window_response(address);
          if (response == 2'd0 && env.chance(STREAM_AXI, env.axi_exokay_percent)) response = 2'd1;
          valid_q <= 1'b1;
          rdata <= env.read_word(address);
          rresp <= response;
          rlast <= beat == pending[0].beats - 1;
        end else begin
          valid_q <= 1'b0;
        end
      end
    end
  end

endmodule
