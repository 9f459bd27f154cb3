// Checks of release 1.4's whole rounds and read port, bound into its lanes and fetch unit.
// Only release 1.4's extra bench compiles this file, after fbcd_grade_tb.sv, whose package they fill.
`timescale 1ns / 1ps

// Bound into every lane. Lane 0 notes whether its round start took a job and of which slot. Each later
// lane starts 2, 4 or 6 advance cycles after lane 0, and must then take a job of the same slot, or none
// where lane 0 ran empty. Lane 0 also notes how many advance cycles after its round start a job reached
// its empty queue. A flattened copy of the design has no lane to bind to, and the bench then says so.
module fbcd_round_check (
  input logic       clk,
  input logic       rst,
  input logic       advance,
  input logic       round_start,
  input logic       job_arrived,
  input logic       queue_empty,
  input logic       job_start,
  input logic [2:0] job_slot
);

  import fbcd_tb_pkg::bench_fail;
  import fbcd_grade_check_pkg::*;

  int lane = -1;
  int offset = -1;

  // lane number from the instance name gen_lane[d]
  initial begin
    string path = $sformatf("%m");
    for (int k = 0; k + 9 < path.len(); k++)
      if (path.substr(k, k + 8) == "gen_lane[") lane = path.getc(k + 9) - "0";
    if (lane < 0 || lane > 3 || lanes_bound[lane]) bench_fail({"round check: no lane number of its own in ", path});
    else lanes_bound[lane] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      if (lane == 0) lead_seen = 1'b0;
      offset = -1;
    end else if (lane == 0) begin
      if (advance === 1'b1 && offset >= 0) offset = (offset + 1) % 64;
      if (job_arrived === 1'b1 && queue_empty === 1'b1 && offset >= 0) arrival_offsets[offset] = 1'b1;
      if (round_start === 1'b1) begin
        offset = 0;
        lead_seen = 1'b1;
        lead_took = job_start === 1'b1;
        lead_slot = job_slot;
        lead_rounds++;
        if (lead_took) full_rounds++;
      end
    end else if (round_start === 1'b1) begin
      lane_rounds++;
      if (job_start === 1'b1 && !lead_seen)
        bench_fail($sformatf("round check: lane %0d started a job of slot %0d before lane 0 ran a round", lane, job_slot));
      else if (job_start === 1'b1 && !lead_took)
        bench_fail($sformatf("round check: lane %0d started a job of slot %0d in a round where lane 0 ran empty", lane, job_slot));
      else if (job_start === 1'b1 && job_slot != lead_slot)
        bench_fail($sformatf("round check: lane %0d started a job of slot %0d in the round where lane 0 started slot %0d", lane,
                             job_slot, lead_slot));
      else if (job_start !== 1'b1 && lead_seen && lead_took)
        bench_fail($sformatf("round check: lane 0 started a job of slot %0d and lane %0d ran empty in the same round", lead_slot,
                             lane));
    end
  end

endmodule

bind fbcd_lane fbcd_round_check u_round_check (
  .clk         (clk),
  .rst         (rst),
  .advance     (advance),
  .round_start (round_start),
  .job_arrived (assign_valid && assign_ready),
  .queue_empty (!start_waiting),
  .job_start   (round_start && u_recon.job_waiting),
  .job_slot    (u_recon.job_slot)
);

// Bound into the fetch unit. Payload reads win the staging read port, so a payload read whose word
// has arrived is refused only for a header read that has waited HEADER_WAIT_LIMIT cycles, the read
// port's bound on a header read's wait.
module fbcd_port_check (
  input logic clk,
  input logic rst,
  input logic payload_want,
  input logic payload_ready,
  input logic header_want,
  input logic header_ready
);

  import fbcd_tb_pkg::bench_fail;
  import fbcd_grade_check_pkg::*;

  localparam int HEADER_WAIT_LIMIT = 16;

  int header_wait = 0;

  initial port_bound = 1'b1;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      header_wait = 0;
    end else begin
      if (payload_want === 1'b1 && payload_ready !== 1'b1 && header_wait < HEADER_WAIT_LIMIT)
        bench_fail($sformatf("port check: a payload read was refused with its word arrived, for a header read that had waited %0d cycles",
                             header_wait));
      if (payload_want === 1'b1 && payload_ready === 1'b1) payload_reads++;
      if (header_want === 1'b1 && header_ready === 1'b1) header_reads++;
      header_wait = header_want === 1'b1 && header_ready !== 1'b1 ? header_wait + 1 : 0;
      if (header_wait > longest_header_wait) longest_header_wait = header_wait;
    end
  end

endmodule

bind fbcd_fetch fbcd_port_check u_port_check (
  .clk           (clk),
  .rst           (rst),
  .payload_want  (pword_valid && pword_avail),
  .payload_ready (pword_ready),
  .header_want   (hword_valid && hword_avail),
  .header_ready  (hword_ready)
);
