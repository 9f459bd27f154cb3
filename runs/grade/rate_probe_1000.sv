// Probe of the decode rate against the core clock for the 1,000 MHz grade's RTL,
// in which a command entry is freed when the core sees the fabric's read pointer step
`timescale 1ns / 1ps
module fbcd_rate_probe (
  input logic        clk,
  input logic        aclk,
  input logic        rst,

  // ports
  input logic        req_valid,
  input logic        req_ready,
  input logic        req_kind,
  input logic [19:0] req_tile,
  input logic        tex_valid,
  input logic        tex_ready,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic        axi_rlast,

  // request unit
  input logic        miss_go,
  input logic [2:0]  new_slot,
  input logic [19:0] in_tile,
  input logic        queue_full,
  input logic [8:0]  queue_count,
  input logic        head_valid,
  input logic [7:0]  filling,
  input logic [2:0]  head_slot,
  input logic        done_valid,
  input logic [2:0]  done_slot,
  input logic        rd_valid,
  input logic [2:0]  rd_slot,

  // header cache and fetch
  input logic [3:0]  hdr_state,
  input logic        job_valid,
  input logic        line_valid,
  input logic        line_ready,
  input logic [2:0]  job_state,
  input logic        tile_fits,
  input logic        issue_active,
  input logic [3:0]  cmd_count,
  input logic        cmd_push,
  input logic [3:0]  cmd_read_pointer,
  input logic [7:0]  alloc_pointer,
  input logic [7:0]  release_pointer,
  input logic [7:0]  written_pointer,
  input logic [7:0]  fabric_pointer,

  // lanes
  input logic        advance,
  input logic [3:0]  hold_request,
  input logic [3:0]  job_active,
  input logic [3:0]  job_start,
  input logic [3:0]  residual_pop,

  // staging read port
  input logic [3:0]  payload_late,
  input logic        header_read,
  input logic [7:0]  quad3_word
);

  integer trace;
  longint cycle = 0;
  typedef struct {
    int unsigned tile;
    int          epoch;
    int          ordinal;
    bit          first;
  } request_t;

  request_t order [$];
  int unsigned last_tile;
  bit run_open = 1'b0;
  int epoch = 0;
  int ordinal = 0;
  int read_bursts = 0;
  longint alloc_cycle [8];
  int unsigned alloc_tile [8];
  bit valid_unread [8];
  logic [3:0] cmd_read_pointer_last = 4'd0;
  logic cmd_retire;

  assign cmd_retire = (cmd_read_pointer != cmd_read_pointer_last);

  always @(posedge clk) begin
    cmd_read_pointer_last <= cmd_read_pointer;
  end

  initial begin
    string path;
    if (!$value$plusargs("rate_trace=%s", path)) $fatal(1, "fbcd_rate_probe: no +rate_trace=FILE");
    trace = $fopen(path, "w");
    if (trace == 0) $fatal(1, "fbcd_rate_probe: cannot write %s", path);
  end

  final $fclose(trace);

  // core clock: one line a cycle, sampled before the edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      // fields in the order of CORE_FIELDS in rates.py
      $fdisplay(trace, "c %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                cycle + 1, $countones(residual_pop), advance, hold_request, advance ? $countones(~job_active) : 0,
                alloc_pointer, release_pointer, written_pointer, fabric_pointer, cmd_count, job_state, tile_fits,
                job_valid, issue_active, line_valid && !line_ready, hdr_state, queue_count, queue_full,
                head_valid && filling[head_slot], $countones(filling), req_valid && !req_ready, cmd_push, cmd_retire,
                line_valid && line_ready, job_start, payload_late, header_read, quad3_word);

      // Tiles are numbered in request order from the last configuration
      // packet, as the bench numbers the tiles of a run, and the first
      // return of each is marked.
      if (req_valid && req_ready && req_kind) begin
        epoch++;
        ordinal = 0;
        run_open = 1'b0;
      end
      if (req_valid && req_ready && !req_kind) begin
        bit first;
        first = !run_open || req_tile != last_tile;
        if (first && run_open) ordinal++;
        order.push_back('{req_tile, epoch, ordinal, first});
        last_tile = req_tile;
        run_open = 1'b1;
      end
      if (tex_valid && tex_ready) begin
        request_t request;
        if (order.size() == 0) $fatal(1, "fbcd_rate_probe: a quad returned with no request waiting");
        request = order.pop_front();
        if (request.first)
          $fdisplay(trace, "m %0d %0d %0d %0.3f %0d", request.epoch, request.ordinal, cycle + 1, $realtime, request.tile);
      end

      // allocation to valid, and valid to the first quad read of each tile
      if (done_valid) begin
        $fdisplay(trace, "t %0d %0d %0d %0d", alloc_tile[done_slot], done_slot, alloc_cycle[done_slot], cycle + 1);
        valid_unread[done_slot] = 1'b1;
      end
      if (rd_valid && valid_unread[rd_slot]) begin
        $fdisplay(trace, "r %0d %0d", rd_slot, cycle + 1);
        valid_unread[rd_slot] = 1'b0;
      end
      if (miss_go) begin
        alloc_cycle[new_slot] = cycle + 1;
        alloc_tile[new_slot] = in_tile;
      end
    end
  end

  // fabric clock: one line a cycle, stamped with the count of core edges before it
  always @(posedge aclk) begin
    if (axi_arvalid && axi_arready) read_bursts++;
    if (axi_rvalid && axi_rready && axi_rlast) read_bursts--;
    $fdisplay(trace, "a %0d %0d %0d %0d %0d %0.3f", cycle, axi_rvalid && axi_rready, axi_arvalid && axi_arready, read_bursts,
              axi_rvalid && axi_rready && axi_rlast, $realtime);
  end

endmodule

bind fbcd fbcd_rate_probe u_rate_probe (
  .clk             (clk),
  .aclk            (aclk),
  .rst             (rst),
  .req_valid       (req_valid),
  .req_ready       (req_ready),
  .req_kind        (req_kind),
  .req_tile        (req_data[19:0]),
  .tex_valid       (tex_valid),
  .tex_ready       (tex_ready),
  .axi_arvalid     (axi_arvalid),
  .axi_arready     (axi_arready),
  .axi_rvalid      (axi_rvalid),
  .axi_rready      (axi_rready),
  .axi_rlast       (axi_rlast),
  .miss_go         (u_req.miss_go),
  .new_slot        (u_req.new_slot),
  .in_tile         (u_req.in_tile),
  .queue_full      (u_req.queue_full),
  .queue_count     (u_req.queue_count),
  .head_valid      (u_req.head_valid),
  .filling         (u_req.filling),
  .head_slot       (u_req.head_slot),
  .done_valid      (done_valid),
  .done_slot       (done_slot),
  .rd_valid        (rd_valid),
  .rd_slot         (rd_slot),
  .hdr_state       (u_hdr.state),
  .job_valid       (job_valid),
  .line_valid      (line_valid),
  .line_ready      (line_ready),
  .job_state       (u_fetch.job_state_q),
  .tile_fits       (u_fetch.tile_fits),
  .issue_active    (u_fetch.issue_active_q),
  .cmd_count       (u_fetch.cmd_count),
  .cmd_push        (u_fetch.cmd_push),
  .cmd_read_pointer (u_fetch.cmd_rptr),
  .alloc_pointer   (u_fetch.alloc_q),
  .release_pointer (u_fetch.release_q),
  .written_pointer (u_fetch.written_q),
  .fabric_pointer  (u_axi.wptr_q),
  .advance         (advance),
  .hold_request    (hold_request),
  .job_active      ({gen_lane[3].u_lane.u_recon.job_active, gen_lane[2].u_lane.u_recon.job_active,
                     gen_lane[1].u_lane.u_recon.job_active, gen_lane[0].u_lane.u_recon.job_active}),
  .job_start       (round_start & {gen_lane[3].u_lane.start_waiting, gen_lane[2].u_lane.start_waiting,
                                   gen_lane[1].u_lane.start_waiting, gen_lane[0].u_lane.start_waiting}),
  .residual_pop    ({gen_lane[3].u_lane.u_recon.residual_pop, gen_lane[2].u_lane.u_recon.residual_pop,
                     gen_lane[1].u_lane.u_recon.residual_pop, gen_lane[0].u_lane.u_recon.residual_pop}),
  .payload_late    ((u_fetch.pword_valid && !u_fetch.pword_avail) ? 4'(1 << u_dispatch.request_lane_q) : 4'd0),
  .header_read     (u_fetch.hword_take),
  .quad3_word      (u_fetch.alloc_q + {1'b0, u_fetch.quad_offset[3]})
);
