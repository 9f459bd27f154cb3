// Probe of the lanes' rounds for the 1,000 MHz grade and release 1.4: one
// line a core cycle while tiles are in flight, read by runs/grade/read_rounds.py
`timescale 1ns / 1ps
module fbcd_round_probe (
  input logic        clk,
  input logic        rst,

  // request unit and tile completion
  input logic        miss_go,
  input logic [2:0]  new_slot,
  input logic [19:0] in_tile,
  input logic        done_valid,
  input logic [2:0]  done_slot,

  // rounds
  input logic [5:0]  round,
  input logic        advance,
  input logic [3:0]  round_start,
  input logic [3:0]  hold_request,
  input logic [3:0]  job_waiting,
  input logic [3:0]  job_active,
  input logic [2:0]  slot0,
  input logic [2:0]  slot1,
  input logic [2:0]  slot2,
  input logic [2:0]  slot3,
  input logic [2:0]  space0,
  input logic [2:0]  space1,
  input logic [2:0]  space2,
  input logic [2:0]  space3,

  // staging reads
  input logic [3:0]  arrived,
  input logic [3:0]  eligible,
  input logic [3:0]  winner,
  input logic        read_refused,

  // staging ring and bursts
  input logic [7:0]  alloc_pointer,
  input logic [7:0]  release_pointer,
  input logic [7:0]  written_pointer,
  input logic [3:0]  cmd_count,
  input logic [7:0]  outstanding
);

  integer trace = 0;
  longint cycle = 0;
  bit reset_seen = 1'b0;
  string path;

  initial begin
    if ($value$plusargs("round_trace=%s", path)) begin
      trace = $fopen(path, "w");
      if (trace == 0) $fatal(1, "fbcd_round_probe: cannot write %s", path);
      $fdisplay(trace, "# cycle round advance hold waiting active slots space arrived eligible winner refused reserved written_unread in_flight_bursts cmd_count");
    end
  end

  // Event lines: a allocation, v tile valid. State line: c.
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      cycle <= 0;
      reset_seen <= 1'b1;
    end else if (trace != 0 && reset_seen) begin
      cycle <= cycle + 1;
      if (miss_go) $fdisplay(trace, "a %0d %0d %0d", cycle, new_slot, in_tile);
      if (done_valid) $fdisplay(trace, "v %0d %0d", cycle, done_slot);
      $fdisplay(trace, "c %0d %0d %0d %b %b %b %0d%0d%0d%0d %0d%0d%0d%0d %b %b %b %b %0d %0d %0d %0d",
                cycle, round, advance, hold_request, job_waiting, job_active,
                slot3, slot2, slot1, slot0, space3, space2, space1, space0,
                arrived, eligible, winner, read_refused,
                8'(alloc_pointer - written_pointer), 8'(written_pointer - release_pointer),
                outstanding, cmd_count);
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

bind fbcd fbcd_round_probe u_round_probe (
  .clk             (clk),
  .rst             (rst),
  .miss_go         (u_req.miss_go),
  .new_slot        (u_req.new_slot),
  .in_tile         (u_req.in_tile),
  .done_valid      (done_valid),
  .done_slot       (done_slot),
  .round           (u_dispatch.round_q),
  .advance         (u_dispatch.advance_q),
  .round_start     (u_dispatch.round_start),
  .hold_request    (u_dispatch.hold_request),
  .job_waiting     ({gen_lane[3].u_lane.start_waiting, gen_lane[2].u_lane.start_waiting,
                     gen_lane[1].u_lane.start_waiting, gen_lane[0].u_lane.start_waiting}),
  .job_active      ({gen_lane[3].u_lane.u_recon.job_active, gen_lane[2].u_lane.u_recon.job_active,
                     gen_lane[1].u_lane.u_recon.job_active, gen_lane[0].u_lane.u_recon.job_active}),
  .slot0           (gen_lane[0].u_lane.u_recon.slot),
  .slot1           (gen_lane[1].u_lane.u_recon.slot),
  .slot2           (gen_lane[2].u_lane.u_recon.slot),
  .slot3           (gen_lane[3].u_lane.u_recon.slot),
  .space0          (gen_lane[0].u_lane.word_space),
  .space1          (gen_lane[1].u_lane.word_space),
  .space2          (gen_lane[2].u_lane.word_space),
  .space3          (gen_lane[3].u_lane.word_space),
  .arrived         (u_dispatch.feed_arrived),
  .eligible        (u_dispatch.eligible),
  .winner          (u_dispatch.winner),
  .read_refused    (u_dispatch.request_valid_q && !u_dispatch.pword_ready),
  .alloc_pointer   (u_fetch.alloc_q),
  .release_pointer (u_fetch.release_q),
  .written_pointer (u_fetch.written_q),
  .cmd_count       (u_fetch.cmd_count),
  .outstanding     (u_axi.outstanding_q)
);
