// Unit testbench of the request unit with the configuration registers and the tile buffer
module tb_req #(
  parameter int DEPTH = 320
);

  timeunit 1ns;
  timeprecision 100ps;

  localparam int N = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  // request unit
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_kind = 1'b0;
  logic [43:0]  req_data = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b1;
  logic [127:0] tex_data;
  logic         tex_error;
  logic         cfg_write;
  logic [3:0]   cfg_reg;
  logic [39:0]  cfg_value;
  logic         cache_invalidate;
  logic         alloc_valid;
  logic         alloc_ready = 1'b1;
  logic [19:0]  alloc_tile;
  logic [2:0]   alloc_slot;
  logic         done_valid = 1'b0;
  logic [2:0]   done_slot = '0;
  logic         done_error = 1'b0;
  logic         rd_valid;
  logic [2:0]   rd_slot;
  logic [2:0]   rd_qx;
  logic [2:0]   rd_qy;
  logic [127:0] rd_data;
  logic         scan_en = 1'b0;
  logic         line_pending = 1'b0;

  logic [39:6]  header_base;
  logic [39:6]  payload_base;
  logic [9:0]   tile_pitch;
  logic [1:0]   quant_mode;

  logic [N-1:0]       wr_valid = '0;
  logic [N-1:0][2:0]  wr_bank = '0;
  logic [N-1:0][6:0]  wr_addr = '0;
  logic [N-1:0][63:0] wr_data = '0;

  fbcd_req #(.REQUEST_QUEUE_DEPTH(DEPTH)) u_req (.*);
  fbcd_cfg u_cfg (.*);
  fbcd_tbuf #(.NUM_DECODERS(N)) u_tbuf (.*);

  // test pixels
  function automatic logic [31:0] pixel(input logic [19:0] tile, input int x, input int y);
    logic [31:0] h;
    h = {12'(0), tile} * 32'd2654435761 + 32'(x) * 32'd40503 + 32'(y) * 32'd977 + 32'd12345;
    return h ^ (h >> 13);
  endfunction

  function automatic logic [127:0] quad(input logic [19:0] tile, input logic [2:0] qx, input logic [2:0] qy);
    int x;
    int y;
    x = 2 * int'(qx);
    y = 2 * int'(qy);
    return {pixel(tile, x + 1, y + 1), pixel(tile, x, y + 1), pixel(tile, x + 1, y), pixel(tile, x, y)};
  endfunction

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // knobs
  int valid_pct = 100;
  int ready_pct = 100;
  int alloc_pct = 100;
  int fill_min = 30;
  int fill_max = 30;
  bit bad_tile [logic [19:0]];
  int bad_once [logic [19:0]];

  // requests to send
  typedef struct {
    logic        kind;
    logic [43:0] data;
    int          error;
  } item_t;

  item_t send_q[$];

  function automatic void texture(input logic [19:0] tile, input logic [2:0] qx, input logic [2:0] qy,
                                  input int error = -1);
    item_t item;
    item.kind = 1'b0;
    item.data = {18'h2a5a5, qy, qx, tile};
    item.error = error;
    send_q.push_back(item);
  endfunction

  function automatic void packet(input logic [3:0] number, input logic [39:0] value);
    item_t item;
    item.kind = 1'b1;
    item.data = {number, value};
    item.error = 0;
    send_q.push_back(item);
  endfunction

  // expected returns
  typedef struct {
    logic [19:0] tile;
    logic [2:0]  qx;
    logic [2:0]  qy;
    int          error;
    int          taken;
    bit          timed;
  } expect_t;

  expect_t expect_q[$];

  // model of the directory, for the hit latency rule
  logic [19:0] model_tile [8];
  bit          model_valid [8];
  bit          model_filling [8];

  function automatic bit valid_in_directory(input logic [19:0] tile);
    for (int s = 0; s < 8; s++) begin
      if (model_valid[s] && model_tile[s] == tile) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // fills in flight
  typedef struct {
    logic [2:0]  slot;
    logic [19:0] tile;
    int          due;
    bit          error;
  } fill_t;

  fill_t fill_q[$];
  int    alloc_count = 0;
  int    alloc_log [$];
  int    taken_count = 0;
  int    returned = 0;
  int    latency_max = 0;
  int    latency_checked = 0;
  int    last_return = 0;
  int    return_cycle [int];
  int    same_edge_keeps = 0;
  int    packet_taken = -1;
  int    invalidations = 0;
  int    refill_run = 0;
  int    refill_max = 0;
  int    refill_staged = 0;
  int    offered_after_reset = 0;

  // monitor on the rising edge, before the design updates
  bit rst_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    rst_seen <= rst;
    if (rst) begin
      if (rst_seen && (req_ready || tex_valid)) begin
        fail("req_ready or tex_valid in reset");
      end
      if (rst_seen && (u_req.head_valid || u_req.queue_count != 0)) begin
        fail("queue not empty in reset");
      end
    end else begin
      if (rst_seen && req_valid) begin
        offered_after_reset++;
      end
      if (u_req.head_load && u_req.queue_more && u_req.next_staged) begin
        refill_staged++;
      end
      if (u_req.head_load && u_req.queue_more) begin
        refill_run++;
        if (refill_run > refill_max) begin
          refill_max = refill_run;
        end
      end else begin
        refill_run = 0;
      end
      if ($isunknown({req_ready, tex_valid, tex_error, alloc_valid, rd_valid, cfg_write, cache_invalidate})) begin
        fail("unknown control output");
      end
      if (req_valid && req_ready) begin
        if (packet_taken >= 0) begin
          fail("request taken while a packet waits");
        end
        if (req_kind) begin
          packet_taken = cycle;
        end else begin
          expect_t e;
          e.tile = req_data[19:0];
          e.qx = req_data[22:20];
          e.qy = req_data[25:23];
          e.error = send_q[0].error >= 0 ? send_q[0].error : int'(bad_tile.exists(e.tile));
          e.taken = cycle;
          e.timed = expect_q.size() == 0 && tex_ready && ready_pct == 100 && valid_in_directory(e.tile);
          expect_q.push_back(e);
          taken_count++;
        end
        void'(send_q.pop_front());
      end
      if (cache_invalidate) begin
        if (packet_taken < 0) begin
          fail("invalidation without a packet");
        end
        if (expect_q.size() != 0 || fill_q.size() != 0) begin
          fail("packet applied before the queue and the fills drained");
        end
        packet_taken = -1;
        invalidations++;
        for (int s = 0; s < 8; s++) begin
          model_valid[s] = 1'b0;
        end
      end
      if (tex_valid && tex_ready) begin
        if (expect_q.size() == 0) begin
          fail("quad without a request");
        end else begin
          expect_t e;
          e = expect_q.pop_front();
          if (tex_error !== e.error[0]) begin
            fail($sformatf("tile %05x quad %0d,%0d: tex_error %b", e.tile, e.qx, e.qy, tex_error));
          end else if (tex_data !== (e.error != 0 ? 128'd0 : quad(e.tile, e.qx, e.qy))) begin
            fail($sformatf("tile %05x quad %0d,%0d: wrong data", e.tile, e.qx, e.qy));
          end
          if (e.timed) begin
            latency_checked++;
            if (cycle - e.taken > latency_max) begin
              latency_max = cycle - e.taken;
            end
            if (cycle - e.taken > 5) begin
              fail($sformatf("hit on tex_valid %0d edges after the edge that took it", cycle - e.taken));
            end
          end
          return_cycle[returned] = cycle;
          returned++;
          last_return = cycle;
        end
      end
      if (alloc_valid && alloc_ready) begin
        fill_t f;
        if (model_filling[alloc_slot]) begin
          fail($sformatf("slot %0d allocated while filling", alloc_slot));
        end
        for (int s = 0; s < 8; s++) begin
          if (model_filling[s] && model_tile[s] == alloc_tile) begin
            fail($sformatf("tile %05x fetched twice", alloc_tile));
          end
        end
        f.slot = alloc_slot;
        f.tile = alloc_tile;
        f.due = cycle + fill_min + int'($urandom_range(fill_max - fill_min));
        f.error = bad_tile.exists(alloc_tile);
        if (bad_once.exists(alloc_tile) && bad_once[alloc_tile] > 0) begin
          f.error = 1'b1;
          bad_once[alloc_tile]--;
        end
        fill_q.push_back(f);
        model_tile[alloc_slot] = alloc_tile;
        model_valid[alloc_slot] = 1'b0;
        model_filling[alloc_slot] = 1'b1;
        alloc_count++;
        alloc_log.push_back(int'(alloc_slot));
      end
      if (u_req.count_inc != 0 && (u_req.count_inc & u_req.count_dec) == u_req.count_inc) begin
        for (int s = 0; s < 8; s++) begin
          if (u_req.count_inc[s] && u_req.count[s] == 1) begin
            same_edge_keeps++;
          end
        end
      end
    end
  end

  // request and texel drivers on the falling edge
  always @(negedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
    end else begin
      if (send_q.size() != 0 && (req_valid || int'($urandom_range(99)) < valid_pct)) begin
        req_valid <= 1'b1;
        req_kind <= send_q[0].kind;
        req_data <= send_q[0].data;
      end else begin
        req_valid <= 1'b0;
      end
    end
    tex_ready <= int'($urandom_range(99)) < ready_pct;
    alloc_ready <= int'($urandom_range(99)) < alloc_pct;
  end

  // stand-in for the header cache, fetch and lanes: fills complete in order
  int write_index = -1;

  always @(negedge clk) begin
    wr_valid <= '0;
    done_valid <= 1'b0;
    if (rst) begin
      write_index = -1;
    end else if (fill_q.size() != 0 && cycle >= fill_q[0].due) begin
      if (fill_q[0].error || write_index == 31) begin
        done_valid <= 1'b1;
        done_slot <= fill_q[0].slot;
        done_error <= fill_q[0].error;
        model_filling[fill_q[0].slot] = 1'b0;
        model_valid[fill_q[0].slot] = !fill_q[0].error;
        void'(fill_q.pop_front());
        write_index = -1;
      end else begin
        write_index++;
        for (int d = 0; d < 4; d++) begin
          int q;
          int y;
          int x;
          q = write_index / 8;
          y = write_index % 8;
          x = 2 * d;
          wr_valid[d] <= 1'b1;
          wr_bank[d] <= {y[0], x[2:1]};
          wr_addr[d] <= {fill_q[0].slot, q[1:0], y[2:1]};
          wr_data[d] <= {pixel(fill_q[0].tile, 8 * (q % 2) + x + 1, 8 * (q / 2) + y),
                         pixel(fill_q[0].tile, 8 * (q % 2) + x, 8 * (q / 2) + y)};
        end
      end
    end
  end

  task automatic drain(input int limit = 20000);
    int start;
    start = cycle;
    while ((send_q.size() != 0 || expect_q.size() != 0 || fill_q.size() != 0) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("no progress: %0d to send, %0d to return", send_q.size(), expect_q.size()));
    end
    repeat (4) @(posedge clk);
  endtask

  // Reset is released just after a rising edge, so that a request queued
  // before the release is offered on the first edge out of reset.
  task automatic reset_enter();
    @(negedge clk);
    rst = 1'b1;
    repeat (6) @(posedge clk);
    send_q.delete();
    expect_q.delete();
    fill_q.delete();
    packet_taken = -1;
    for (int s = 0; s < 8; s++) begin
      model_valid[s] = 1'b0;
      model_filling[s] = 1'b0;
    end
  endtask

  task automatic reset_leave();
    @(posedge clk);
    #0.5;
    rst = 1'b0;
  endtask

  task automatic reset_all();
    reset_enter();
    reset_leave();
  endtask

  // slot of a tile in the directory, or -1
  function automatic int slot_of(input logic [19:0] tile);
    for (int s = 0; s < 8; s++) begin
      if (u_req.present[s] && u_req.tag[s] == tile) begin
        return s;
      end
    end
    return -1;
  endfunction

  initial begin
    int first_alloc;
    int start;
    int taken_before;
    int slot;
    int sum;

    reset_all();

    // lowest empty slots first, then round robin after the last allocated
    for (int t = 0; t < 8; t++) begin
      texture(20'h100 + 20'(t), 3'(t), 3'(7 - t));
      drain();
    end
    for (int t = 0; t < 8; t++) begin
      if (alloc_log[t] != t) begin
        fail($sformatf("allocation %0d went to slot %0d", t, alloc_log[t]));
      end
    end
    texture(20'h100 + 20'd3, 3'd1, 3'd2);
    drain();
    texture(20'h200, 3'd0, 3'd0);
    drain();
    texture(20'h201, 3'd0, 3'd0);
    drain();
    if (alloc_count != 10 || alloc_log[8] != 0 || alloc_log[9] != 1) begin
      fail($sformatf("round robin: %0d allocations, last slots %0d %0d", alloc_count, alloc_log[8], alloc_log[9]));
    end

    // single hits at random spacing
    for (int r = 0; r < 40; r++) begin
      texture(20'h102 + 20'(r % 6), 3'(r), 3'(r / 8));
      repeat (1 + $urandom_range(7)) @(posedge clk);
    end
    drain();

    // back-to-back hits at one quad a cycle
    taken_before = returned;
    for (int r = 0; r < 64; r++) begin
      texture(20'h102 + 20'(r % 6), 3'(r), 3'(r / 8));
    end
    for (int r = 0; r < 16; r++) begin
      texture(20'h105, 3'(r), 3'(r + 3));
    end
    first_alloc = alloc_count;
    drain();
    if (alloc_count != first_alloc) begin
      fail("hits were fetched again");
    end
    start = return_cycle[taken_before];
    $display("%0d back-to-back hits returned in %0d cycles", returned - taken_before, last_return - start + 1);
    if (last_return - start + 1 != returned - taken_before) begin
      fail("back-to-back hits below one quad a cycle");
    end
    $display("same-edge hit kept its slot %0d times", same_edge_keeps);
    if (same_edge_keeps == 0) begin
      fail("same-edge hit not exercised");
    end

    // hits into an empty queue, each written to the head register directly
    taken_before = latency_checked;
    for (int r = 0; r < 24; r++) begin
      texture(20'h102 + 20'(r % 6), 3'(r), 3'(r / 3));
      drain();
    end
    $display("hit latency %0d edges over %0d timed requests", latency_max, latency_checked);
    if (latency_checked - taken_before != 24 || latency_max != 5) begin
      fail("hit latency into an empty queue not measured at 5 edges");
    end

    // A backlog behind a stopped output drains at one quad a cycle while new
    // hits arrive, so the head refills from the entries on every cycle.
    ready_pct = 0;
    for (int r = 0; r < 160; r++) begin
      texture(20'h102 + 20'(r % 6), 3'(r), 3'(r / 8));
    end
    repeat (130) @(posedge clk);
    taken_before = returned;
    refill_max = 0;
    ready_pct = 100;
    drain();
    start = return_cycle[taken_before];
    $display("backlog of %0d hits returned in %0d cycles, head refilled from the entries %0d cycles in a row",
             returned - taken_before, last_return - start + 1, refill_max);
    if (last_return - start + 1 != returned - taken_before || refill_max < 150) begin
      fail("head register did not refill on every cycle");
    end

    // The entry behind a waiting head can still be in the write stage when the
    // head issues. The stopped output is released for one cycle at each offset
    // from the request that joins the head.
    refill_staged = 0;
    for (int d = 0; d < 6; d++) begin
      ready_pct = 0;
      for (int r = 0; r < 5; r++) begin
        texture(20'h102 + 20'(r), 3'(r), 3'(d));
      end
      repeat (20) @(posedge clk);
      texture(20'h103, 3'(d), 3'd7);
      repeat (d) @(posedge clk);
      ready_pct = 100;
      @(posedge clk);
      ready_pct = 0;
      repeat (20) @(posedge clk);
      ready_pct = 100;
      drain();
    end
    $display("head loaded from the write stage %0d times", refill_staged);
    if (refill_staged == 0) begin
      fail("head never loaded from the write stage");
    end

    // two requests on a filling tile are fetched once
    first_alloc = alloc_count;
    fill_min = 200;
    fill_max = 200;
    texture(20'h300, 3'd5, 3'd5);
    texture(20'h300, 3'd6, 3'd1);
    drain();
    if (alloc_count != first_alloc + 1) begin
      fail("a filling tile was fetched twice");
    end

    // an error tile leaves the directory at once and serves its own requests
    fill_min = 60;
    fill_max = 60;
    bad_once[20'h400] = 1;
    ready_pct = 0;
    texture(20'h400, 3'd1, 3'd1, 1);
    texture(20'h400, 3'd2, 3'd2, 1);
    wait (done_valid);
    repeat (3) @(posedge clk);
    first_alloc = alloc_count;
    texture(20'h400, 3'd3, 3'd3, 0);
    repeat (100) @(posedge clk);
    ready_pct = 100;
    drain();
    if (alloc_count != first_alloc + 1) begin
      fail("an error tile was not fetched again");
    end

    // no free slot: eight tiles filling stop the port, and a ninth request
    // taken on the edge that allocates the last slot waits in the port register
    ready_pct = 0;
    fill_min = 300;
    fill_max = 300;
    for (int t = 0; t < 9; t++) begin
      texture(20'h500 + 20'(t), 3'd0, 3'd0);
    end
    repeat (100) @(posedge clk);
    if (taken_count != returned + 9 || req_ready) begin
      fail($sformatf("%0d requests taken with every slot busy", taken_count - returned));
    end
    ready_pct = 100;
    drain();
    fill_min = 30;
    fill_max = 30;

    // A full queue of one valid tile behind a stopped output: the queue, four
    // output credits, the port register and the skid entry are taken.
    texture(20'h501, 3'd0, 3'd0);
    drain();
    ready_pct = 0;
    taken_before = taken_count;
    for (int r = 0; r < DEPTH + 16; r++) begin
      texture(20'h501, 3'(r), 3'(r / 8));
    end
    repeat (DEPTH + 100) @(posedge clk);
    $display("%0d requests taken into a stopped output at depth %0d", taken_count - taken_before, DEPTH);
    slot = slot_of(20'h501);
    if (taken_count - taken_before != DEPTH + 6 || req_ready) begin
      fail("queue limit");
    end
    if (u_req.queue_count != DEPTH || !u_req.queue_full || slot < 0 || u_req.count[slot] != DEPTH
        || u_req.used != 4) begin
      fail($sformatf("full queue: count %0d, slot count %0d, credits %0d", u_req.queue_count,
                     slot < 0 ? -1 : int'(u_req.count[slot]), u_req.used));
    end
    ready_pct = 100;
    drain();

    // a packet waits for the queue and the fills, then applies and invalidates
    ready_pct = 0;
    texture(20'h501, 3'd1, 3'd1);
    texture(20'h600, 3'd1, 3'd1);
    packet(4'd3, 40'h3);
    texture(20'h501, 3'd2, 3'd2);
    repeat (100) @(posedge clk);
    if (quant_mode != 2'd0 || send_q.size() != 1) begin
      fail("packet applied early or a request passed it");
    end
    ready_pct = 100;
    first_alloc = alloc_count;
    drain();
    if (quant_mode != 2'd3 || alloc_count != first_alloc + 1) begin
      fail("packet not applied, or the directory kept a tile");
    end
    packet(4'd0, 40'hab_cdef_1234);
    packet(4'd1, 40'h12_3456_78ff);
    packet(4'd2, 40'hff_ffff_f3c5);
    packet(4'd9, 40'hff_ffff_ffff);
    drain();
    if (header_base != 34'(40'hab_cdef_1234 >> 6) || payload_base != 34'(40'h12_3456_78ff >> 6)
        || tile_pitch != 10'h3c5 || quant_mode != 2'd3 || invalidations != 5) begin
      fail("configuration registers");
    end

    // a full queue over eight distinct tiles, all filling
    fill_min = 3000;
    fill_max = 3000;
    taken_before = taken_count;
    first_alloc = alloc_count;
    for (int r = 0; r < DEPTH - 1; r++) begin
      texture(20'h520 + 20'(r * 7 / (DEPTH - 1)), 3'(r), 3'(r / 8));
    end
    for (int r = 0; r < 3; r++) begin
      texture(20'h527, 3'(r), 3'd7);
    end
    repeat (DEPTH + 100) @(posedge clk);
    sum = 0;
    for (int s = 0; s < 8; s++) begin
      sum += int'(u_req.count[s]);
      if (u_req.count[s] == 0 || !u_req.filling[s]) begin
        fail($sformatf("slot %0d not counted or not filling in a full queue", s));
      end
    end
    $display("%0d requests taken over eight filling tiles", taken_count - taken_before);
    if (taken_count - taken_before != DEPTH + 1 || u_req.queue_count != DEPTH || sum != DEPTH
        || alloc_count != first_alloc + 8 || req_ready) begin
      fail($sformatf("eight tiles: %0d taken, counts add to %0d", taken_count - taken_before, sum));
    end
    drain();
    fill_min = 30;
    fill_max = 30;

    // a packet behind a full queue waits for every quad, and requests behind
    // it wait too
    texture(20'h501, 3'd0, 3'd0);
    drain();
    ready_pct = 0;
    taken_before = taken_count;
    for (int r = 0; r < DEPTH + 4; r++) begin
      texture(20'h501, 3'(r), 3'(r / 8));
    end
    packet(4'd3, 40'h1);
    texture(20'h501, 3'd1, 3'd1);
    texture(20'h501, 3'd2, 3'd2);
    repeat (DEPTH + 100) @(posedge clk);
    if (taken_count - taken_before != DEPTH + 4 || packet_taken < 0 || send_q.size() != 2
        || u_req.queue_count != DEPTH || quant_mode != 2'd3) begin
      fail($sformatf("packet behind a full queue: %0d taken, packet at %0d, %0d to send, count %0d, mode %0d",
                     taken_count - taken_before, packet_taken, send_q.size(), u_req.queue_count, quant_mode));
    end
    first_alloc = alloc_count;
    taken_before = returned;
    ready_pct = 100;
    drain();
    if (quant_mode != 2'd1 || alloc_count != first_alloc + 1 || returned - taken_before != DEPTH + 6) begin
      fail("packet behind a full queue not applied in order");
    end
    // a core reset with a full queue, then a request on the first edge
    texture(20'h501, 3'd0, 3'd0);
    drain();
    ready_pct = 0;
    for (int r = 0; r < DEPTH + 16; r++) begin
      texture(20'h501, 3'(r), 3'(r / 8));
    end
    repeat (DEPTH + 100) @(posedge clk);
    if (u_req.queue_count != DEPTH) begin
      fail("queue not full before the reset");
    end
    reset_enter();
    ready_pct = 100;
    offered_after_reset = 0;
    first_alloc = alloc_count;
    texture(20'h501, 3'd6, 3'd5);
    reset_leave();
    drain();
    if (offered_after_reset != 1 || alloc_count != first_alloc + 1 || expect_q.size() != 0) begin
      fail("request on the first edge after a reset with a full queue");
    end

    // a tile error with a full queue: the queued requests return errors, and
    // the two still in the port register and the skid entry fetch it again
    fill_min = 1000;
    fill_max = 1000;
    bad_once[20'h540] = 1;
    taken_before = taken_count;
    for (int r = 0; r < DEPTH; r++) begin
      texture(20'h540, 3'(r), 3'(r / 8), 1);
    end
    texture(20'h540, 3'd1, 3'd2, 0);
    texture(20'h540, 3'd3, 3'd4, 0);
    repeat (DEPTH + 100) @(posedge clk);
    first_alloc = alloc_count;
    if (taken_count - taken_before != DEPTH + 2 || u_req.queue_count != DEPTH || req_ready) begin
      fail("tile error: queue not full");
    end
    fill_min = 30;
    fill_max = 30;
    drain();
    if (alloc_count != first_alloc + 1) begin
      fail("an error tile with a full queue was not fetched again");
    end

    // random traffic
    valid_pct = 60;
    ready_pct = 70;
    alloc_pct = 50;
    fill_min = 20;
    fill_max = 250;
    bad_tile[20'h7_0003] = 1'b1;
    bad_tile[20'h7_0011] = 1'b1;
    for (int r = 0; r < 1500; r++) begin
      if (r % 500 == 499) begin
        packet(4'd3, 40'(r % 4));
      end
      texture(20'h7_0000 + 20'($urandom_range(19)), 3'($urandom), 3'($urandom));
    end
    drain(1000000);

    // core reset in mid-traffic, then a request on the first edge
    for (int r = 0; r < 200; r++) begin
      texture(20'h8_0000 + 20'($urandom_range(11)), 3'($urandom), 3'($urandom));
    end
    repeat (300) @(posedge clk);
    reset_all();
    if (quant_mode != 2'd0) begin
      fail("configuration survived the reset");
    end
    valid_pct = 100;
    ready_pct = 100;
    texture(20'h9_0000, 3'd2, 3'd3);
    drain();

    $display("%0d requests taken, %0d returned, %0d fills", taken_count, returned, alloc_count);
    if (errors == 0) begin
      $display("PASS tb_req");
    end else begin
      $display("FAIL tb_req: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL tb_req: time-out");
    $finish;
  end

endmodule
