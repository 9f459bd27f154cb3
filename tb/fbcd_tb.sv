// FBCD top-level testbench
`timescale 1ns / 1ps
module fbcd_tb;

  import fbcd_tb_pkg::*;
  import fbcd_ref_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam longint PROGRESS_CYCLES = 20000;
  localparam longint HIT_CYCLES = 7;
  localparam int OFFER_CYCLES = 30000;
  localparam int CASE_WORDS = 1 << 18;
  localparam int CASE_LINES = 1 << 16;
  localparam real DECODE_PIXELS_PER_CYCLE = 4.0;
  localparam int unsigned REPLACE_FIRST = 1024;

  // Request queue, from the interface document (The tile directory and the header cache). With
  // tex_ready at 0 and the tile valid, the queue, the texel output, the port register and the skid
  // register take 294 requests before req_ready falls.
  localparam int QUEUE_ENTRIES = 288;
  localparam int OUTPUT_QUADS = 4;
  localparam int TAKEN_WITH_READY_LOW = 294;

  // Clocks and resets

  localparam longint FABRIC_PHASE_PS = 377;
  localparam longint FABRIC_HALF_PS = 833;
  localparam longint EDGE_GAP_PS = 15;

  real period_ns;
  longint period_ps;
  real core_mhz;
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic arst_n = 1'b0;

  // Edge n of clk, counted from 1 at the first rise. The edges are placed in whole ps from time 0,
  // because a half period such as 555.5 ps would be rounded on every edge and drift from the period.
  function automatic longint clk_edge_ps(longint n);
    return n * period_ps / 2;
  endfunction

  // Edge n of aclk. 1.666 ns against 1.176 ns is 17 to 12, so a phase of 377 ps keeps every aclk edge
  // at least 15 ps from a clk edge. At other core periods the edges drift through each other, and an
  // aclk edge that would come closer is moved to 15 ps from the clk edge, so that the two clocks never
  // share a time step and the order of their processes never decides a result.
  function automatic longint aclk_edge_ps(longint n);
    longint moment = FABRIC_PHASE_PS + n * FABRIC_HALF_PS;
    longint earlier = clk_edge_ps(2 * moment / period_ps);
    longint later = clk_edge_ps(2 * moment / period_ps + 1);
    if (moment - earlier < EDGE_GAP_PS) return earlier + EDGE_GAP_PS;
    if (later - moment < EDGE_GAP_PS) return later - EDGE_GAP_PS;
    return moment;
  endfunction

  // The period is given to the picosecond, so the core clock is its inverse rounded to a whole MHz
  // (850 MHz at 1.176 ns), and the rates are counted at that clock.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    period_ps = longint'($floor(1000.0 * period_ns + 0.5));
    core_mhz = $floor(1000.0 / period_ns + 0.5);
    fork
      for (longint n = 1; ; n++) begin
        #((clk_edge_ps(n) - clk_edge_ps(n - 1)) / 1000.0);
        clk = ~clk;
      end
      begin
        automatic longint last = 0;
        for (longint n = 1; ; n++) begin
          #((aclk_edge_ps(n) - last) / 1000.0);
          last = aclk_edge_ps(n);
          aclk = ~aclk;
        end
      end
    join_none
  end

  // Design

  logic         req_valid = 1'b0;
  logic         req_ready;
  logic         req_kind = 1'b0;
  logic [43:0]  req_data = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b0;
  logic [127:0] tex_data;
  logic         tex_error;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arid;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_arlock;
  logic [3:0]   axi_arqos;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   axi_rid;
  logic [7:0]   scan_out;

  fbcd dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .arst_n      (arst_n),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_kind    (req_kind),
    .req_data    (req_data),
    .tex_valid   (tex_valid),
    .tex_ready   (tex_ready),
    .tex_data    (tex_data),
    .tex_error   (tex_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arid    (axi_arid),
    .axi_arcache (axi_arcache),
    .axi_arprot  (axi_arprot),
    .axi_arlock  (axi_arlock),
    .axi_arqos   (axi_arqos),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rid     (axi_rid),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  fbcd_axi_memory u_memory (
    .aclk    (aclk),
    .arst_n  (arst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rid     (axi_rid)
  );

  fbcd_axi_monitor u_axi_monitor (
    .aclk    (aclk),
    .arst_n  (arst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arid    (axi_arid),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arlock  (axi_arlock),
    .arqos   (axi_arqos),
    .rready  (axi_rready)
  );

  // Scoreboard state

  typedef struct packed {
    bit        kind;
    bit [43:0] data;
    bit        probe;
    int        mark;
  } request_t;

  typedef struct {
    int unsigned tile;
    int          qx;
    int          qy;
    quad_t       quad;
    bit [63:0]   header;
    bit          lenient;
    bit          probe;
    int          mark;
    longint      taken;
    int          serial;
  } expect_t;

  request_t request_queue [$];
  request_t offer = '0;
  bit offer_valid = 1'b0;
  int offer_age = 0;
  expect_t expect_queue [$];

  longint cycle = 0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_was_low = 1'b1;
  int fabric_low_edges = 0;
  int barrier_left = 0;
  int serial = 0;
  int requests_taken = 0;
  int requests_lost = 0;
  int quads_returned = 0;
  int error_quads = 0;
  int lenient_errors = 0;
  int core_resets = 0;
  int fabric_resets = 0;

  // configuration packets taken, the texture requests ahead of the last one, and the time at which
  // the first texture request behind it was taken
  int packets_taken = 0;
  int packet_ahead = 0;
  real packet_follow_ns = 0.0;

  // traffic shaping, set by the tests
  int ready_percent = 100;
  bit ready_low = 1'b0;
  int gap_percent = 0;

  // hit probes
  bit probe_waiting = 1'b0;
  longint probe_cycle = 0;
  bit probe_ok = 1'b0;
  int probes = 0;
  expect_t last_return;
  longint last_return_cycle = 0;
  bit errored_tiles [int unsigned];

  // Tiles and header lines whose fetch a fabric reset may have cut. These are the tiles waiting when
  // arst_n fell, those taken on the next three clk edges, and later requests for the same tiles or
  // header lines while any of them waits.
  int lenient_tiles [int unsigned];
  int lenient_lines [int unsigned];

  // first returns of marked requests, for the throughput windows
  longint mark_cycle [int];
  real mark_time [int];

  // case files
  bit case_mode = 1'b0;
  logic [131:0] case_expect [CASE_LINES];
  int case_next = 0;
  int case_count = 0;

  bit verbose = 1'b0;
  bit tex_stalled = 1'b0;
  logic [128:0] tex_stalled_quad;

  // Core clock edge: port checks, scoreboard and drivers

  always @(posedge clk) begin
    bit lost;
    bit quiet;
    cycle++;

    // core reset window in clk edges, from the fall and from the release
    if (rst_n !== 1'b1) begin
      core_low_edges = core_was_low ? core_low_edges + 1 : 1;
      core_high_edges = 0;
      core_was_low = 1'b1;
    end else begin
      core_high_edges = core_was_low ? 1 : core_high_edges + 1;
      core_was_low = 1'b0;
    end
    fabric_low_edges = arst_n !== 1'b1 ? fabric_low_edges + 1 : 0;
    lost = rst_n !== 1'b1 && core_low_edges <= 3;
    quiet = rst_n !== 1'b1 ? core_low_edges >= 4 : core_high_edges <= 3;

    // ports in and around core reset
    if (quiet)
      assert (req_ready === 1'b0 && tex_valid === 1'b0)
      else bench_fail("req_ready or tex_valid is not 0 in core reset");
    if (!quiet && !lost)
      assert (!$isunknown(req_ready) && !$isunknown(tex_valid))
      else bench_fail("req_ready or tex_valid is unknown");
    if (!quiet && !lost && tex_valid === 1'b1)
      assert (!$isunknown({tex_error, tex_data}) && (!tex_error || tex_data == '0))
      else bench_fail($sformatf("quad with tex_error %b has tex_data %032x", tex_error, tex_data));

    // texel port holds an offered quad
    if (tex_stalled && !lost && !quiet)
      assert (tex_valid === 1'b1 && {tex_error, tex_data} === tex_stalled_quad)
      else bench_fail("tex_valid fell or the quad changed while tex_ready was 0");
    tex_stalled = !lost && !quiet && tex_valid === 1'b1 && tex_ready === 1'b0;
    tex_stalled_quad = {tex_error, tex_data};

    // hit latency
    if (probe_waiting) begin
      assert (tex_valid === 1'b1 || cycle - probe_cycle < HIT_CYCLES)
      else bench_fail($sformatf("a hit on tile %05x taken at clk edge %0d had no quad by the seventh edge", last_return.tile, probe_cycle));
      if (tex_valid === 1'b1) probe_waiting = 1'b0;
    end

    // request port
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      offer_valid = 1'b0;
      requests_taken++;
      if (lost) requests_lost++;
      else if (!quiet) take_request(req_kind, req_data, offer.probe, offer.mark);
    end

    // texel port
    // A quad taken in the first edges of a core reset is dropped with the
    // requests it answers, and from a random start it answers none.
    if (tex_valid === 1'b1 && tex_ready === 1'b1 && !quiet && !lost) check_return(tex_error, tex_data);

    // progress
    if (expect_queue.size() > 0)
      assert (cycle - expect_queue[0].taken <= PROGRESS_CYCLES)
      else bench_fail($sformatf("request %0d for tile %05x was not returned within %0d clk cycles",
                               expect_queue[0].serial, expect_queue[0].tile, PROGRESS_CYCLES));
    offer_age = offer_valid ? offer_age + 1 : 0;
    if (offer_age > OFFER_CYCLES)
      bench_fail($sformatf("a request was offered for %0d clk cycles and not taken", OFFER_CYCLES));

    // the reset has acted by the third edge, so every taken request is lost
    if (lost && core_low_edges == 3) begin
      requests_lost += expect_queue.size();
      expect_queue.delete();
      barrier_left = 0;
      env.applied = '0;
      probe_ok = 1'b0;
      probe_waiting = 1'b0;
      lenient_tiles.delete();
      lenient_lines.delete();
      core_resets++;
    end

    // drivers
    if (!offer_valid && request_queue.size() > 0 && !env.chance(STREAM_READY, gap_percent)) begin
      offer = request_queue.pop_front();
      offer_valid = 1'b1;
    end
    req_valid <= offer_valid;
    req_kind <= offer.kind;
    req_data <= offer.data;
    tex_ready <= !ready_low && (ready_percent >= 100 || env.chance(STREAM_READY, ready_percent));
  end

  function automatic void take_request(bit kind, bit [43:0] data, bit probe, int mark);
    if (barrier_left > 0)
      bench_fail("a request was taken while a configuration packet waited for earlier requests");
    if (kind) begin
      case (data[43:40])
        4'd0: env.applied.header_base = {data[39:6], 6'd0};
        4'd1: env.applied.payload_base = {data[39:6], 6'd0};
        4'd2: env.applied.tile_pitch = data[9:0];
        4'd3: env.applied.quant_mode = data[1:0];
        default: ;
      endcase
      barrier_left = expect_queue.size();
      probe_ok = 1'b0;
      packets_taken++;
      packet_ahead = expect_queue.size();
      packet_follow_ns = -1.0;
    end else begin
      expect_t entry;
      if (packet_follow_ns < 0.0) packet_follow_ns = $realtime;
      entry.tile = 32'(data[19:0]);
      entry.qx = int'(data[22:20]);
      entry.qy = int'(data[25:23]);
      entry.taken = cycle;
      entry.serial = serial++;
      entry.mark = mark;
      entry.probe = probe;
      if (probe) begin
        probe_waiting = 1'b1;
        probe_cycle = cycle;
        probes++;
      end
      if (case_mode) begin
        if (case_next >= case_count) bench_fail("more texture requests than expected quads in the case");
        entry.quad = {case_expect[case_next][128], case_expect[case_next][127:0]};
        case_next++;
      end else begin
        entry.quad = env.expected_quad(entry.tile, entry.qx, entry.qy);
        entry.header = env.read_header(entry.tile);
      end
      entry.lenient = lenient_tiles.exists(entry.tile) || lenient_lines.exists(env.header_line(entry.tile)) ||
                      (fabric_low_edges >= 1 && fabric_low_edges <= 3);
      if (entry.lenient) count_lenient(entry.tile, 1);
      if (verbose)
        $display("%0.3f ns: request %0d taken, tile %05x quad (%0d,%0d), header %016x, expected error %b, lenient %b", $realtime,
                 entry.serial, entry.tile, entry.qx, entry.qy, entry.header, entry.quad.error, entry.lenient);
      expect_queue.push_back(entry);
    end
  endfunction

  function automatic void check_return(logic error, logic [127:0] data);
    expect_t entry;
    bit good;
    bit before_packet = barrier_left > 0;
    if (expect_queue.size() == 0) begin
      bench_fail($sformatf("a quad (error %b, data %032x) was returned with no request waiting", error, data));
      return;
    end
    entry = expect_queue.pop_front();
    if (barrier_left > 0) barrier_left--;
    quads_returned++;
    if (entry.lenient) good = error ? data == '0 : data == entry.quad.data;
    else good = error == entry.quad.error && data == entry.quad.data;
    if (!good) begin
      string allowed = entry.lenient ? " or an error" : "";
      bench_fail($sformatf("request %0d for tile %05x quad (%0d,%0d) returned error %b data %032x, expected error %b data %032x%s (header %016x)",
                           entry.serial, entry.tile, entry.qx, entry.qy, error, data, entry.quad.error, entry.quad.data,
                           allowed, entry.header));
    end
    if (error) begin
      error_quads++;
      errored_tiles[entry.tile] = 1'b1;
    end
    if (entry.lenient) begin
      count_lenient(entry.tile, -1);
      if (error) lenient_errors++;
    end
    if (entry.mark >= 0 && !mark_cycle.exists(entry.mark)) begin
      mark_cycle[entry.mark] = cycle;
      mark_time[entry.mark] = $realtime;
    end
    last_return = entry;
    last_return.quad.error = error;
    last_return_cycle = cycle;

    // A packet taken behind this request applies once it has returned and empties the directory, so
    // the tile is no hit after it.
    probe_ok = !error && !before_packet;
  endfunction

  function automatic void count_lenient(int unsigned tile, int step);
    int unsigned line = env.header_line(tile);
    lenient_tiles[tile] = (lenient_tiles.exists(tile) ? lenient_tiles[tile] : 0) + step;
    lenient_lines[line] = (lenient_lines.exists(line) ? lenient_lines[line] : 0) + step;
    if (lenient_tiles[tile] <= 0) lenient_tiles.delete(tile);
    if (lenient_lines[line] <= 0) lenient_lines.delete(line);
  endfunction

  // Requests

  function automatic void push_texture(int unsigned tile, int qx, int qy, int mark = -1, bit probe = 1'b0);
    request_t request;
    request.kind = 1'b0;
    request.data = {18'(env.draw(STREAM_TEST)), 3'(qy), 3'(qx), 20'(tile)};
    request.probe = probe;
    request.mark = mark;
    request_queue.push_back(request);
  endfunction

  function automatic void push_config(int number, bit [39:0] value);
    request_t request;
    request.kind = 1'b1;
    request.data = {4'(number), value};
    request.probe = 1'b0;
    request.mark = -1;
    request_queue.push_back(request);
  endfunction

  // Bits outside each field are ignored, so they are sent as noise.
  function automatic void push_scene(scene_t scene);
    push_config(0, scene.header_base | 40'(env.draw(STREAM_TEST) & 'h3f));
    push_config(1, scene.payload_base | 40'(env.draw(STREAM_TEST) & 'h3f));
    push_config(2, {30'(env.draw(STREAM_TEST)), scene.tile_pitch});
    push_config(3, {38'(env.draw(STREAM_TEST)), scene.quant_mode});
  endfunction

  // Four quads of a tile, one in each quadrant
  function automatic void push_quadrants(int unsigned tile, int mark = -1);
    for (int q = 0; q < 4; q++)
      push_texture(tile, 4 * (q % 2) + env.below(STREAM_TEST, 4), 4 * (q / 2) + env.below(STREAM_TEST, 4), q == 0 ? mark : -1);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(string what);
    longint start = cycle;
    @(negedge clk);
    while (request_queue.size() > 0 || offer_valid) begin
      if (cycle - start > 200000) bench_fail({"requests not taken: ", what});
      @(negedge clk);
    end
  endtask

  task automatic wait_idle(string what);
    longint start = cycle;
    wait_sent(what);
    while (expect_queue.size() > 0) begin
      if (cycle - start > 200000) bench_fail({"quads not returned: ", what});
      @(negedge clk);
    end
  endtask

  // A hit on the tile of the last returned quad, with nothing waiting and tex_ready at 1. A case that
  // needs the probe fails when the last quad cannot serve as a hit.
  task automatic probe_hit(bit required = 1'b0);
    int saved_percent = ready_percent;
    bit saved_low = ready_low;
    wait_idle("before a hit probe");
    if (!probe_ok) begin
      if (required) bench_fail("no hit probe after the last return, which had an error or a packet behind it");
      return;
    end
    ready_percent = 100;
    ready_low = 1'b0;
    wait_cycles(2);
    push_texture(last_return.tile, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8), -1, 1'b1);
    wait_idle("hit probe");
    ready_percent = saved_percent;
    ready_low = saved_low;
  endtask

  // Full request queue

  // Quads of a tile in raster order from a random first quad, wrapping after the 64th
  function automatic void push_run(int unsigned tile, int count);
    int first = env.below(STREAM_TEST, 64);
    for (int k = 0; k < count; k++) push_texture(tile, (first + k) % 8, (first + k) / 8 % 8);
  endfunction

  task automatic hold_texels();
    ready_low = 1'b1;
    wait_cycles(2);
  endtask

  // Requests taken since start, once neither a request nor an AXI beat has been seen for quiet
  // cycles. The port may take nothing while the tiles of a full queue are still filling.
  task automatic settle_takes(int start, int quiet, output int taken);
    int seen = requests_taken;
    longint beats = env.beats_total;
    int still = 0;
    while (still < quiet) begin
      @(negedge clk);
      if (requests_taken != seen || env.beats_total != beats) begin
        seen = requests_taken;
        beats = env.beats_total;
        still = 0;
      end else begin
        still++;
      end
    end
    taken = requests_taken - start;
  endtask

  // Requests for tile, then for tile + 1, until the next header line is seen on AXI. Returns its
  // entry in the burst log.
  task automatic await_fetch_ahead(int unsigned tile, int since, output int entry);
    entry = -1;
    for (int attempt = 0; attempt < 2 && entry < 0; attempt++) begin
      longint start = cycle;
      push_texture(tile + attempt, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
      while (entry < 0 && cycle - start < 2000) begin
        @(negedge clk);
        entry = env.first_line_fetch(tile + 8, since);
      end
    end
    if (entry < 0) bench_fail($sformatf("the header line of tile %0d was not fetched ahead on lookups of tiles %0d and %0d",
                                        tile + 8, tile, tile + 1));
  endtask

  // The requests just queued must all be taken while the burst at entry is still in flight, or the
  // case has not tested a lookup into a line being fetched.
  task automatic expect_in_flight(int entry, string what);
    wait_sent(what);
    if (env.burst_log[entry].done > 0.0)
      bench_fail($sformatf("%s: the header line at %010x arrived before the lookups behind it were taken", what,
                           env.burst_log[entry].address));
  endtask

  // Resets

  task automatic set_watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        bench_fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
      end
    join_none
  endtask

  // A reset edge on a clock edge would race the flops in the simulator, so each edge is moved 7 ps
  // later when it falls within 3 ps of an edge of either clock.
  function automatic real off_edge(real moment);
    real clk_phase = moment / (period_ns / 2.0);
    real aclk_phase = (moment - 0.377) / 0.833;
    for (int k = 0; k < 3; k++) begin
      if (clk_phase - $floor(clk_phase) < 0.003 / (period_ns / 2.0) || $ceil(clk_phase) - clk_phase < 0.003 / (period_ns / 2.0) ||
          aclk_phase - $floor(aclk_phase) < 0.003 / 0.833 || $ceil(aclk_phase) - aclk_phase < 0.003 / 0.833 ||
          near_moved_aclk_edge(moment)) begin
        moment += 0.007;
        clk_phase = moment / (period_ns / 2.0);
        aclk_phase = (moment - 0.377) / 0.833;
      end
    end
    return moment;
  endfunction

  // The phase above misses an aclk edge that was moved off a clk edge.
  function automatic bit near_moved_aclk_edge(real moment);
    longint at = longint'($floor(1000.0 * moment + 0.5));
    longint first = (at - FABRIC_PHASE_PS) / FABRIC_HALF_PS;
    for (longint n = first; n <= first + 1; n++) begin
      longint moved = aclk_edge_ps(n);
      if (moved != FABRIC_PHASE_PS + n * FABRIC_HALF_PS && moved - at < 3 && at - moved < 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The probe of tile 0 under the reset configuration is queued once the reset has acted, so that it is
  // offered through the release.
  task automatic pulse_core_reset(real length_ns, bit probe);
    real start = off_edge($realtime);
    #(start - $realtime);
    if (verbose) $display("%0.3f ns: core reset for %0.3f ns", $realtime, length_ns);
    rst_n = 1'b0;
    request_queue.delete();
    wait_cycles(5);
    if (probe) push_texture(0, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
    #(off_edge(start + length_ns) - $realtime);
    rst_n = 1'b1;
  endtask

  // A texture request is offered on the first clk edge after the release.
  task automatic pulse_fabric_reset(real length_ns, int tile_after);
    real start = off_edge($realtime);
    real release_time = off_edge(start + length_ns);
    #(start - $realtime);
    if (verbose) $display("%0.3f ns: fabric reset for %0.3f ns", $realtime, length_ns);
    arst_n = 1'b0;
    fabric_resets++;
    foreach (expect_queue[k]) begin
      if (!expect_queue[k].lenient) begin
        expect_queue[k].lenient = 1'b1;
        count_lenient(expect_queue[k].tile, 1);
      end
    end
    #(release_time - 1.5 * period_ns - $realtime);
    @(negedge clk);
    if (tile_after >= 0) push_texture(tile_after, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
    #(release_time - $realtime);
    arst_n = 1'b1;
  endtask

  task automatic power_up(real length_ns);
    real start = $realtime;
    wait_cycles(5);
    push_texture(0, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
    #(off_edge(start + length_ns) - $realtime);
    rst_n = 1'b1;
    arst_n = 1'b1;
  endtask

  // Scenes of memory

  scene_t scene_main;
  scene_t scene_half;
  scene_t scene_wrap;
  scene_t scene_inverted;

  // Tile 0 under the reset configuration reads its header and all four quadrants from address 0.
  // The header's own bytes are then the width codes, so they are chosen to be legal for both.
  function automatic void build_zero_scene();
    bit [63:0] header = 64'h03_32_13_21_11_11_11_11;
    for (int k = 0; k < 8; k++) env.write_byte(40'(k), header[8*k +: 8]);
    for (int k = 8; k < 64; k++) env.write_byte(40'(k), 8'(env.draw(STREAM_DATA)));
  endfunction

  function automatic void make_scenes();
    scene_main.header_base = 40'h10_0000_0040;
    scene_main.payload_base = 40'h20_0000_05c0;
    // A pitch whose two-bit digits take every value 0 to 3 and whose high
    // bits are set, for every step of the fetch unit's shift-and-add offset
    scene_main.tile_pitch = 10'h2d3;
    scene_main.quant_mode = 2'(env.below(STREAM_TEST, 4));
    scene_half.header_base = 40'h30_0000_0000;
    scene_half.payload_base = 40'h40_0000_0000;
    scene_half.tile_pitch = 10'd8;
    scene_half.quant_mode = 2'd1;
    scene_wrap.header_base = 40'hff_ffff_ff80;
    scene_wrap.payload_base = 40'hff_ffff_ef00;
    scene_wrap.tile_pitch = 10'd17;
    scene_wrap.quant_mode = 2'(env.below(STREAM_TEST, 4));
    scene_inverted = scene_main;
    scene_inverted.header_base = 40'h50_0000_0000;
    build_zero_scene();
  endfunction

  // Tiles of the wrap scene that keep clear of the reset configuration's bytes near address 0
  function automatic int unsigned wrap_tile(int k);
    int unsigned tiles [32] = '{0, 1, 2, 3, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 24,
                               25, 26, 27, 28, 29, 30, 31, 32, 33, 34, 35, 36, 37, 38, 39, 40};
    return tiles[k % 32];
  endfunction

  function automatic tile_kind_t mixed_kind(int error_percent);
    int pick = env.below(STREAM_DATA, 100);
    if (pick < error_percent) return tile_kind_t'(TILE_LENGTH_ZERO + env.below(STREAM_DATA, 4));
    pick = env.below(STREAM_DATA, 100);
    return pick < 6 ? TILE_FLAT : pick < 12 ? TILE_FULL : pick < 18 ? TILE_SURPLUS : TILE_RANDOM;
  endfunction

  // Sustained workload

  // The specification's rate at the simulated clock, such as "3,400 Mpixel/s of four pixels a cycle at
  // the 850 MHz core clock"
  function automatic string rate_bound();
    return $sformatf("%s Mpixel/s of four pixels a cycle at the %s MHz core clock",
                     grouped(longint'(DECODE_PIXELS_PER_CYCLE * core_mhz)), grouped(longint'(core_mhz)));
  endfunction

  // thousands separated by commas
  function automatic string grouped(longint value);
    string text = $sformatf("%0d", value);
    for (int k = text.len() - 3; k > 0; k -= 3) text = {text.substr(0, k - 1), ",", text.substr(k, text.len() - 1)};
    return text;
  endfunction

  task automatic run_workload();
    int tiles = 768;
    int first = 128;
    int last = tiles - 64;
    real pixels;
    real cycles;
    real rate;
    for (int t = 0; t < tiles; t++) env.build_tile(scene_half, t, TILE_HALF);
    push_scene(scene_half);
    wait_idle("workload configuration");
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 64) @(negedge clk);
      push_quadrants(t, t);
    end
    wait_idle("workload");
    pixels = 256.0 * (last - first);
    cycles = real'(mark_cycle[last] - mark_cycle[first]);
    $display("workload: tiles %0d to %0d returned their first quad %0.0f clk cycles apart", first, last, cycles);
    rate = pixels * core_mhz / cycles;
    $display("FIGURE decode_mpixel_per_s %0.1f", rate);
    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
      bench_fail($sformatf("decode rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
  endtask

  // Whole-tile reads. The window starts once the first 32 tiles have filled the pipeline and ends 16
  // tiles before the last, so it spans ten header lines, and the run fails when its two halves differ
  // by more than 2% or when fewer than eight header lines were fetched inside it.
  task automatic run_wholetile();
    int unsigned base = 4096;
    int tiles = 128;
    int first = 32;
    int middle = 72;
    int last = 112;
    int mark;
    int previous = -1;
    int window_lines = 0;
    bit [39:0] header_low;
    bit [39:0] header_high;
    real early;
    real late;
    real rate;
    for (int t = 0; t < tiles; t++) env.build_tile(scene_half, base + t, TILE_HALF);
    push_scene(scene_half);
    wait_idle("whole-tile configuration");
    mark = env.burst_log.size();
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 128) @(negedge clk);
      for (int qy = 0; qy < 8; qy++)
        for (int qx = 0; qx < 8; qx++)
          push_texture(base + t, qx, qy, qx == 0 && qy == 0 ? t : -1);
    end
    wait_idle("whole tiles");

    // every header line once, in order and one at a time, and the line fetches inside the window
    for (int line = 0; line < tiles / 8; line++)
      if (env.line_fetches(base + 8 * line, mark) != 1)
        bench_fail($sformatf("whole tiles: the header line of tiles %0d to %0d was fetched %0d times, expected once",
                             base + 8 * line, base + 8 * line + 7, env.line_fetches(base + 8 * line, mark)));
    header_low = env.header_address(env.applied, base);
    header_high = env.header_address(env.applied, base + tiles);
    for (int k = mark; k < env.burst_log.size(); k++) begin
      burst_t burst = env.burst_log[k];
      if (burst.beats != 5'd4 || burst.address < header_low || burst.address >= header_high) continue;
      if (previous >= 0 && (burst.address <= env.burst_log[previous].address || burst.issued < env.burst_log[previous].done))
        bench_fail($sformatf("whole tiles: the header line at %010x was read out of order or while the line at %010x was in flight",
                             burst.address, env.burst_log[previous].address));
      previous = k;
      if (burst.issued >= mark_time[first] && burst.issued < mark_time[last]) window_lines++;
    end

    // rate over the window and its two halves
    early = real'(mark_cycle[middle] - mark_cycle[first]);
    late = real'(mark_cycle[last] - mark_cycle[middle]);
    rate = 256.0 * (last - first) * core_mhz / (early + late);
    $display("whole tiles: tiles %0d to %0d returned their first quad %0.0f clk cycles apart (%0.0f and %0.0f in the halves), %0d header lines fetched inside",
             first, last, early + late, early, late, window_lines);
    $display("FIGURE wholetile_mpixel_per_s %0.1f", rate);
    if (early > 1.02 * late || late > 1.02 * early)
      bench_fail($sformatf("whole tiles: the halves of the window took %0.0f and %0.0f cycles, so the window is not in a steady state", early, late));
    if (window_lines < 8)
      bench_fail($sformatf("whole tiles: only %0d header lines were fetched inside the window", window_lines));
    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
      bench_fail($sformatf("whole-tile rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
  endtask

  // Random traffic: hits, misses, hits behind misses, backpressure and configuration packets

  task automatic run_traffic(bit stress);
    int unsigned main_pool [$];
    int unsigned wrap_pool [$];
    int unsigned recent [4];
    int sent = 0;
    int total = stress ? 1600 : 2400;
    bit wrapped = 1'b0;
    scene_t scene = scene_main;

    for (int t = 0; t < 40; t++) main_pool.push_back(t);
    for (int t = 0; t < 8; t++) begin
      main_pool.push_back(64 + t);
      main_pool.push_back(128 + t);
      main_pool.push_back('h80000 + t);
      main_pool.push_back('hffff8 + t);
    end
    main_pool.push_back('h40123);
    foreach (main_pool[k]) env.build_tile(scene_main, main_pool[k], mixed_kind(4));
    for (int k = 0; k < 32; k++) begin
      wrap_pool.push_back(wrap_tile(k));
      env.build_tile(scene_wrap, wrap_tile(k), mixed_kind(4));
    end
    foreach (recent[k]) recent[k] = main_pool[k];

    ready_percent = stress ? 40 : 80;
    gap_percent = stress ? 30 : 10;
    env.axi_arready_wait = stress ? 60 : 4;
    env.axi_exokay_percent = 10;
    push_scene(scene);

    while (sent < total) begin
      int pick = env.below(STREAM_TEST, 100);
      while (request_queue.size() > 12) @(negedge clk);
      if (pick < 2) begin
        scene.quant_mode = 2'(env.below(STREAM_TEST, 4));
        case (env.below(STREAM_TEST, 3))
          0: begin
            wrapped = !wrapped;
            scene = wrapped ? scene_wrap : scene_main;
            scene.quant_mode = 2'(env.below(STREAM_TEST, 4));
            push_scene(scene);
            foreach (recent[k]) recent[k] = wrapped ? wrap_pool[k] : main_pool[k];
          end
          1: push_config(3, 40'(scene.quant_mode));
          default: push_config(4 + env.below(STREAM_TEST, 12), 40'(env.draw(STREAM_TEST)));
        endcase
      end else if (pick < 5) begin
        probe_hit();
      end else if (pick < 7 && stress) begin
        ready_low = 1'b1;
        wait_cycles(env.below(STREAM_TEST, 400));
        ready_low = 1'b0;
      end else if (pick < 9) begin
        wait_cycles(env.below(STREAM_TEST, 200));
      end else begin
        int unsigned tile;
        int count = 1 + env.below(STREAM_TEST, 4);
        if (env.chance(STREAM_TEST, 50)) tile = recent[env.below(STREAM_TEST, 4)];
        else tile = wrapped ? wrap_pool[env.below(STREAM_TEST, wrap_pool.size())] : main_pool[env.below(STREAM_TEST, main_pool.size())];
        recent[env.below(STREAM_TEST, 4)] = tile;
        repeat (count) push_texture(tile, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        sent += count;
      end
    end
    wait_idle("traffic");
    ready_percent = 100;
    gap_percent = 0;
  endtask

  // Case files, checked against their own expected quads

  logic [128:0] case_image [CASE_WORDS];
  logic [47:0] case_requests [CASE_LINES];

  task automatic run_cases();
    string list;
    string names [$];
    int start = 0;
    if (!$value$plusargs("cases=%s", list) || list.len() == 0) bench_fail("no case files named by +cases=");
    for (int k = 0; k <= list.len(); k++) begin
      if (k == list.len() || list[k] == ",") begin
        if (k > start) names.push_back(list.substr(start, k - 1));
        start = k + 1;
      end
    end
    ready_percent = 75;
    foreach (names[n]) begin
      int words = 0;
      int lines = 0;
      string path = {"tests/cases/", names[n]};

      // files
      foreach (case_image[k]) case_image[k] = {1'b1, 128'd0};
      foreach (case_requests[k]) case_requests[k] = '1;
      foreach (case_expect[k]) case_expect[k] = '1;
      $readmemh({path, ".mem"}, case_image);
      $readmemh({path, ".req"}, case_requests);
      $readmemh({path, ".exp"}, case_expect);
      while (words < CASE_WORDS && case_image[words][128] === 1'b0) words++;
      while (lines < CASE_LINES && case_requests[lines][47:45] === 3'd0) lines++;
      case_count = 0;
      while (case_count < CASE_LINES && case_expect[case_count][131:129] === 3'd0) case_count++;
      if (words == 0 || lines == 0) bench_fail({"case ", names[n], " has an empty memory image or request list"});

      // a fresh start for every case
      wait_idle({"before case ", names[n]});
      fork
        pulse_core_reset(RESET_NS, 1'b0);
        pulse_fabric_reset(RESET_NS, -1);
      join
      wait_cycles(4);
      env.clear_memory();
      for (int k = 0; k < words; k++) env.memory_words[36'(k)] = case_image[k][127:0];

      // play
      case_mode = 1'b1;
      case_next = 0;
      for (int k = 0; k < lines; k++) begin
        request_t request;
        request.kind = case_requests[k][44];
        request.data = case_requests[k][43:0];
        request.probe = 1'b0;
        request.mark = -1;
        while (request_queue.size() > 32) @(negedge clk);
        request_queue.push_back(request);
      end
      wait_idle({"case ", names[n]});
      if (case_next != case_count)
        bench_fail($sformatf("case %s requested %0d of its %0d expected quads", names[n], case_next, case_count));
      case_mode = 1'b0;
      $display("case %s: %0d requests, %0d quads match", names[n], lines, case_count);
    end
    ready_percent = 100;
  endtask

  // Directed cases from the design review

  // The header cache may hold the line after any line looked up, so every tile of the run is laid
  // out before its first configuration packet.
  function automatic void build_directed();
    for (int t = 0; t < 64; t++) env.build_tile(scene_half, t, TILE_HALF);

    // O4 and O5
    for (int t = 0; t < 8; t++) begin
      env.build_tile(scene_main, t, TILE_RANDOM);
      env.build_tile(scene_main, 64 + t, TILE_RANDOM);
      env.build_tile(scene_main, 128 + t, TILE_RANDOM);
    end
    for (int t = 200; t < 232; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    env.build_tile(scene_main, 'h00123, TILE_RANDOM);
    env.build_tile(scene_main, 'h80123, TILE_RANDOM);
    env.build_tile(scene_main, 'h40123, TILE_RANDOM);

    // surplus quadrants, fills and slots
    for (int t = 300; t < 306; t++) env.build_tile(scene_main, t, TILE_SURPLUS);
    for (int t = 306; t < 322; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    for (int t = 322; t < 338; t++) env.build_tile(scene_main, t, t % 2 == 1 ? TILE_SURPLUS : TILE_HALF);
    for (int t = 400; t < 560; t++) env.build_tile(scene_main, t, TILE_RANDOM);

    // header replacement groups and the lines after them
    for (int t = REPLACE_FIRST; t < REPLACE_FIRST + 224; t++) env.build_tile(scene_main, t, TILE_HALF);

    // quadrants that end in width 0
    for (int round = 0; round < 4; round++) begin
      int unsigned last = 1280 + 8 * round + 4;
      for (int t = last - 4; t < last; t++) env.build_tile(scene_main, t, TILE_HALF);
      env.build_tile(scene_main, last, round % 2 == 0 ? TILE_ZERO_LAST : TILE_ZERO_LAST_TWO);
    end

    // full queues and lines fetched ahead
    for (int t = 1600; t < 1632; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    for (int t = 1664; t < 1696; t++) env.build_tile(scene_main, t, TILE_RANDOM);

    // The inverted scene holds the same tiles of the barrier case with every step code inverted, so a
    // header of the old base that entered the cache after the packet would decode them wrongly.
    for (int t = 1680; t < 1696; t++)
      for (int k = 0; k < 8; k++) begin
        bit [7:0] value = env.read_byte(env.header_address(scene_main, t) + 40'(k));
        env.write_byte(env.header_address(scene_inverted, t) + 40'(k), k < 4 ? value : ~value);
      end
  endfunction

  task automatic run_directed();
    int mark;
    int fewest;
    int most;
    longint taken;
    longint latency;

    build_directed();
    push_scene(scene_half);
    wait_idle("directed configuration");

    // O1: a header miss ahead of four header hits that fill the staging ring
    for (int round = 0; round < 3; round++) begin
      int miss = 8 * (round + 1);
      push_texture(miss - 8, 0, 0);
      push_texture(miss - 7, 1, 1);
      push_texture(miss - 6, 2, 2);
      push_texture(miss - 1, 3, 3);
      wait_idle("O1 header line");
      if (round == 2) ready_low = 1'b1;
      push_quadrants(miss);
      for (int t = miss - 5; t <= miss - 2; t++) push_quadrants(t);
      if (round == 2) begin
        wait_cycles(3000);
        ready_low = 1'b0;
      end
      wait_idle("O1");
    end
    probe_hit();

    // O2: T0 to T7, second touches of T0 to T6, then T8
    for (int round = 0; round < 2; round++) begin
      int base = 32 + 16 * round;
      if (round == 1) ready_low = 1'b1;
      for (int t = 0; t < 8; t++) push_texture(base + t, t, 7 - t);
      for (int t = 0; t < 7; t++) push_texture(base + t, 7 - t, t);
      push_texture(base + 8, 4, 4);
      if (round == 1) begin
        wait_cycles(2000);
        ready_low = 1'b0;
      end
      wait_idle("O2");
    end

    // O4: both ways of header set 5 valid, one evicted, the other requested
    push_scene(scene_main);
    push_quadrants(5);
    for (int t = 200; t < 208; t++) push_texture(t, 0, 0);
    push_quadrants(69);
    for (int t = 208; t < 216; t++) push_texture(t, 0, 0);
    wait_idle("O4 both ways");
    push_quadrants(133);
    for (int t = 216; t < 224; t++) push_texture(t, 0, 0);
    wait_idle("O4 eviction");
    push_quadrants(5);
    push_quadrants(69);
    push_quadrants(4);
    push_quadrants(6);
    push_quadrants(68);
    push_quadrants(70);
    push_quadrants(132);
    push_quadrants(134);
    push_quadrants(133);
    wait_idle("O4");

    // O5: tile indices that differ only in bit 19
    push_quadrants('h00123);
    push_quadrants('h80123);
    push_quadrants('h00123);
    push_quadrants('h40123);
    push_quadrants('h80123);
    wait_idle("O5 in the directory");
    for (int t = 224; t < 232; t++) push_texture(t, 1, 1);
    push_quadrants('h80123);
    push_quadrants('h00123);
    wait_idle("O5 in the header cache");
    probe_hit();

    // a surplus quadrant must not stop the staging ring
    for (int t = 300; t < 338; t++) push_quadrants(t);
    wait_idle("surplus quadrants");

    // a tile still filling is fetched once
    mark = env.burst_log.size();
    push_texture(400, 0, 0);
    push_texture(400, 7, 7);
    push_texture(400, 0, 0);
    wait_idle("two requests for a filling tile");
    env.payload_reads(400, mark, fewest, most);
    if (fewest != 1 || most != 1)
      bench_fail($sformatf("tile 400, requested three times while filling, had its payload read %0d to %0d times", fewest, most));

    // the second tile of a header line after the fill finds the line
    mark = env.burst_log.size();
    push_texture(401, 2, 3);
    wait_idle("second tile of a header line");
    if (env.reads_of(env.header_address(env.applied, 400), mark) != 0)
      bench_fail("the header line of tiles 400 to 407 was fetched again after its fill");

    // a request around the edge where the slot frees keeps the slot
    mark = env.burst_log.size();
    push_texture(408, 0, 0);
    wait_sent("latency measurement");
    taken = expect_queue.size() > 0 ? expect_queue[0].taken : cycle;
    wait_idle("latency measurement");
    latency = last_return_cycle - taken;
    for (int k = 0; k < 16; k++) begin
      int unsigned tile = 416 + 8 * k;
      mark = env.burst_log.size();
      push_texture(tile, 1, 2);
      wait_sent("slot free sweep");
      taken = expect_queue.size() > 0 ? expect_queue[0].taken : cycle;
      while (cycle < taken + latency - 10 + longint'(k)) @(negedge clk);
      push_texture(tile, 5, 6);
      wait_idle("slot free sweep");
      env.payload_reads(tile, mark, fewest, most);
      if (fewest != 1 || most != 1)
        bench_fail($sformatf("tile %0d, requested again %0d cycles after the first request, had its payload read %0d to %0d times",
                             tile, latency - 10 + longint'(k), fewest, most));
    end
    probe_hit();

    // every configuration packet empties the directory and the header cache
    for (int number = 0; number < 16; number += 3) begin
      push_texture(401, 4, 4);
      wait_idle("resident tile");
      mark = env.burst_log.size();
      case (number)
        0: push_config(0, scene_main.header_base);
        3: push_config(3, 40'(env.applied.quant_mode));
        default: push_config(number, 40'(env.draw(STREAM_TEST)));
      endcase
      push_texture(401, 4, 5);
      wait_idle("request after a configuration packet");
      env.payload_reads(401, mark, fewest, most);
      if (fewest < 1 || env.reads_of(env.header_address(env.applied, 401), mark) < 1)
        bench_fail($sformatf("tile 401 was not fetched again after a packet to register %0d", number));
    end

    // Header replacement, by the header lines fetched again. A lookup may fetch the next line ahead,
    // so each group is a chain of seven lines whose eighth line falls in the one block of eight sets
    // left out. Fetches ahead then land on a line of the chain that the step looks up anyway, on a
    // line held whole, or in that free block. The two passes leave out block 7 and then block 3.
    for (int pass = 0; pass < 2; pass++) begin
      int unsigned tiles [$];
      int unsigned fetched [$];
      int free_block = pass == 0 ? 7 : 3;
      int unsigned first = replace_group(free_block, 0);
      int unsigned second = replace_group(free_block, 1);
      int unsigned third = replace_group(free_block, 2);

      // both ways of every set, the first group in way 0, then a hit on it
      push_config(9, 40'd0);
      wait_idle("header cache emptied");
      chain_tiles(first, tiles);
      replacement_step("first group", free_block, tiles, tiles);
      chain_tiles(second, tiles);
      replacement_step("second group", free_block, tiles, tiles);
      tiles.delete();
      for (int k = 0; k < 56; k++) tiles.push_back(first + k);
      replacement_step("touches", free_block, tiles, fetched);

      // The third group evicts the way not used last, way 1 and then way 0. Fetching the evicted
      // group again evicts the third group and leaves the kept group less recently used.
      for (int round = 0; round < 2; round++) begin
        int unsigned kept = round == 0 ? first : second;
        int unsigned evicted = round == 0 ? second : first;
        chain_tiles(third, tiles);
        replacement_step("third group", free_block, tiles, tiles);
        tiles.delete();
        for (int k = 0; k < 56; k++) tiles.push_back(kept + k);
        replacement_step("kept tiles", free_block, tiles, fetched);
        chain_tiles(evicted, tiles);
        replacement_step("evicted tiles", free_block, tiles, tiles);
      end
    end

    // quadrants whose last subblocks have width 0 and whose length is exact, last in a burst
    for (int round = 0; round < 4; round++) begin
      int unsigned last = 1280 + 8 * round + 4;
      for (int t = last - 4; t < last; t++) push_quadrants(t);
      for (int qy = 0; qy < 8; qy++)
        for (int qx = 0; qx < 8; qx++) push_texture(last, qx, qy);
      wait_idle("quadrants that end in width 0");
    end

    full_queue_cases();
    fetch_ahead_cases();
  endtask

  // Full queues with tex_ready held at 0, each followed by a hit into the empty queue
  task automatic full_queue_cases();
    int unsigned single = 1600;
    int unsigned group = 1608;
    int unsigned barrier_tile = 1624;
    int start;
    int taken;
    int mark;
    int fewest;
    int most;
    bit [1:0] next_mode;

    // one valid tile in every entry
    push_quadrants(single);
    wait_idle("full queue, tile made valid");
    hold_texels();
    start = requests_taken;
    push_run(single, TAKEN_WITH_READY_LOW + 1);
    settle_takes(start, 200, taken);
    if (taken != TAKEN_WITH_READY_LOW)
      bench_fail($sformatf("full queue of tile %0d: %0d requests taken with tex_ready at 0, expected %0d", single, taken, TAKEN_WITH_READY_LOW));
    ready_low = 1'b0;
    wait_idle("full queue of one tile");
    probe_hit(1'b1);

    // Seven tiles that miss, in runs of random length. One slot stays free, so the queue is the limit
    // once the tiles are valid.
    hold_texels();
    start = requests_taken;
    for (int t = 0; t < 7; t++) push_run(group + t, 8);
    while (request_queue.size() < TAKEN_WITH_READY_LOW + 1) push_run(group + env.below(STREAM_TEST, 7), 1 + env.below(STREAM_TEST, 12));
    while (request_queue.size() > TAKEN_WITH_READY_LOW + 1) void'(request_queue.pop_back());
    settle_takes(start, 800, taken);
    if (taken != TAKEN_WITH_READY_LOW)
      bench_fail($sformatf("full queue over seven tiles: %0d requests taken with tex_ready at 0, expected %0d", taken, TAKEN_WITH_READY_LOW));
    ready_low = 1'b0;
    wait_idle("full queue over seven tiles");
    probe_hit(1'b1);

    // Eight tiles that miss, in runs of random length, then a ninth tile. Every slot then has a request
    // waiting, so the request after the one that takes the last slot waits in the port register and
    // nothing is taken behind it.
    hold_texels();
    start = requests_taken;
    begin
      int tiles_seen = 0;
      int last_slot = 0;
      while (tiles_seen < 8) begin
        if (tiles_seen == 0 || env.chance(STREAM_TEST, 40)) begin
          if (tiles_seen == 7) last_slot = request_queue.size() + 1;
          push_run(group + 8 + tiles_seen, 1 + env.below(STREAM_TEST, 12));
          tiles_seen++;
        end else begin
          push_run(group + 8 + env.below(STREAM_TEST, tiles_seen), 1 + env.below(STREAM_TEST, 12));
        end
      end
      push_run(group + 8 + env.below(STREAM_TEST, 8), 1 + env.below(STREAM_TEST, 12));
      push_run(group + 7, 6);
      settle_takes(start, 800, taken);
      if (taken != last_slot + 1)
        bench_fail($sformatf("full queue over eight tiles: %0d requests taken with tex_ready at 0, expected %0d, one after the request that took the last slot",
                             taken, last_slot + 1));
    end
    ready_low = 1'b0;
    wait_idle("full queue over eight tiles");
    probe_hit(1'b1);

    // a configuration packet behind a full queue, then the same tile under the new quantizer mode
    push_quadrants(barrier_tile);
    wait_idle("packet behind a full queue, tile made valid");
    hold_texels();
    start = requests_taken;
    next_mode = env.applied.quant_mode + 2'd1;
    push_run(barrier_tile, QUEUE_ENTRIES + OUTPUT_QUADS);
    push_config(3, 40'(next_mode));
    push_run(barrier_tile, 8);
    push_run(barrier_tile + 1, 4);
    settle_takes(start, 200, taken);
    if (taken != QUEUE_ENTRIES + OUTPUT_QUADS + 1 || env.applied.quant_mode != next_mode || packet_ahead != QUEUE_ENTRIES + OUTPUT_QUADS)
      bench_fail($sformatf("packet behind a full queue: %0d taken with tex_ready at 0 and %0d requests ahead of the packet, expected %0d and %0d",
                           taken, packet_ahead, QUEUE_ENTRIES + OUTPUT_QUADS + 1, QUEUE_ENTRIES + OUTPUT_QUADS));
    mark = env.burst_log.size();
    ready_low = 1'b0;
    wait_idle("packet behind a full queue");
    env.payload_reads(barrier_tile, mark, fewest, most);
    if (fewest < 1) bench_fail($sformatf("tile %0d was not fetched again after the packet behind a full queue", barrier_tile));
    probe_hit(1'b1);
  endtask

  // Lookups into a header line fetched ahead, and a configuration packet while one is in flight
  task automatic fetch_ahead_cases();
    int unsigned lookup_line = 1664;
    int unsigned barrier_line = 1680;
    int mark;
    int entry;

    // a lookup that waits for the line in flight
    push_config(9, 40'd0);
    wait_idle("header cache emptied");
    mark = env.burst_log.size();
    await_fetch_ahead(lookup_line + 1, mark, entry);
    push_run(lookup_line + 8 + 3, 4);
    push_run(lookup_line + 8 + 6, 2);
    expect_in_flight(entry, "lookup into a line fetched ahead");
    wait_idle("lookup into a line fetched ahead");
    if (env.line_fetches(lookup_line + 8, mark) != 1)
      bench_fail($sformatf("the header line of tiles %0d to %0d, fetched ahead, was fetched %0d times", lookup_line + 8,
                           lookup_line + 15, env.line_fetches(lookup_line + 8, mark)));

    // a packet while the line fetched ahead is held in flight 1 us longer
    push_config(9, 40'd0);
    wait_idle("header cache emptied");
    env.slow_low = env.header_address(scene_main, barrier_line + 8);
    env.slow_high = env.slow_low + 40'd64;
    env.slow_ns = 1000.0;
    mark = env.burst_log.size();
    await_fetch_ahead(barrier_line + 1, mark, entry);
    push_config(0, scene_inverted.header_base);
    push_run(barrier_line + 8 + 2, 4);
    push_run(barrier_line + 5, 2);
    wait_idle("packet while a line fetched ahead is in flight");
    env.slow_high = '0;
    if (env.burst_log[entry].done == 0.0 || packet_follow_ns <= env.burst_log[entry].done)
      bench_fail($sformatf("a request behind the packet was taken at %0.3f ns, before the line fetched ahead ended at %0.3f ns",
                           packet_follow_ns, env.burst_log[entry].done));
    if (env.line_fetches(barrier_line + 8, entry + 1) != 1)
      bench_fail("the line fetched ahead before the packet was not fetched again from the new header base");
    push_config(0, scene_main.header_base);
    wait_idle("header base restored");
  endtask

  // First tile of a replacement group: seven header lines from the block after the free one, so
  // that the group holds one tile in each of 56 sets
  function automatic int unsigned replace_group(int free_block, int group);
    return REPLACE_FIRST + 8 * ((free_block + 1) % 8) + 64 * group;
  endfunction

  // One tile of each line of a group, and a second tile of one line, so that the step allocates all
  // eight slots of the tile directory
  function automatic void chain_tiles(int unsigned group_first, ref int unsigned tiles [$]);
    int unsigned pick;
    tiles.delete();
    for (int line = 0; line < 7; line++) tiles.push_back(group_first + 8 * line + env.below(STREAM_TEST, 8));
    pick = tiles[env.below(STREAM_TEST, 7)];
    tiles.push_back((pick & ~32'd7) + (pick + 1 + env.below(STREAM_TEST, 7)) % 8);
  endfunction

  // One quad of each tile, then the fetches of the 21 header lines of the round's three groups. A
  // line that holds a tile of fetched must be fetched once, any other line never. Lines of the free
  // block are not counted.
  task automatic replacement_step(string what, int free_block, int unsigned tiles [$], int unsigned fetched [$]);
    int mark = env.burst_log.size();
    foreach (tiles[k]) push_texture(tiles[k], env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
    wait_idle(what);
    for (int group = 0; group < 3; group++)
      for (int line = 0; line < 7; line++) begin
        int unsigned tile = replace_group(free_block, group) + 8 * line;
        int expected = 0;
        int count = env.line_fetches(tile, mark);
        foreach (fetched[k])
          if (env.header_line(fetched[k]) == env.header_line(tile)) expected = 1;
        if (count != expected)
          bench_fail($sformatf("header replacement, %s: the line of tiles %0d to %0d was fetched %0d times, expected %0d",
                               what, tile, tile + 7, count, expected));
      end
  endtask

  // AXI error responses, bad lengths and width codes, and bursts split at 4 KB

  // Tiles of 700 to 799 with a quadrant of 17 units across a 4 KB boundary, at most twelve
  function automatic void split_tiles(ref int unsigned tiles [$]);
    for (int t = 700; t < 800 && tiles.size() < 12; t++) begin
      bit crosses = 1'b0;
      for (int q = 0; q < 4; q++) begin
        bit [39:0] base = env.quadrant_address(scene_main, t, q);
        if (13'(base[11:0]) + 13'd272 > 13'd4096) crosses = 1'b1;
      end
      if (crosses) tiles.push_back(t);
    end
  endfunction

  // Every tile of the run, laid out before its first configuration packet
  function automatic void build_errors();
    int unsigned split [$];
    for (int t = 496; t < 560; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    for (int t = 560; t < 564; t++) env.build_tile(scene_main, t, TILE_SURPLUS);

    // bad lengths and width codes among good tiles
    for (int t = 600; t < 660; t++) begin
      tile_kind_t kind;
      case (t % 6)
        0: kind = TILE_LENGTH_ZERO;
        1: kind = TILE_LENGTH_SHORT;
        2: kind = TILE_LENGTH_LONG;
        3: kind = TILE_WIDTH_CODE;
        4: kind = TILE_FLAT;
        default: kind = TILE_FULL;
      endcase
      env.build_tile(scene_main, t, kind);
    end
    env.write_byte(env.header_address(scene_main, 602) + 40'd1, 8'd255);

    split_tiles(split);
    foreach (split[k]) env.build_tile(scene_main, split[k], TILE_FULL);
    for (int t = 1704; t < 1720; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    env.build_tile(scene_main, 1720, TILE_RANDOM);
    env.build_tile(scene_main, 1728, TILE_RANDOM);
    for (int t = 1760; t < 1768; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    for (int t = 1824; t < 1832; t++) env.build_tile(scene_main, t, TILE_RANDOM);
    for (int t = 1880; t < 1896; t++) env.build_tile(scene_main, t, TILE_RANDOM);
  endfunction

  task automatic run_errors();
    int mark;
    int fewest;
    int most;

    build_errors();
    push_scene(scene_main);
    wait_idle("error configuration");

    // header line with SLVERR, then with DECERR
    for (int response = 2; response <= 3; response++) begin
      int unsigned first = 504 + 8 * (response - 2);
      bit [39:0] line = env.header_address(env.applied, first);
      env.error_windows.push_back('{line + 40'(16 * env.below(STREAM_TEST, 4)), line + 40'h40, 2'(response)});
      push_config(9, 40'd0);
      push_quadrants(first + 1);
      push_quadrants(first + 5);
      push_quadrants(first + 1);
      wait_idle("header line error");
      env.error_windows.delete();
      mark = env.burst_log.size();
      push_quadrants(first + 1);
      push_quadrants(first + 5);
      push_quadrants(first + 6);
      wait_idle("after a header line error");
      if (env.reads_of(line, mark) < 1) bench_fail("a header line that arrived with an error was used again from the cache");
    end

    // payload beats with SLVERR and DECERR, on the width codes and on residuals
    for (int round = 0; round < 4; round++) begin
      int unsigned tile = 520 + round;
      int q = env.below(STREAM_TEST, 4);
      bit [39:0] base = env.quadrant_address(env.applied, tile, q);
      int unit = round < 2 ? 0 : env.below(STREAM_TEST, env.needed_units(base));
      env.error_windows.push_back('{base + 40'(16 * unit), base + 40'(16 * unit + 16), 2'(2 + round % 2)});
      push_config(9, 40'd0);
      push_quadrants(tile);
      push_texture(tile, 0, 0);
      wait_idle("payload error");
      push_quadrants(tile);
      wait_idle("payload error again");
      env.error_windows.delete();
      mark = env.burst_log.size();
      push_quadrants(tile);
      push_quadrants(tile + 8);
      wait_idle("after a payload error");
      env.payload_reads(tile, mark, fewest, most);
      if (fewest < 1) bench_fail($sformatf("tile %0d, which completed with an error, was not fetched again", tile));
    end

    // an error on a surplus beat does not count
    for (int t = 560; t < 564; t++) begin
      bit [39:0] base = env.quadrant_address(scene_main, t, t % 4);
      int unit = 2 + t % 8;
      env.error_windows.push_back('{base + 40'(16 * unit), base + 40'(16 * unit + 16), 2'(2 + t % 2)});
    end
    push_config(9, 40'd0);
    for (int t = 560; t < 564; t++) push_quadrants(t);
    wait_idle("surplus beat errors");
    env.error_windows.delete();

    // bad lengths and width codes, among good tiles and followed by more traffic
    for (int t = 600; t < 660; t++) push_quadrants(t);
    wait_idle("bad lengths and width codes");
    for (int t = 600; t < 612; t++) push_quadrants(t);
    for (int t = 496; t < 504; t++) push_quadrants(t);
    wait_idle("after bad tiles");

    // every pixel of a tile of width 8 and of a tile of width 0
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++) begin
        push_texture(605, qx, qy);
        push_texture(604, qx, qy);
      end
    wait_idle("widths 8 and 0");

    // quadrants of 17 units across a 4 KB boundary
    begin
      int unsigned split [$];
      split_tiles(split);
      if (split.size() < 12) bench_fail("too few quadrants across a 4 KB boundary");
      foreach (split[k]) push_quadrants(split[k]);
      wait_idle("bursts across 4 KB");
    end

    // an error in a header line fetched ahead
    begin
      int unsigned first = 1704;
      int entry;
      bit [39:0] line = env.header_address(env.applied, first + 8);
      env.error_windows.push_back('{line + 40'(16 * env.below(STREAM_TEST, 4)), line + 40'h40, 2'(2 + env.below(STREAM_TEST, 2))});
      push_config(9, 40'd0);
      wait_idle("header cache emptied");
      mark = env.burst_log.size();
      await_fetch_ahead(first + 1, mark, entry);
      push_run(first + 8 + 2, 4);
      expect_in_flight(entry, "lookup into a line fetched ahead with an error");
      wait_idle("lookup into a line fetched ahead with an error");
      env.error_windows.delete();
      mark = env.burst_log.size();
      push_run(first + 8 + 2, 4);
      push_run(first + 8 + 5, 4);
      wait_idle("after an error in a line fetched ahead");
      if (env.line_fetches(first + 8, mark) != 1)
        bench_fail($sformatf("the header line of tiles %0d to %0d, which arrived with an error, was fetched %0d times by the next lookups, expected once",
                             first + 8, first + 15, env.line_fetches(first + 8, mark)));
    end

    // A tile error with a full queue. Requests taken after the error tile completed fetch it again,
    // and with the error window still open those fail too.
    begin
      int unsigned good = 1720;
      int unsigned bad = 1728;
      int start;
      int taken;
      bit [39:0] base;
      base = env.quadrant_address(env.applied, bad, env.below(STREAM_TEST, 4));
      push_quadrants(good);
      wait_idle("error with a full queue, good tile made valid");
      env.error_windows.push_back('{base, base + 40'd16, 2'd2});
      hold_texels();
      start = requests_taken;
      push_run(bad, 8);
      while (request_queue.size() < TAKEN_WITH_READY_LOW + 1)
        push_run(env.chance(STREAM_TEST, 50) ? bad : good, 1 + env.below(STREAM_TEST, 16));
      settle_takes(start, 800, taken);
      if (taken < QUEUE_ENTRIES)
        bench_fail($sformatf("error with a full queue: only %0d requests taken with tex_ready at 0", taken));
      ready_low = 1'b0;
      wait_idle("error with a full queue");
      env.error_windows.delete();
      mark = env.burst_log.size();
      push_quadrants(bad);
      push_quadrants(good);
      wait_idle("after an error with a full queue");
      env.payload_reads(bad, mark, fewest, most);
      if (fewest < 1) bench_fail($sformatf("tile %0d, which completed with an error, was not fetched again", bad));
      probe_hit(1'b1);
    end

    // A header line with an error enters nothing into the cache, so it must not evict a header either.
    // Lines 220 and 228 fill both ways of the same eight sets, 220 in the less recently used one. Then
    // line 236 of those sets arrives with SLVERR, fetched on a miss and in the second round ahead of a
    // lookup in line 235, and line 220 must still hit.
    begin
      int unsigned kept = 1760;
      int unsigned newer = 1824;
      int unsigned failing = 1888;
      string evicted = "";
      for (int round = 0; round < 2; round++) begin
        int entry;
        bit [39:0] line = env.header_address(env.applied, failing);
        push_config(9, 40'd0);
        push_texture(kept, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        wait_idle("error line eviction, first way");
        push_texture(newer, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        wait_idle("error line eviction, second way");
        env.error_windows.push_back('{line, line + 40'h40, 2'd2});
        mark = env.burst_log.size();
        if (round == 0) push_texture(failing + 1, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        else await_fetch_ahead(failing - 7, mark, entry);
        wait_idle("error line eviction, line with an error");
        if (env.line_fetches(failing, mark) < 1)
          bench_fail($sformatf("the header line of tiles %0d to %0d was not fetched", failing, failing + 7));
        env.error_windows.delete();
        mark = env.burst_log.size();
        push_texture(kept + 2, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        wait_idle("error line eviction, kept line");
        if (env.line_fetches(kept, mark) != 0) evicted = {evicted, evicted == "" ? "" : " and", round == 0 ? " on a miss" : " ahead of a lookup"};
      end
      if (evicted != "")
        bench_fail($sformatf("the header line of tiles %0d to %0d was evicted by a line of the same sets that arrived with an error, fetched%s",
                             kept, kept + 7, evicted));
    end
  endtask

  // Core reset swept over the clk and aclk cycles of a fill, then checked on the next traffic

  task automatic reset_sweep(bit fabric);
    int steps = fabric ? 128 : 144;
    for (int k = 0; k < steps; k++) begin
      env.build_tile(scene_main, 8192 + 24 * k, TILE_RANDOM);
      env.build_tile(scene_main, 8192 + 24 * k + 8, TILE_HALF);
      env.build_tile(scene_main, 8192 + 24 * k + 16, TILE_HALF);
      env.build_tile(scene_main, 12288 + 8 * k, TILE_HALF);
      env.build_tile(scene_main, 16384 + 8 * k, TILE_HALF);
    end
    env.build_tile(scene_main, 20480, TILE_HALF);
    env.build_tile(scene_main, 20488, TILE_HALF);
    env.build_tile(scene_main, 20496, TILE_HALF);
    env.build_tile(scene_main, 20512, TILE_HALF);
    push_scene(scene_main);
    wait_idle("reset sweep configuration");
    for (int k = 0; k < steps; k++) begin
      int unsigned first = 8192 + 24 * k;
      int unsigned decoded = 16384 + 8 * k;
      int mark;
      int fewest;
      int most;
      longint start;
      bit barrier = fabric ? k % 4 == 3 : k % 2 == 1;
      bit aclk_steps = fabric ? k < 80 : k >= 96;
      int offset = fabric ? (k < 80 ? k : k - 80) : (k < 96 ? k : k - 96);

      // a decoded tile, then a fill in flight
      if (fabric) begin
        push_quadrants(decoded);
        wait_idle("decoded tile");
      end
      push_quadrants(first);
      push_texture(first + 8, 3, 3);
      push_texture(first + 16, 4, 4);
      if (barrier) push_config(3, 40'(env.applied.quant_mode));
      env.watch(env.quadrant_address(env.applied, first, 0), env.quadrant_address(env.applied, first + 1, 0));
      start = cycle;
      while (env.watch_beats == 0) begin
        if (cycle - start > PROGRESS_CYCLES) bench_fail($sformatf("no payload beat of tile %0d arrived", first));
        @(negedge clk);
        if (expect_queue.size() == 0 && request_queue.size() == 0 && !offer_valid) bench_fail("the fill returned before a beat was seen");
      end
      if (aclk_steps) begin
        repeat (offset) @(posedge aclk);
        #0.2;
      end else begin
        repeat (offset) @(posedge clk);
        #0.1;
      end
      mark = env.burst_log.size();

      // the reset
      if (fabric) begin
        pulse_fabric_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 12288 + 8 * k);
      end else begin
        pulse_core_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 1'b1);
        wait_cycles(4);
        push_scene(scene_main);
      end
      wait_idle("after the reset");

      // the same tiles again
      if (fabric) push_quadrants(decoded);
      push_quadrants(first);
      push_texture(first + 8, 5, 5);
      wait_idle("tiles after the reset");
      if (fabric && !barrier) begin
        env.payload_reads(decoded, mark, fewest, most);
        if (most != 0) bench_fail($sformatf("tile %0d, decoded before the fabric reset, was fetched again", decoded));
        if (errored_tiles.exists(first)) begin
          env.payload_reads(first, mark, fewest, most);
          if (fewest < 1) bench_fail($sformatf("tile %0d, which completed with an error, was not fetched again", first));
        end
      end
    end
    reset_full_queue(fabric);
  endtask

  // A reset with a full queue of hits on a valid tile and a fill held in flight behind them, and a
  // request offered through the release
  task automatic reset_full_queue(bit fabric);
    int unsigned valid = 20480;
    int unsigned slow = 20488;
    int unsigned fresh = 20496;
    int unsigned after = 20512;
    int start;
    int taken;
    int mark;
    int fewest;
    int most;
    string what = fabric ? "fabric reset with a full queue" : "core reset with a full queue";
    push_quadrants(valid);
    wait_idle({what, ", tile made valid"});

    // the slow tile's payload answers 2 us late, and every later burst waits behind it
    env.slow_low = env.quadrant_address(env.applied, slow, 0);
    env.slow_high = env.quadrant_address(env.applied, slow + 1, 0);
    env.slow_ns = 2000.0;
    hold_texels();
    start = requests_taken;
    push_run(valid, TAKEN_WITH_READY_LOW / 5);
    push_run(slow, TAKEN_WITH_READY_LOW / 20);
    push_run(fresh, TAKEN_WITH_READY_LOW / 20);
    push_run(valid, TAKEN_WITH_READY_LOW - TAKEN_WITH_READY_LOW / 5 - 2 * (TAKEN_WITH_READY_LOW / 20));

    // The request left over is offered through the reset. After a core reset it is taken under the
    // reset configuration, so it asks for tile 0.
    if (fabric) push_texture(valid, 1, 1);
    else push_texture(0, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
    settle_takes(start, 200, taken);
    if (taken != TAKEN_WITH_READY_LOW)
      bench_fail($sformatf("%s: %0d requests taken with tex_ready at 0, expected %0d", what, taken, TAKEN_WITH_READY_LOW));
    mark = env.burst_log.size();

    // Texels are taken again from the fall of the fabric reset, so that the queue has room for the
    // request offered on the first clk edge after the release.
    if (fabric) begin
      fork
        pulse_fabric_reset(RESET_NS, after);
        begin
          wait_cycles(2);
          ready_low = 1'b0;
        end
      join
    end else begin
      pulse_core_reset(RESET_NS, 1'b0);
      ready_low = 1'b0;
    end
    wait_idle(what);
    env.slow_high = '0;
    if (fabric) begin
      env.payload_reads(valid, mark, fewest, most);
      if (most != 0) bench_fail($sformatf("%s: tile %0d, decoded before the reset, was fetched again", what, valid));
      probe_hit(1'b1);
      return;
    end

    // after the core reset the queue is empty again and takes as many hits on tile 0
    hold_texels();
    start = requests_taken;
    push_run(0, TAKEN_WITH_READY_LOW + 1);
    settle_takes(start, 200, taken);
    if (taken != TAKEN_WITH_READY_LOW)
      bench_fail($sformatf("%s: %0d hits on tile 0 taken with tex_ready at 0 after the reset, expected %0d", what, taken, TAKEN_WITH_READY_LOW));
    ready_low = 1'b0;
    wait_idle({what, ", queue filled again"});
    probe_hit(1'b1);
  endtask

  // Resets at their minimum length, alone, together and overlapping, in random traffic

  bit traffic_on = 1'b0;

  task automatic run_resets();
    int unsigned pool [$];
    for (int t = 0; t < 48; t++) begin
      pool.push_back(900 + t);
      env.build_tile(scene_main, 900 + t, mixed_kind(3));
    end
    ready_percent = 85;
    push_scene(scene_main);
    fork
      forever begin
        @(negedge clk);
        if (traffic_on && request_queue.size() < 6) begin
          int unsigned tile = pool[env.below(STREAM_TEST, pool.size())];
          repeat (1 + env.below(STREAM_TEST, 3)) push_texture(tile, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
        end
      end
    join_none
    for (int k = 0; k < 36; k++) begin
      int unsigned after = pool[env.below(STREAM_TEST, pool.size())];
      bit core = k % 6 != 1;
      traffic_on = 1'b1;
      wait_cycles(100 + env.below(STREAM_TEST, 500));
      traffic_on = 1'b0;
      #(env.below(STREAM_TEST, 1000) / 1000.0);
      case (k % 6)
        0: pulse_core_reset(RESET_NS, 1'b1);
        1: pulse_fabric_reset(RESET_NS, after);
        2: fork
             pulse_core_reset(RESET_NS, 1'b1);
             pulse_fabric_reset(RESET_NS, after);
           join
        3: fork
             pulse_core_reset(RESET_NS, 1'b1);
             begin
               #(1.0 + env.below(STREAM_TEST, 30));
               pulse_fabric_reset(RESET_NS, after);
             end
           join
        4: fork
             pulse_fabric_reset(RESET_NS, after);
             begin
               #(1.0 + env.below(STREAM_TEST, 30));
               pulse_core_reset(RESET_NS, 1'b1);
             end
           join
        default: fork
             pulse_fabric_reset(2.0 * RESET_NS, after);
             begin
               #(RESET_NS / 2.0);
               pulse_core_reset(RESET_NS, 1'b1);
             end
           join
      endcase
      wait_cycles(4);
      if (core) push_scene(scene_main);

      // traffic after the reset, then every request returned
      traffic_on = 1'b1;
      wait_cycles(200 + env.below(STREAM_TEST, 200));
      traffic_on = 1'b0;
      wait_idle("after a reset");
    end
  endtask

  // Run

  initial begin
    string test;
    int unsigned seed;
    real limit_us;
    failed = 1'b0;
    env = new();
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    env.seed_random(seed);
    make_scenes();
    $display("fbcd_tb: test %s, seed %0d", test, seed);

    case (test)
      "workload": limit_us = 300;
      "wholetile": limit_us = 100;
      "cases": limit_us = 1000;
      default: limit_us = 800;
    endcase
    set_watchdog(limit_us);
    power_up(RESET_NS);
    wait_cycles(4);

    case (test)
      "workload": run_workload();
      "wholetile": run_wholetile();
      "traffic": run_traffic(1'b0);
      "backpressure": run_traffic(1'b1);
      "cases": run_cases();
      "directed": run_directed();
      "errors": run_errors();
      "core_reset": reset_sweep(1'b0);
      "fabric_reset": reset_sweep(1'b1);
      "resets": run_resets();
      default: bench_fail({"unknown test ", test});
    endcase

    wait_idle("end of the run");
    $display("fbcd_tb: %0d requests taken (%0d lost in resets), %0d quads returned, %0d with tex_error (%0d allowed by a fabric reset)",
             requests_taken, requests_lost, quads_returned, error_quads, lenient_errors);
    $display("fbcd_tb: %0d hit probes, %0d core and %0d fabric resets, %0d bursts, %0d beats, %0d clk cycles of %0.3f ns",
             probes, core_resets, fabric_resets, env.burst_log.size(), env.beats_total, cycle, period_ns);
    $display("BENCH PASS");
    $finish;
  end

endmodule
