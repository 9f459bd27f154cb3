// FBCD testbench of the chunked payload fetch: resets in flight, header fills at job start and rates on stress tiles
`timescale 1ns / 1ps

// Checks bound into the lanes and the fetch unit

package fbcd_grade_check_pkg;
  bit [3:0]  lanes_bound = '0;
  bit        lead_seen = 1'b0;
  bit        lead_took = 1'b0;
  bit [2:0]  lead_slot = '0;
  longint    lead_rounds = 0;
  longint    full_rounds = 0;
  longint    lane_rounds = 0;
  bit [63:0] arrival_offsets = '0;
  bit        port_bound = 1'b0;
  longint    payload_reads = 0;
  longint    header_reads = 0;
  int        longest_header_wait = 0;
endpackage

module fbcd_grade_tb;

  import fbcd_tb_pkg::*;
  import fbcd_ref_pkg::*;

  localparam real RESET_NS = 40.0;
  localparam longint PROGRESS_CYCLES = 20000;
  localparam int OFFER_CYCLES = 30000;
  localparam real DECODE_PIXELS_PER_CYCLE = 4.0;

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

  function automatic longint clk_edge_ps(longint n);
    return n * period_ps / 2;
  endfunction

  // An aclk edge closer than 15 ps to a clk edge is moved to 15 ps from it, so that the two clocks
  // never share a time step.
  function automatic longint aclk_edge_ps(longint n);
    longint moment = FABRIC_PHASE_PS + n * FABRIC_HALF_PS;
    longint earlier = clk_edge_ps(2 * moment / period_ps);
    longint later = clk_edge_ps(2 * moment / period_ps + 1);
    if (moment - earlier < EDGE_GAP_PS) return earlier + EDGE_GAP_PS;
    if (later - moment < EDGE_GAP_PS) return later - EDGE_GAP_PS;
    return moment;
  endfunction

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

  // Reset edges are kept 3 ps or more from every clock edge, so that no flop races them.
  function automatic bit near_edge(longint at);
    longint n = 2 * at / period_ps;
    longint m = (at - FABRIC_PHASE_PS) / FABRIC_HALF_PS;
    for (longint e = n - 1; e <= n + 2; e++)
      if (e >= 0 && clk_edge_ps(e) - at < 3 && at - clk_edge_ps(e) < 3) return 1'b1;
    for (longint e = m - 1; e <= m + 2; e++)
      if (e >= 1 && aclk_edge_ps(e) - at < 3 && at - aclk_edge_ps(e) < 3) return 1'b1;
    return 1'b0;
  endfunction

  function automatic real off_edge(real moment);
    longint at = longint'($floor(1000.0 * moment + 0.5));
    while (near_edge(at)) at += 7;
    return at / 1000.0;
  endfunction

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
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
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

  // Scoreboard

  typedef struct packed {
    bit        kind;
    bit [43:0] data;
  } request_t;

  typedef struct {
    int unsigned tile;
    int          qx;
    int          qy;
    quad_t       quad;
    bit          lenient;
    longint      taken;
    int          serial;
  } expect_t;

  request_t request_queue [$];
  request_t after_reset [$];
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
  bit verbose = 1'b0;
  bit tex_stalled = 1'b0;
  logic [128:0] tex_stalled_quad;

  // first return of each tile in a rate run
  bit mark_returns = 1'b0;
  longint first_return [int unsigned];

  // tiles and header lines whose fetch a fabric reset may have cut, with their waiting requests
  int lenient_tiles [int unsigned];
  int lenient_lines [int unsigned];

  always @(posedge clk) begin
    bit lost;
    bit quiet;
    cycle++;

    // core reset window in clk edges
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

    // ports around core reset
    if (quiet && (req_ready !== 1'b0 || tex_valid !== 1'b0))
      bench_fail("req_ready or tex_valid is not 0 in core reset");
    if (!quiet && !lost && ($isunknown(req_ready) || $isunknown(tex_valid)))
      bench_fail("req_ready or tex_valid is unknown");
    if (!quiet && !lost && tex_valid === 1'b1 && ($isunknown({tex_error, tex_data}) || (tex_error && tex_data != '0)))
      bench_fail($sformatf("quad with tex_error %b has tex_data %032x", tex_error, tex_data));

    // texel port holds an offered quad
    if (tex_stalled && !lost && !quiet && (tex_valid !== 1'b1 || {tex_error, tex_data} !== tex_stalled_quad))
      bench_fail("tex_valid fell or the quad changed while tex_ready was 0");
    tex_stalled = !lost && !quiet && tex_valid === 1'b1 && tex_ready === 1'b0;
    tex_stalled_quad = {tex_error, tex_data};

    // request port
    if (req_valid === 1'b1 && req_ready === 1'b1) begin
      offer_valid = 1'b0;
      requests_taken++;
      if (lost) requests_lost++;
      else if (!quiet) take_request(req_kind, req_data);
    end

    // texel port
    if (tex_valid === 1'b1 && tex_ready === 1'b1 && !quiet && !lost) check_return(tex_error, tex_data);

    // progress
    if (expect_queue.size() > 0 && cycle - expect_queue[0].taken > PROGRESS_CYCLES)
      bench_fail($sformatf("request %0d for tile %05x was not returned within %0d clk cycles",
                           expect_queue[0].serial, expect_queue[0].tile, PROGRESS_CYCLES));
    offer_age = offer_valid ? offer_age + 1 : 0;
    if (offer_age > OFFER_CYCLES)
      bench_fail($sformatf("a request was offered for %0d clk cycles and not taken", OFFER_CYCLES));

    // every taken request is lost by the third edge of a core reset
    if (lost && core_low_edges == 3) begin
      requests_lost += expect_queue.size();
      expect_queue.delete();
      barrier_left = 0;
      env.applied = '0;
      lenient_tiles.delete();
      lenient_lines.delete();
      core_resets++;
    end

    // drivers
    if (!offer_valid && request_queue.size() > 0) begin
      offer = request_queue.pop_front();
      offer_valid = 1'b1;
    end
    req_valid <= offer_valid;
    req_kind <= offer.kind;
    req_data <= offer.data;
    tex_ready <= 1'b1;
  end

  function automatic void count_lenient(int unsigned tile, int step);
    int unsigned line = env.header_line(tile);
    lenient_tiles[tile] = (lenient_tiles.exists(tile) ? lenient_tiles[tile] : 0) + step;
    lenient_lines[line] = (lenient_lines.exists(line) ? lenient_lines[line] : 0) + step;
    if (lenient_tiles[tile] <= 0) lenient_tiles.delete(tile);
    if (lenient_lines[line] <= 0) lenient_lines.delete(line);
  endfunction

  function automatic void take_request(bit kind, bit [43:0] data);
    expect_t entry;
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
      return;
    end
    entry.tile = 32'(data[19:0]);
    entry.qx = int'(data[22:20]);
    entry.qy = int'(data[25:23]);
    entry.taken = cycle;
    entry.serial = serial++;
    entry.quad = env.expected_quad(entry.tile, entry.qx, entry.qy);
    entry.lenient = lenient_tiles.exists(entry.tile) || lenient_lines.exists(env.header_line(entry.tile)) ||
                    (fabric_low_edges >= 1 && fabric_low_edges <= 3);
    if (entry.lenient) count_lenient(entry.tile, 1);
    if (verbose)
      $display("%0.3f ns: request %0d taken, tile %05x quad (%0d,%0d), lenient %b", $realtime, entry.serial,
               entry.tile, entry.qx, entry.qy, entry.lenient);
    expect_queue.push_back(entry);
  endfunction

  function automatic void check_return(logic error, logic [127:0] data);
    expect_t entry;
    bit good;
    if (expect_queue.size() == 0) begin
      bench_fail($sformatf("a quad (error %b, data %032x) was returned with no request waiting", error, data));
      return;
    end
    entry = expect_queue.pop_front();
    if (barrier_left > 0) barrier_left--;
    quads_returned++;
    if (entry.lenient) good = error ? data == '0 : data == entry.quad.data;
    else good = error == entry.quad.error && data == entry.quad.data;
    if (!good)
      bench_fail($sformatf("request %0d for tile %05x quad (%0d,%0d) returned error %b data %032x, expected error %b data %032x%s",
                           entry.serial, entry.tile, entry.qx, entry.qy, error, data, entry.quad.error,
                           entry.quad.data, entry.lenient ? " or an error" : ""));
    if (error) error_quads++;
    if (entry.lenient) begin
      count_lenient(entry.tile, -1);
      if (error) lenient_errors++;
    end
    if (mark_returns && !first_return.exists(entry.tile)) first_return[entry.tile] = cycle;
  endfunction

  // Requests

  function automatic void push_texture(int unsigned tile, int qx, int qy, bit to_queue = 1'b1);
    request_t request;
    request.kind = 1'b0;
    request.data = {18'(env.draw(STREAM_TEST)), 3'(qy), 3'(qx), 20'(tile)};
    if (to_queue) request_queue.push_back(request);
    else after_reset.push_back(request);
  endfunction

  function automatic void push_config(int number, bit [39:0] value, bit to_queue = 1'b1);
    request_t request;
    request.kind = 1'b1;
    request.data = {4'(number), value};
    if (to_queue) request_queue.push_back(request);
    else after_reset.push_back(request);
  endfunction

  function automatic void push_scene(scene_t scene, bit to_queue = 1'b1);
    push_config(0, scene.header_base, to_queue);
    push_config(1, scene.payload_base, to_queue);
    push_config(2, 40'(scene.tile_pitch), to_queue);
    push_config(3, 40'(scene.quant_mode), to_queue);
  endfunction

  // A random quad of the span x span quads from (qx, qy). Simulators evaluate the arguments of a call
  // in different orders, so each draw is a statement of its own, qx ahead of qy, and every simulator
  // sends the same requests.
  function automatic void push_random(int unsigned tile, int qx, int qy, int span, bit to_queue = 1'b1);
    int x;
    int y;
    x = qx + env.below(STREAM_TEST, span);
    y = qy + env.below(STREAM_TEST, span);
    push_texture(tile, x, y, to_queue);
  endfunction

  // one quad in each quadrant
  function automatic void push_quadrants(int unsigned tile, bit to_queue = 1'b1);
    for (int q = 0; q < 4; q++) push_random(tile, 4 * (q % 2), 4 * (q / 2), 4, to_queue);
  endfunction

  function automatic void push_whole(int unsigned tile);
    for (int qy = 0; qy < 8; qy++)
      for (int qx = 0; qx < 8; qx++) push_texture(tile, qx, qy);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle(string what);
    longint start = cycle;
    @(negedge clk);
    while (request_queue.size() > 0 || offer_valid || expect_queue.size() > 0) begin
      if (cycle - start > 200000) bench_fail({"requests not returned: ", what});
      @(negedge clk);
    end
  endtask

  task automatic set_watchdog(real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        bench_fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
      end
    join_none
  endtask

  // Requests put in after_reset are queued once the reset has acted, so the first is offered through
  // the release.
  task automatic pulse_core_reset(real length_ns);
    real start = off_edge($realtime);
    #(start - $realtime);
    if (verbose) $display("%0.3f ns: core reset for %0.3f ns", $realtime, length_ns);
    rst_n = 1'b0;
    request_queue.delete();
    wait_cycles(5);
    while (after_reset.size() > 0) request_queue.push_back(after_reset.pop_front());
    #(off_edge(start + length_ns) - $realtime);
    rst_n = 1'b1;
  endtask

  // A texture request for tile_after is offered on the first clk edge after the release.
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
    if (tile_after >= 0) push_random(tile_after, 0, 0, 8);
    #(release_time - $realtime);
    arst_n = 1'b1;
  endtask

  // Tile builder

  // Sixteen widths whose codes need exactly units words
  function automatic logic [15:0][3:0] widths_for(int units);
    logic [15:0][3:0] widths = '0;
    int low = 8 * units - 11 < 0 ? 0 : 8 * units - 11;
    int high = 8 * units - 4 > 128 ? 128 : 8 * units - 4;
    int total = low + env.below(STREAM_DATA, high - low + 1);
    while (total > 0) begin
      int k = env.below(STREAM_DATA, 16);
      if (widths[k] < 8) begin
        widths[k] = widths[k] + 1;
        total--;
      end
    end
    return widths;
  endfunction

  // A tile with the given lengths. A quadrant whose codes need fewer words carries random surplus.
  function automatic void build_tile(scene_t scene, int unsigned tile, int lengths [4], int needed [4]);
    bit [63:0] header;
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++) begin
      logic [15:0][3:0] widths;
      logic [271:0][7:0] bytes;
      int units;
      // widths ahead of the seed, as in push_random
      widths = widths_for(needed[q]);
      random_quadrant(widths, env.draw(STREAM_DATA), bytes, units);
      if (units != needed[q]) bench_fail($sformatf("tile builder: %0d units, wanted %0d", units, needed[q]));
      for (int k = 16 * units; k < 272; k++) bytes[k] = 8'(env.draw(STREAM_DATA));
      env.write_bytes(env.quadrant_address(scene, tile, q), bytes, 16 * lengths[q]);
      header[8*q +: 8] = 8'(lengths[q]);
      header[32 + 8*q +: 8] = 8'(env.draw(STREAM_DATA));
    end
    for (int k = 0; k < 8; k++) env.write_byte(env.header_address(scene, tile) + 40'(k), header[8*k +: 8]);
  endfunction

  function automatic void build_random_tile(scene_t scene, int unsigned tile, int shortest, int longest);
    int lengths [4];
    int needed [4];
    for (int q = 0; q < 4; q++) begin
      lengths[q] = shortest + env.below(STREAM_DATA, longest - shortest + 1);
      needed[q] = env.chance(STREAM_DATA, 25) ? 1 + env.below(STREAM_DATA, lengths[q]) : lengths[q];
    end
    build_tile(scene, tile, lengths, needed);
  endfunction

  // Adds total to the widths of the four channels of a subblock, at most 8 each
  function automatic void spread_widths(ref logic [15:0][3:0] widths, input int subblock, input int total);
    while (total > 0) begin
      int k = 4 * subblock + env.below(STREAM_DATA, 4);
      if (widths[k] < 8) begin
        widths[k] = widths[k] + 1;
        total--;
      end
    end
  endfunction

  // Widths of an 8-word quadrant whose residuals all lie in the top two subblocks. A total of 53 to
  // 60 needs exactly eight words, and it is split at random between the left and the right subblock.
  function automatic logic [15:0][3:0] top_widths();
    logic [15:0][3:0] widths = '0;
    int total = 53 + env.below(STREAM_DATA, 8);
    int left = total - 32 + env.below(STREAM_DATA, 65 - total);
    spread_widths(widths, 0, left);
    spread_widths(widths, 1, total - left);
    return widths;
  endfunction

  // A 2:1 tile, eight words a quadrant. Quadrants in wide have their residuals in the top two
  // subblocks, the others are spread over all sixteen codes.
  function automatic void build_wide_tile(scene_t scene, int unsigned tile, bit [3:0] wide);
    bit [63:0] header;
    /* verilator unroll_disable */
    for (int q = 0; q < 4; q++) begin
      logic [15:0][3:0] widths;
      logic [271:0][7:0] bytes;
      int units;
      widths = wide[q] ? top_widths() : widths_for(8);
      random_quadrant(widths, env.draw(STREAM_DATA), bytes, units);
      if (units != 8) bench_fail($sformatf("tile builder: %0d units, wanted 8", units));
      env.write_bytes(env.quadrant_address(scene, tile, q), bytes, 128);
      header[8*q +: 8] = 8'd8;
      header[32 + 8*q +: 8] = 8'(env.draw(STREAM_DATA));
    end
    for (int k = 0; k < 8; k++) env.write_byte(env.header_address(scene, tile) + 40'(k), header[8*k +: 8]);
  endfunction

  // Four different quadrant lengths of 1 to 17 words that sum to 32, as many words as a 2:1 tile
  function automatic void unequal_lengths(output int lengths [4]);
    bit distinct;
    do begin
      int total = 0;
      for (int q = 0; q < 3; q++) begin
        lengths[q] = 1 + env.below(STREAM_DATA, 17);
        total += lengths[q];
      end
      lengths[3] = 32 - total;
      distinct = lengths[3] >= 1 && lengths[3] <= 17;
      for (int a = 0; a < 4; a++)
        for (int b = a + 1; b < 4; b++)
          if (lengths[a] == lengths[b]) distinct = 1'b0;
    end while (!distinct);
  endfunction

  // Chunk order of the payload reads

  // Quadrant q of a tile is read in rounds of at most chunk_words words: round r takes words
  // r*chunk_words onwards of quadrants 0 to 3 in turn, each chunk one burst, split at 4 KB.
  typedef struct packed {
    bit [39:0] address;
    int        beats;
  } read_t;

  typedef struct {
    int        scene;
    int unsigned tile;
    read_t     reads [$];
    int        next;
    bit        cut;
  } fetch_t;

  bit check_order = 1'b1;
  int chunk_words = 4;
  scene_t order_scenes [$];
  int order_tiles [$];
  fetch_t fetches [$];
  int fetches_checked = 0;
  int header_reads = 0;

  function automatic int add_scene(scene_t scene, int tiles);
    order_scenes.push_back(scene);
    order_tiles.push_back(tiles);
    return order_scenes.size() - 1;
  endfunction

  function automatic void chunk_reads(scene_t scene, int unsigned tile, output read_t reads [$]);
    bit [63:0] header;
    int lengths [4];
    for (int k = 0; k < 8; k++) header[8*k +: 8] = env.read_byte(env.header_address(scene, tile) + 40'(k));
    for (int q = 0; q < 4; q++) lengths[q] = int'(header[8*q +: 8]);
    reads.delete();
    for (int round = 0; round * chunk_words < 17; round++) begin
      for (int q = 0; q < 4; q++) begin
        int first = round * chunk_words;
        int last = lengths[q] < first + chunk_words ? lengths[q] : first + chunk_words;
        bit [39:0] address;
        int page_words;
        if (lengths[q] <= first) continue;
        address = env.quadrant_address(scene, tile, q) + 40'(16 * first);
        page_words = (4096 - int'(address[11:0])) / 16;
        if (last - first > page_words) begin
          reads.push_back('{address, page_words});
          reads.push_back('{address + 40'(16 * page_words), last - first - page_words});
        end else begin
          reads.push_back('{address, last - first});
        end
      end
    end
  endfunction

  function automatic string read_text(read_t value);
    return $sformatf("%010x of %0d beats", value.address, value.beats);
  endfunction

  function automatic void order_read(bit [39:0] address, int beats);
    int scene = -1;
    int unsigned tile;
    int open = -1;
    read_t seen = '{address, beats};

    // header line of a known scene
    foreach (order_scenes[s]) begin
      bit [39:0] offset = address - order_scenes[s].header_base;
      if (offset < 40'(8 * order_tiles[s] + 128)) begin
        if (beats != 4 || address[5:0] != 0)
          bench_fail($sformatf("read burst at %s in the header region is not one line", read_text(seen)));
        foreach (fetches[f])
          if (!fetches[f].cut && fetches[f].next > 0)
            bench_fail($sformatf("header line read at %010x between the bursts of tile %05x (after %0d of %0d)",
                                 address, fetches[f].tile, fetches[f].next, fetches[f].reads.size()));
        header_reads++;
        return;
      end
    end

    // payload of a known scene
    foreach (order_scenes[s]) begin
      bit [39:0] offset = address - order_scenes[s].payload_base;
      longint span = 64 * longint'(order_scenes[s].tile_pitch);
      if (span > 0 && offset < 40'(span * order_tiles[s])) begin
        scene = s;
        tile = int'(longint'(offset) / span);
      end
    end
    if (scene < 0) begin
      bench_fail($sformatf("read burst at %s lies outside every header and payload region", read_text(seen)));
      return;
    end

    foreach (fetches[f])
      if (fetches[f].scene == scene && fetches[f].tile == tile) open = f;
    if (open >= 0) begin
      read_t want = fetches[open].reads[fetches[open].next];
      if (want == seen) begin
        fetches[open].next++;
        if (fetches[open].next == fetches[open].reads.size()) begin
          fetches.delete(open);
          fetches_checked++;
        end
        return;
      end
      if (!fetches[open].cut) begin
        bench_fail($sformatf("tile %05x: read burst %0d is at %s, expected %s in chunk order of %0d words",
                             tile, fetches[open].next, read_text(seen), read_text(want), chunk_words));
        return;
      end
      fetches.delete(open);
    end

    // first burst of a fetch
    begin
      fetch_t fetch;
      fetch.scene = scene;
      fetch.tile = tile;
      fetch.next = 1;
      fetch.cut = 1'b0;
      chunk_reads(order_scenes[scene], tile, fetch.reads);
      if (fetch.reads.size() == 0 || fetch.reads[0] != seen) begin
        bench_fail($sformatf("tile %05x: the fetch starts with a read burst at %s, expected %s in chunk order of %0d words",
                             tile, read_text(seen), fetch.reads.size() > 0 ? read_text(fetch.reads[0]) : "none",
                             chunk_words));
        return;
      end
      if (fetch.reads.size() == 1) fetches_checked++;
      else fetches.push_back(fetch);
    end
  endfunction

  always @(posedge aclk)
    if (check_order && arst_n === 1'b1 && axi_arvalid === 1'b1 && axi_arready === 1'b1)
      order_read(axi_araddr, int'(axi_arlen) + 1);

  // A reset may end a fetch early.
  always @(negedge rst_n or negedge arst_n)
    foreach (fetches[f]) fetches[f].cut = 1'b1;

  function automatic void order_done();
    foreach (fetches[f])
      if (!fetches[f].cut)
        bench_fail($sformatf("tile %05x: only %0d of its %0d read bursts were issued", fetches[f].tile,
                             fetches[f].next, fetches[f].reads.size()));
  endfunction

  // Bursts from entry since onwards whose last beat has not arrived
  function automatic int bursts_in_flight(int since);
    int count = 0;
    for (int k = since; k < env.burst_log.size(); k++)
      if (env.burst_log[k].done == 0.0) count++;
    return count;
  endfunction

  // Bursts from entry since onwards that read the payload of a tile
  function automatic int payload_bursts(scene_t scene, int unsigned tile, int since);
    bit [39:0] low = env.quadrant_address(scene, tile, 0);
    bit [39:0] high = low + 40'(64 * int'(scene.tile_pitch));
    int count = 0;
    for (int k = since; k < env.burst_log.size(); k++)
      if (env.burst_log[k].address >= low && env.burst_log[k].address < high) count++;
    return count;
  endfunction

  // (a) Core reset with many bursts outstanding. The first scene's 9-word quadrants take three bursts
  // each (4, 4 and 1 beats) and keep up to 34 in flight, more than a 5-bit count holds, and the
  // second scene's take one or two beats. The two scenes use other addresses and other data, so a
  // beat of an old burst that landed as new data gives a wrong quad.

  // The memory's latency rises with each burst after spread_mark. This is a process of its own,
  // because Verilator copies a forked process's automatic variables, so a flag local to the task
  // never stopped a forked loop.
  bit spread_latency = 1'b0;
  int spread_mark = 0;

  always @(negedge clk)
    if (spread_latency) env.axi_latency_ns = 500.0 + 25.0 * (env.burst_log.size() - spread_mark);

  task automatic run_core_reset_inflight();
    scene_t scenes [2];
    int tiles = 48;
    int thresholds [4] = '{34, 2, 20, 8};
    int most = 0;
    scenes[0] = '{40'h10_0000_0000, 40'h20_0000_0fc0, 10'd20, 2'd1};
    scenes[1] = '{40'h30_0000_0040, 40'h40_0000_0000, 10'd2, 2'd2};
    foreach (scenes[s]) begin
      void'(add_scene(scenes[s], tiles));
      for (int t = 0; t < tiles; t++) build_random_tile(scenes[s], t, s == 0 ? 9 : 1, s == 0 ? 9 : 2);
    end
    env.axi_latency_ns = 500.0;
    env.axi_arready_wait = 0;
    env.axi_arready_hold = 0;
    push_scene(scenes[0]);
    wait_idle("first scene");

    foreach (thresholds[round]) begin
      scene_t now = scenes[round % 2];
      scene_t next = scenes[(round + 1) % 2];
      int mark = env.burst_log.size();
      int in_flight;
      longint start = cycle;

      // Each burst of the round is answered 25 ns after the one before it, so the last beats return
      // with gaps, in any of which a drain count that had wrapped would read zero.
      spread_mark = mark;
      spread_latency = 1'b1;
      for (int t = 0; t < tiles; t++) push_random(t, 0, 0, 8);
      while (bursts_in_flight(mark) < thresholds[round]) begin
        if (cycle - start > 5000)
          bench_fail($sformatf("core_reset_inflight: only %0d bursts in flight, wanted %0d", bursts_in_flight(mark),
                               thresholds[round]));
        @(negedge clk);
      end
      in_flight = bursts_in_flight(mark);
      if (in_flight > most) most = in_flight;
      $display("core_reset_inflight: round %0d, core reset with %0d bursts in flight, %0d requests waiting",
               round, in_flight, expect_queue.size());

      // the next scene, its tiles and the same tile numbers again
      push_scene(next, 1'b0);
      for (int t = 0; t < tiles; t++) push_random(t, 0, 0, 8, 1'b0);
      for (int t = tiles - 1; t >= 0; t -= 3) push_quadrants(t, 1'b0);
      pulse_core_reset(RESET_NS);
      spread_latency = 1'b0;
      @(negedge clk);
      env.axi_latency_ns = 500.0;
      if (bursts_in_flight(mark) == 0)
        bench_fail("core_reset_inflight: every old burst had ended at the release");
      wait_idle("after the core reset");
    end
    $display("core_reset_inflight: up to %0d bursts in flight at a reset", most);
  endtask

  // (b) Header line misses whose fill meets the lanes starting a tile. Tile A is the last of header
  // line L and tile B lies in a line that is not cached. In the first pattern lines L and L+1 are
  // cached, so A fetches its payload at once and B's line is read behind it; B's fill then lands from
  // A's last payload beat into A's decode. In the second pattern lines L+1 and L+2 are cached, so A
  // misses too, and B's line L+3 waits for A's line and races A's payload, landing around A's first
  // payload beat. The gap between the requests of A and B and the memory latency are swept in both.
  // Tile C of a cached line follows B.
  task automatic run_header_fill_job_start();
    scene_t scene = '{40'h50_0000_0000, 40'h60_0000_0000, 10'd17, 2'd0};
    int tiles = 64;
    real latencies [3] = '{40.0, 90.0, 160.0};
    real earliest [2] = '{1.0e9, 1.0e9};
    real latest [2] = '{-1.0e9, -1.0e9};
    int measured [2] = '{0, 0};
    int steps = 0;
    void'(add_scene(scene, tiles));
    for (int t = 0; t < tiles; t++) build_random_tile(scene, t, 1, 17);
    push_scene(scene);
    wait_idle("scene");

    for (int pattern = 0; pattern < 2; pattern++) begin
      foreach (latencies[l]) begin
        env.axi_latency_ns = latencies[l];
        for (int gap = 0; gap < 120; gap += 2) begin
          int line = (gap / 2) % 4;
          int unsigned warm = 8 * (line + pattern);
          int unsigned first = 8 * line + 7 - l;
          int unsigned second = 8 * (line + 2 + pattern) + (gap / 2) % 8;
          int unsigned third = 8 * (line + 1) + 1 + l;
          bit [39:0] payload = env.quadrant_address(scene, first, 0);
          int mark;
          int entry_line = -1;
          real first_beat = -1.0;
          real last_beat = -1.0;

          // the packet empties both caches, and one quad of the warm tile brings in its line and the next
          push_config(3, 40'(scene.quant_mode));
          push_texture(warm, 0, 0);
          wait_idle("header lines");
          mark = env.burst_log.size();
          push_whole(first);
          wait_cycles(gap);
          push_whole(second);
          push_whole(third);
          wait_idle("header fill at job start");

          for (int k = mark; k < env.burst_log.size(); k++) begin
            bit [39:0] address = env.burst_log[k].address;
            bit [39:0] offset = address - payload;
            if (entry_line < 0 && address == (env.header_address(scene, second) & ~40'h3f) && env.burst_log[k].beats == 4)
              entry_line = k;
            if (offset < 40'(64 * 17)) begin
              if (first_beat < 0.0) first_beat = env.burst_log[k].issued + env.axi_latency_ns;
              if (env.burst_log[k].done > last_beat) last_beat = env.burst_log[k].done;
            end
          end
          if (entry_line >= 0 && first_beat >= 0.0) begin
            real difference = env.burst_log[entry_line].done - (pattern == 0 ? last_beat : first_beat);
            if (difference < earliest[pattern]) earliest[pattern] = difference;
            if (difference > latest[pattern]) latest[pattern] = difference;
            measured[pattern]++;
          end
          steps++;
        end
      end
    end

    // consecutive tiles across header lines, the last lookups waiting on lines fetched ahead
    push_config(3, 40'(scene.quant_mode));
    for (int t = 5; t < 27; t++) push_whole(t);
    wait_idle("tiles across header lines");
    $display("header_fill_job_start: %0d steps. B's header fill ended %0.1f to %0.1f ns after A's last payload beat (%0d steps of the first pattern)",
             steps, earliest[0], latest[0], measured[0]);
    $display("header_fill_job_start: and %0.1f to %0.1f ns after A's first payload beat was due (%0d steps of the second pattern)",
             earliest[1], latest[1], measured[1]);
    if (measured[0] == 0 || measured[1] == 0) bench_fail("header_fill_job_start: a pattern saw no header fill of B");
  endtask

  // (c) A fabric reset and then a core reset in the middle of tiles with unequal quadrants, at
  // several bursts into the fetch. Traffic after each reset is checked in full.
  task automatic run_resets_midtile();
    scene_t scene = '{40'h70_0000_0000, 40'h70_0010_0000, 10'd17, 2'd3};
    int shapes [6][4] = '{'{1, 17, 5, 9}, '{17, 1, 1, 17}, '{4, 4, 4, 17}, '{2, 6, 10, 14}, '{17, 17, 17, 1},
                          '{9, 1, 17, 3}};
    int cuts [3] = '{1, 4, 7};
    int tiles = 32;
    void'(add_scene(scene, tiles));
    for (int t = 0; t < tiles; t++) begin
      int lengths [4];
      int needed [4];
      for (int q = 0; q < 4; q++) begin
        lengths[q] = shapes[t % 6][q];
        needed[q] = t >= 12 && q == t % 4 ? 1 + env.below(STREAM_DATA, lengths[q]) : lengths[q];
      end
      build_tile(scene, t, lengths, needed);
    end
    env.axi_latency_ns = 120.0;
    push_scene(scene);
    wait_idle("scene");

    for (int fabric = 1; fabric >= 0; fabric--) begin
      foreach (cuts[c]) begin
        int unsigned tile = 2 * c + 1 - fabric;
        int mark;
        longint start;

        // the packet empties the tile directory, so every tile below is fetched
        push_config(3, 40'(scene.quant_mode));
        wait_idle("barrier");
        mark = env.burst_log.size();
        start = cycle;
        push_quadrants(tile);
        push_quadrants(tile + 12);
        push_texture(tile + 6, 3, 3);

        // A design that splits the tile into fewer bursts is reset at its last one.
        while (payload_bursts(scene, tile, mark) < cuts[c] && cycle - start < 3000) @(negedge clk);
        if (payload_bursts(scene, tile, mark) == 0) bench_fail($sformatf("resets_midtile: tile %0d was not fetched", tile));
        $display("resets_midtile: %s reset after %0d payload bursts of tile %0d (%0d-%0d-%0d-%0d words), %0d requests waiting",
                 fabric ? "fabric" : "core", payload_bursts(scene, tile, mark), tile, shapes[tile % 6][0], shapes[tile % 6][1],
                 shapes[tile % 6][2], shapes[tile % 6][3], expect_queue.size());
        if (fabric) begin
          pulse_fabric_reset(RESET_NS, tile);
        end else begin
          push_scene(scene, 1'b0);
          push_quadrants(tile, 1'b0);
          pulse_core_reset(RESET_NS);
        end
        wait_idle("after the reset");

        // the cut tile, its neighbours and a tile behind, all strict
        push_quadrants(tile);
        push_quadrants(tile + 12);
        push_quadrants(tile + 1);
        for (int t = 0; t < 8; t++) push_random((tile + 3 + t) % tiles, 0, 0, 8);
        wait_idle("traffic after the reset");
        if (lenient_tiles.size() > 0) bench_fail("resets_midtile: lenient requests left after the traffic");
      end
    end
  endtask

  // Rate runs on stress tiles

  // The specification's rate at the simulated clock, such as "4,000 Mpixel/s of four pixels a cycle at
  // the 1,000 MHz core clock"
  function automatic string rate_bound();
    return $sformatf("%s Mpixel/s of four pixels a cycle at the %s MHz core clock",
                     grouped(longint'(DECODE_PIXELS_PER_CYCLE * core_mhz)), grouped(longint'(core_mhz)));
  endfunction

  function automatic string grouped(longint value);
    string text = $sformatf("%0d", value);
    for (int k = text.len() - 3; k > 0; k -= 3) text = {text.substr(0, k - 1), ",", text.substr(k, text.len() - 1)};
    return text;
  endfunction

  // Tiles 0 to 767 are streamed as in the main testbench's workload, one quad in each quadrant, and
  // the rate is taken from the first returns of tiles 128 and 704. The probe of the rate runner
  // numbers the tiles from the last configuration packet, so no other request may come between.
  task automatic stream_tiles(string name, string figure, scene_t scene);
    int tiles = 768;
    int first = 128;
    int last = tiles - 64;
    real pixels = 256.0 * (last - first);
    real cycles;
    real rate;
    push_scene(scene);
    wait_idle({name, " configuration"});
    first_return.delete();
    mark_returns = 1'b1;
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 64) @(negedge clk);
      push_quadrants(t);
    end
    wait_idle(name);
    mark_returns = 1'b0;
    if (!first_return.exists(first) || !first_return.exists(last))
      bench_fail($sformatf("%s: tile %0d or %0d returned no quad", name, first, last));
    cycles = real'(first_return[last] - first_return[first]);
    rate = pixels * core_mhz / cycles;
    $display("%s: tiles %0d to %0d returned their first quad %0.0f clk cycles apart, %0.3f pixels a cycle", name, first,
             last, cycles, pixels / cycles);
    $display("FIGURE %s_mpixel_per_s %0.1f", figure, rate);
    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
      bench_fail($sformatf("%s: decode rate %0.1f Mpixel/s is below the %s", name, rate, rate_bound()));
  endtask

  // (d) 2:1 tiles with wide top subblocks, so a lane needs its later words soon after its job
  // starts. Half the tiles are wide in every quadrant, the rest in a random nonempty set.
  task automatic run_rate_wide();
    scene_t scene = '{40'h80_0000_0000, 40'h90_0000_0000, 10'd8, 2'd1};
    int wide_quadrants [4] = '{0, 0, 0, 0};
    int all_wide = 0;
    void'(add_scene(scene, 768));
    for (int t = 0; t < 768; t++) begin
      bit [3:0] wide = env.chance(STREAM_DATA, 50) ? 4'hf : 4'(1 + env.below(STREAM_DATA, 15));
      for (int q = 0; q < 4; q++) wide_quadrants[q] += wide[q];
      if (wide == 4'hf) all_wide++;
      build_wide_tile(scene, t, wide);
    end
    $display("rate_wide: quadrants 0, 1, 2 and 3 wide in %0d, %0d, %0d and %0d tiles, all four in %0d",
             wide_quadrants[0], wide_quadrants[1], wide_quadrants[2], wide_quadrants[3], all_wide);
    stream_tiles("rate_wide", "wide", scene);
  endtask

  // (e) Tiles of four different quadrant lengths that sum to 32 words. The pitch of 17 units gives
  // every quadrant room for 17 words, so some chunks cross a 4 KB page.
  task automatic run_rate_unequal();
    scene_t scene = '{40'ha0_0000_0000, 40'hb0_0000_0000, 10'd17, 2'd2};
    int longest [4] = '{0, 0, 0, 0};
    void'(add_scene(scene, 768));
    for (int t = 0; t < 768; t++) begin
      int lengths [4];
      int top = 0;
      unequal_lengths(lengths);
      for (int q = 1; q < 4; q++)
        if (lengths[q] > lengths[top]) top = q;
      longest[top]++;
      build_tile(scene, t, lengths, lengths);
    end
    $display("rate_unequal: the longest quadrant is quadrant 0, 1, 2 and 3 in %0d, %0d, %0d and %0d tiles", longest[0],
             longest[1], longest[2], longest[3]);
    stream_tiles("rate_unequal", "unequal", scene);
  endtask

  // (i) Whole tiles whose codes need fewer words than their lengths. Every quadrant is 8 words long
  // (2:1) and its sixteen width codes are drawn from 0 to 3, so its codes need 2 to 7 words and the
  // rest is random surplus. All 64 quads of tiles 0 to 79 are read in raster order, tile after tile,
  // and the rate is taken from the first returns of tiles 12 and 76. +surplus_lengths=unequal gives
  // each tile four different lengths that sum to 32 words instead, and +surplus_widest=N draws the
  // codes from 0 to N. A quadrant whose codes would need more words than its length has codes taken
  // down at random until they fit.
  task automatic run_rate_surplus();
    scene_t scene = '{40'h18_0000_0000, 40'h28_0000_0000, 10'd32, 2'd1};
    int tiles = 80;
    int first = 12;
    int last = 76;
    int widest = 3;
    string shape = "equal";
    int surplus = 0;
    int total = 0;
    real pixels = 256.0 * (last - first);
    real cycles;
    real rate;
    void'($value$plusargs("surplus_widest=%d", widest));
    void'($value$plusargs("surplus_lengths=%s", shape));
    if (shape != "equal" && shape != "unequal") bench_fail({"rate_surplus: +surplus_lengths is equal or unequal, not ", shape});
    if (widest < 0 || widest > 8) bench_fail($sformatf("rate_surplus: +surplus_widest=%0d is outside 0 to 8", widest));
    void'(add_scene(scene, tiles));

    for (int t = 0; t < tiles; t++) begin
      bit [63:0] header;
      int lengths [4] = '{8, 8, 8, 8};
      if (shape == "unequal") unequal_lengths(lengths);
      /* verilator unroll_disable */
      for (int q = 0; q < 4; q++) begin
        logic [15:0][3:0] widths;
        logic [271:0][7:0] bytes;
        int units;
        int sum = 0;
        /* verilator unroll_disable */
        for (int k = 0; k < 16; k++) begin
          widths[k] = 4'(env.below(STREAM_DATA, widest + 1));
          sum += int'(widths[k]);
        end
        while ((64 + 16 * sum + 127) / 128 > lengths[q]) begin
          int k = env.below(STREAM_DATA, 16);
          if (widths[k] != 0) begin
            widths[k] = widths[k] - 1;
            sum--;
          end
        end
        random_quadrant(widths, env.draw(STREAM_DATA), bytes, units);
        for (int k = 16 * units; k < 272; k++) bytes[k] = 8'(env.draw(STREAM_DATA));
        env.write_bytes(env.quadrant_address(scene, t, q), bytes, 16 * lengths[q]);
        header[8*q +: 8] = 8'(lengths[q]);
        header[32 + 8*q +: 8] = 8'(env.draw(STREAM_DATA));
        surplus += lengths[q] - units;
        total += lengths[q];
      end
      for (int k = 0; k < 8; k++) env.write_byte(env.header_address(scene, t) + 40'(k), header[8*k +: 8]);
    end
    $display("rate_surplus: %0d tiles of %s lengths, codes 0 to %0d, %0d of their %0d words surplus", tiles, shape, widest,
             surplus, total);

    push_scene(scene);
    wait_idle("rate_surplus configuration");
    first_return.delete();
    mark_returns = 1'b1;
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 128) @(negedge clk);
      push_whole(t);
    end
    wait_idle("rate_surplus");
    mark_returns = 1'b0;
    if (!first_return.exists(first) || !first_return.exists(last))
      bench_fail($sformatf("rate_surplus: tile %0d or %0d returned no quad", first, last));
    cycles = real'(first_return[last] - first_return[first]);
    rate = pixels * core_mhz / cycles;
    $display("rate_surplus: tiles %0d to %0d returned their first quad %0.0f clk cycles apart, %0.3f pixels a cycle", first,
             last, cycles, pixels / cycles);
    $display("rate_surplus: %0.2f clk cycles a tile", cycles / (last - first));
    $display("FIGURE surplus_mpixel_per_s %0.1f", rate);
    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
      bench_fail($sformatf("rate_surplus: decode rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
  endtask

  // (f) Payload errors on the first word of a lane's next job. In a stream of 2:1 tiles, every third
  // tile has an SLVERR beat on the first word of one quadrant, so while a lane decodes a good tile
  // its spare word often holds the next job's first word with the error bit set. The good tile must
  // still decode, and the next one must return the error.
  task automatic run_error_next_job();
    scene_t scene = '{40'hc0_0000_0000, 40'hd0_0000_0000, 10'd8, 2'd1};
    int tiles = 96;
    int errors = 0;
    void'(add_scene(scene, tiles));
    for (int t = 0; t < tiles; t++) build_wide_tile(scene, t, 4'h0);
    push_scene(scene);
    wait_idle("error_next_job configuration");
    for (int t = 1; t < tiles; t += 3) begin
      bit [39:0] base = env.quadrant_address(scene, t, t % 4);
      env.error_windows.push_back('{base, base + 40'h10, 2'd2});
      errors++;
    end
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 64) @(negedge clk);
      push_quadrants(t);
    end
    wait_idle("error_next_job");
    env.error_windows.delete();
    $display("error_next_job: %0d tiles, %0d with an error on a quadrant's first word", tiles, errors);
  endtask

  // (g) Short streams after idle gaps of 0 to 70 cycles. The round count runs on while the lanes
  // are idle, so the first tile's jobs reach the lanes at a phase of the round that moves by a cycle
  // from one stream to the next. Every quad is checked, and each tile after the first of a stream
  // must return its first quad exactly 64 cycles after the tile before.
  task automatic run_round_phase();
    scene_t scene = '{40'he0_0000_0000, 40'hf0_0000_0000, 10'd8, 2'd1};
    int streams = 71;
    int length = 12;
    void'(add_scene(scene, streams * length));
    for (int t = 0; t < streams * length; t++) build_wide_tile(scene, t, 4'h0);
    env.axi_latency_ns = 100.0;
    push_scene(scene);
    wait_idle("round_phase configuration");

    for (int gap = 0; gap < streams; gap++) begin
      int unsigned first = gap * length;
      wait_cycles(gap);
      first_return.delete();
      mark_returns = 1'b1;
      for (int k = 0; k < length; k++) push_quadrants(first + k);
      wait_idle("round_phase stream");
      mark_returns = 1'b0;
      for (int k = 1; k < length; k++) begin
        longint interval = first_return[first + k] - first_return[first + k - 1];
        if (interval != 64)
          bench_fail($sformatf("round_phase: after a gap of %0d cycles, tile %0d of the stream returned %0d cycles after the one before, not 64",
                               gap, k, interval));
      end
    end

    // arrivals around lane 0's round start, where the bench can see the rounds
    if (fbcd_grade_check_pkg::lanes_bound != 4'h0) begin
      bit [63:0] seen = fbcd_grade_check_pkg::arrival_offsets;
      $display("round_phase: jobs reached lane 0's empty queue in %0d of the 64 advance cycles of its round", $countones(seen));
      for (int p = -8; p <= 8; p++)
        if (!seen[(p + 64) % 64])
          bench_fail($sformatf("round_phase: no job reached lane 0's empty queue %0d advance cycles from its round start", p));
    end
    $display("round_phase: %0d streams of %0d tiles, each tile 64 cycles after the one before", streams, length);
  endtask

  // (h) Header line fills while dense quadrants decode. Each tile has two neighbouring quadrants of 17
  // words, every width code at or near 8, whose lanes need a word every four cycles for the whole job,
  // and two quadrants of one word. The dense pair moves on by a quadrant from tile to tile. The stream
  // takes every other tile, so the lookups reach a new header line every fourth tile, and its words
  // are read from staging while the lanes decode. Each tile after the first must return its first
  // quad exactly 64 cycles after the tile before.
  task automatic run_header_port();
    scene_t scene = '{40'h68_0000_0000, 40'h78_0000_0000, 10'd17, 2'd2};
    int tiles = 320;
    int late = 0;
    longint longest = 64;
    real latency_ns = 40.0;
    void'(add_scene(scene, 2 * tiles));
    for (int t = 0; t < tiles; t++) begin
      int lengths [4] = '{1, 1, 1, 1};
      lengths[t % 4] = 17;
      lengths[(t + 1) % 4] = 17;
      build_tile(scene, 2 * t, lengths, lengths);
    end
    void'($value$plusargs("latency_ns=%f", latency_ns));
    env.axi_latency_ns = latency_ns;
    push_scene(scene);
    wait_idle("header_port configuration");

    first_return.delete();
    mark_returns = 1'b1;
    for (int t = 0; t < tiles; t++) begin
      while (request_queue.size() > 64) @(negedge clk);
      push_quadrants(2 * t);
    end
    wait_idle("header_port");
    mark_returns = 1'b0;

    for (int t = 1; t < tiles; t++) begin
      longint interval = first_return[2 * t] - first_return[2 * t - 2];
      if (interval != 64) late++;
      if (interval > longest) longest = interval;
      if (interval != 64 && verbose)
        $display("header_port: tile %0d returned %0d cycles after the one before", 2 * t, interval);
    end
    $display("header_port: %0d tiles over %0d header lines, %0d returned other than 64 cycles after the one before, up to %0d",
             tiles, header_reads, late, longest);
    if (late > 0)
      bench_fail($sformatf("header_port: %0d of %0d tiles returned other than 64 cycles after the one before, up to %0d",
                           late, tiles - 1, longest));
  endtask

  // The checks bound into the design are absent where it is flattened, as for mutants.
  function automatic void check_summary();
    bit [3:0] lanes = fbcd_grade_check_pkg::lanes_bound;
    if (lanes == 4'h0) begin
      $display("round check: not bound, since the checks are not compiled or the design has no lane instances");
    end else begin
      if (lanes != 4'hf) bench_fail($sformatf("round check: bound in lanes %b only", lanes));
      if (fbcd_grade_check_pkg::lead_rounds == 0) bench_fail("round check: lane 0 ran no round");
      $display("round check: %0d rounds of lane 0, %0d with a tile started in every lane, %0d starts of lanes 1 to 3 checked",
               fbcd_grade_check_pkg::lead_rounds, fbcd_grade_check_pkg::full_rounds, fbcd_grade_check_pkg::lane_rounds);
    end
    if (!fbcd_grade_check_pkg::port_bound)
      $display("port check: not bound, since the checks are not compiled or the design has no fetch instance");
    else
      $display("port check: %0d payload and %0d header reads, a header read waited up to %0d cycles",
               fbcd_grade_check_pkg::payload_reads, fbcd_grade_check_pkg::header_reads,
               fbcd_grade_check_pkg::longest_header_wait);
  endfunction

  // Run

  initial begin
    string test;
    int unsigned seed;
    int value;
    real limit_us;
    failed = 1'b0;
    env = new();
    if (!$value$plusargs("test=%s", test)) test = "core_reset_inflight";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("check_order=%d", value)) check_order = value != 0;
    if ($value$plusargs("chunk_words=%d", value)) chunk_words = value;
    verbose = $test$plusargs("verbose");
    env.seed_random(seed);
    $display("fbcd_grade_tb: test %s, seed %0d, chunk order %s, %0d words a chunk", test, seed,
             check_order ? "checked" : "not checked", chunk_words);

    // A request still offered at a core reset is taken under the reset configuration, whose header
    // lines start at address 0.
    void'(add_scene('0, 1 << 20));

    limit_us = test == "header_fill_job_start" ? 2000 : 400;
    set_watchdog(limit_us);
    wait_cycles(5);
    #(off_edge($realtime + RESET_NS) - $realtime);
    rst_n = 1'b1;
    arst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "core_reset_inflight": run_core_reset_inflight();
      "header_fill_job_start": run_header_fill_job_start();
      "resets_midtile": run_resets_midtile();
      "rate_wide": run_rate_wide();
      "rate_unequal": run_rate_unequal();
      "rate_surplus": run_rate_surplus();
      "error_next_job": run_error_next_job();
      "round_phase": run_round_phase();
      "header_port": run_header_port();
      default: bench_fail({"unknown test ", test});
    endcase

    wait_idle("end of the run");
    if (check_order) order_done();
    $display("fbcd_grade_tb: %0d requests taken (%0d lost in resets), %0d quads returned, %0d with tex_error (%0d allowed by a fabric reset)",
             requests_taken, requests_lost, quads_returned, error_quads, lenient_errors);
    $display("fbcd_grade_tb: %0d core and %0d fabric resets, %0d bursts, %0d tile fetches and %0d header lines in order, %0d clk cycles of %0.3f ns",
             core_resets, fabric_resets, env.burst_log.size(), fetches_checked, header_reads, cycle, period_ns);
    check_summary();
    $display("BENCH PASS");
    $finish;
  end

endmodule
