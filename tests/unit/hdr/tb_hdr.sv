// Unit testbench of the header cache against a model of its sets
module tb_hdr;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic         cache_invalidate = 1'b0;
  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [19:0]  alloc_tile = '0;
  logic [2:0]   alloc_slot = '0;
  logic         line_valid;
  logic         line_ready = 1'b0;
  logic [16:0]  line_index;
  logic         hword_valid;
  logic         hword_ready = 1'b0;
  logic [1:0]   hword_index;
  logic         hword_rvalid = 1'b0;
  logic [127:0] hword_rdata = '0;
  logic         hword_rerror = 1'b0;
  logic         hline_done;
  logic         hline_arrived = 1'b0;
  logic         line_pending;
  logic         job_valid;
  logic         job_ready = 1'b0;
  logic [2:0]   job_slot;
  logic [19:0]  job_tile;
  logic [63:0]  job_header;
  logic         job_error;

  fbcd_hdr u_hdr (.*);

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // headers in memory; a generation number stands for a configuration change
  int generation = 0;
  logic [7:0] bad_length [logic [19:0]];

  function automatic logic [63:0] header(input logic [19:0] tile);
    logic [63:0] h;
    logic [63:0] value;
    h = ({44'd0, tile} + 64'(generation) * 64'h1_0000_0000) * 64'h9e37_79b9_7f4a_7c15;
    h = h ^ (h >> 29);
    value[63:32] = h[63:32];
    for (int q = 0; q < 4; q++) begin
      value[8*q +: 8] = 8'd1 + 8'(h[8*q +: 8] % 8'd17);
    end
    if (bad_length.exists(tile)) begin
      value[15:8] = bad_length[tile];
    end
    return value;
  endfunction

  function automatic bit length_bad(input logic [63:0] value);
    for (int q = 0; q < 4; q++) begin
      if (value[8*q +: 8] == 8'd0 || value[8*q +: 8] > 8'd17) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // model of the sets, updated on every lookup and on every finished fill
  bit          model_valid [64][2];
  logic [13:0] model_tag [64][2];
  bit          model_victim [64];
  int          error_once [logic [16:0]];

  typedef struct {
    logic [19:0] tile;
    logic [2:0]  slot;
    bit          error;
  } job_t;

  job_t        job_q[$];
  int          misses = 0;
  int          lookups = 0;
  int          demand_count = 0;
  int          ahead_count = 0;
  logic [16:0] last_line = '0;

  // the lookup that missed and waits for a fill of its line
  bit          waiting = 1'b0;
  logic [19:0] wait_tile;
  logic [2:0]  wait_slot;

  // A line counts as present when the first set of the line holds its tag,
  // which is the set that the cache checks before it fetches a line ahead.
  function automatic bit line_present(input logic [16:0] line);
    logic [5:0] s;
    s = {line[2:0], 3'd0};
    for (int w = 0; w < 2; w++) begin
      if (model_valid[s][w] && model_tag[s][w] == line[16:3]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void lookup(input logic [19:0] tile, input logic [2:0] slot);
    logic [5:0]  set;
    logic [13:0] tag;
    job_t        job;
    set = tile[5:0];
    tag = tile[19:6];
    lookups++;
    last_line = tile[19:3];
    for (int w = 0; w < 2; w++) begin
      if (model_valid[set][w] && model_tag[set][w] == tag) begin
        model_victim[set] = !w[0];
        job.tile = tile;
        job.slot = slot;
        job.error = length_bad(header(tile));
        job_q.push_back(job);
        return;
      end
    end
    misses++;
    waiting = 1'b1;
    wait_tile = tile;
    wait_slot = slot;
  endfunction

  function automatic void fill(input logic [16:0] line, input bit line_error);
    logic [13:0] tag;
    bit          way [8];
    job_t        job;
    tag = line[16:3];
    for (int j = 0; j < 8; j++) begin
      logic [5:0] s;
      s = {line[2:0], 3'(j)};
      if (model_valid[s][1] && model_tag[s][1] == tag) begin
        way[j] = 1'b1;
      end else if (model_valid[s][0] && model_tag[s][0] == tag) begin
        way[j] = 1'b0;
      end else if (!model_valid[s][0]) begin
        way[j] = 1'b0;
      end else if (!model_valid[s][1]) begin
        way[j] = 1'b1;
      end else begin
        way[j] = model_victim[s];
      end
      // a line with an error is read for its error bits only and evicts nothing
      if (!line_error) begin
        model_tag[s][way[j]] = tag;
        model_valid[s][way[j]] = 1'b0;
        model_victim[s] = !way[j];
      end
    end
    if (!line_error) begin
      for (int j = 0; j < 8; j++) begin
        model_valid[{line[2:0], 3'(j)}][way[j]] = 1'b1;
      end
    end
    if (waiting && wait_tile[19:3] == line) begin
      job.tile = wait_tile;
      job.slot = wait_slot;
      job.error = line_error || length_bad(header(wait_tile));
      job_q.push_back(job);
      waiting = 1'b0;
    end
  endfunction

  // knobs
  int line_pct = 100;
  int word_pct = 100;
  int job_pct = 100;
  int alloc_pct = 100;
  int alloc_gap = 0;
  int fetch_min = 5;
  int fetch_max = 5;

  // allocations to send
  typedef struct {
    logic [19:0] tile;
    logic [2:0]  slot;
  } alloc_t;

  alloc_t alloc_q[$];
  int     last_take = 0;

  function automatic void allocate(input logic [19:0] tile);
    alloc_q.push_back('{tile, 3'(alloc_q.size() + lookups)});
  endfunction

  // stand-in for the fetch unit
  typedef struct {
    logic [16:0] line;
    bit          error;
    bit          ahead;
    bit          arrived_seen;
    int          arrival;
    int          words_read;
  } extent_t;

  extent_t     extent_q[$];
  int          rvalid_due = -1;
  int          rvalid_word = 0;
  int          line_count = 0;
  int          jobs_done = 0;
  int          error_jobs = 0;
  int          fills_done = 0;
  int          tag_cycles = 0;
  logic [16:0] line_log[$];

  function automatic logic [127:0] line_word(input logic [16:0] line, input int w);
    return {header({line, 3'(2 * w + 1)}), header({line, 3'(2 * w)})};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({alloc_ready, line_valid, hword_valid, hline_done, line_pending, job_valid})) begin
        fail("unknown control output");
      end
      if (extent_q.size() != 0 && extent_q[0].ahead && !line_pending) begin
        fail($sformatf("line_pending low while line %05x fetched ahead is outstanding", extent_q[0].line));
      end
      if (cache_invalidate && extent_q.size() != 0) begin
        fail("invalidation with a line outstanding");
      end
      if (u_hdr.tag_enable) begin
        tag_cycles++;
      end
      if (alloc_valid && alloc_ready) begin
        lookup(alloc_tile, alloc_slot);
        void'(alloc_q.pop_front());
        last_take = cycle;
      end
      if (line_valid && line_ready) begin
        extent_t e;
        e.ahead = !waiting;
        if (extent_q.size() != 0) begin
          fail($sformatf("line %05x requested while line %05x is outstanding", line_index, extent_q[0].line));
        end else if (waiting && line_index != wait_tile[19:3]) begin
          fail($sformatf("line %05x requested for a lookup of tile %05x", line_index, wait_tile));
        end else if (!waiting && line_index != last_line + 17'd1) begin
          fail($sformatf("line %05x fetched ahead after a lookup in line %05x", line_index, last_line));
        end else if (!waiting && line_present(line_index)) begin
          fail($sformatf("line %05x fetched ahead while present", line_index));
        end
        e.line = line_index;
        e.error = 1'b0;
        if (error_once.exists(line_index) && error_once[line_index] > 0) begin
          e.error = 1'b1;
          error_once[line_index]--;
        end
        e.arrived_seen = 1'b0;
        e.arrival = cycle + fetch_min + int'($urandom_range(fetch_max - fetch_min));
        e.words_read = 0;
        extent_q.push_back(e);
        line_log.push_back(line_index);
        line_count++;
        if (e.ahead) begin
          ahead_count++;
        end else begin
          demand_count++;
        end
      end
      if (hword_valid && extent_q.size() != 0 && extent_q[0].ahead && extent_q[0].words_read == 0
          && !extent_q[0].arrived_seen) begin
        fail($sformatf("fill of line %05x fetched ahead before it arrived", extent_q[0].line));
      end
      if (hline_arrived && extent_q.size() != 0) begin
        extent_q[0].arrived_seen = 1'b1;
      end
      if (hword_valid && hword_ready) begin
        // the four words are read once for their error bits, then again to fill
        if (extent_q.size() == 0 || int'(hword_index) != extent_q[0].words_read % 4) begin
          fail("header word read out of order");
        end else begin
          extent_q[0].words_read++;
          rvalid_due = cycle + 1;
          rvalid_word = int'(hword_index);
        end
      end
      if (hline_done) begin
        if (extent_q.size() == 0 || extent_q[0].words_read != (extent_q[0].error ? 4 : 8)) begin
          fail("line released before its check and fill reads");
        end else begin
          extent_t e;
          e = extent_q.pop_front();
          fill(e.line, e.error);
          fills_done++;
        end
      end
      if (job_valid && job_ready) begin
        if (job_q.size() == 0) begin
          fail("job without an allocation");
        end else begin
          job_t j;
          j = job_q.pop_front();
          if (job_tile != j.tile || job_slot != j.slot) begin
            fail($sformatf("job for tile %05x slot %0d, expected %05x slot %0d", job_tile, job_slot, j.tile, j.slot));
          end else if (job_error != j.error) begin
            fail($sformatf("tile %05x: job_error %b", job_tile, job_error));
          end else if (!j.error && job_header != header(j.tile)) begin
            fail($sformatf("tile %05x: header %016x, expected %016x", job_tile, job_header, header(j.tile)));
          end
          jobs_done++;
          if (job_error) begin
            error_jobs++;
          end
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else if (alloc_q.size() != 0 && (alloc_valid || (cycle - last_take >= alloc_gap
                                                         && int'($urandom_range(99)) < alloc_pct))) begin
      alloc_valid <= 1'b1;
      alloc_tile <= alloc_q[0].tile;
      alloc_slot <= alloc_q[0].slot;
    end else begin
      alloc_valid <= 1'b0;
    end
    line_ready <= int'($urandom_range(99)) < line_pct;
    job_ready <= int'($urandom_range(99)) < job_pct;
    hword_ready <= extent_q.size() != 0 && cycle >= extent_q[0].arrival + int'(hword_index)
                   && int'($urandom_range(99)) < word_pct;
    hline_arrived <= extent_q.size() != 0 && cycle >= extent_q[0].arrival + 3;
    hword_rvalid <= 1'b0;
    if (cycle == rvalid_due && extent_q.size() != 0) begin
      hword_rvalid <= 1'b1;
      hword_rdata <= line_word(extent_q[0].line, rvalid_word);
      hword_rerror <= extent_q[0].error && (rvalid_word == 2);
    end
  end

  task automatic settle();
    int start;
    start = cycle;
    while ((alloc_q.size() != 0 || job_q.size() != 0 || waiting) && cycle - start < 100000) begin
      @(posedge clk);
    end
    if (cycle - start >= 100000) begin
      fail($sformatf("no progress: state %0d, %0d to allocate, %0d jobs, %0d extents", u_hdr.state, alloc_q.size(), job_q.size(), extent_q.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  // Applied as the request unit's barrier does: no lookup or job left and no
  // line fetched ahead in flight. Returns the cycles spent waiting for that line.
  task automatic invalidate(output int held);
    int start;
    settle();
    @(negedge clk);
    start = cycle;
    while (line_pending || job_valid) begin
      @(negedge clk);
    end
    held = cycle - start;
    cache_invalidate = 1'b1;
    @(negedge clk);
    cache_invalidate = 1'b0;
    generation++;
    for (int s = 0; s < 64; s++) begin
      model_valid[s][0] = 1'b0;
      model_valid[s][1] = 1'b0;
    end
  endtask

  // waits until the line is fetched and still outstanding
  task automatic wait_fetch(input logic [16:0] line);
    int start;
    start = cycle;
    while (!(extent_q.size() != 0 && extent_q[0].line == line) && cycle - start < 10000) begin
      @(posedge clk);
    end
    if (cycle - start >= 10000) begin
      fail($sformatf("line %05x never fetched", line));
    end
  endtask

  task automatic expect_lines(input string what, input int first, input logic [16:0] lines[$]);
    string seen;
    seen = "";
    for (int i = first; i < line_log.size(); i++) begin
      seen = {seen, $sformatf(" %05x", line_log[i])};
    end
    if (line_log.size() - first != lines.size()) begin
      fail($sformatf("%s: line fetches%s", what, seen));
      return;
    end
    for (int i = 0; i < lines.size(); i++) begin
      if (line_log[first + i] != lines[i]) begin
        fail($sformatf("%s: line fetches%s", what, seen));
        return;
      end
    end
  endtask

  initial begin
    int lines_before;
    int misses_before;
    int errors_before;
    int tags_before;
    int aheads_before;
    int held;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // one line fill serves the other tiles of its line
    allocate(20'h00040);
    settle();
    misses_before = misses;
    for (int t = 1; t < 8; t++) begin
      allocate(20'h00040 + 20'(t));
    end
    settle();
    if (misses != misses_before) begin
      fail("tiles of a filled line were fetched again");
    end

    // both ways of set 5 valid, one evicted, the other still served
    allocate(20'h00005);
    allocate(20'h00045);
    allocate(20'h00005);
    allocate(20'h00085);
    allocate(20'h00005);
    settle();
    misses_before = misses;
    allocate(20'h00045);
    settle();
    if (misses != misses_before + 1) begin
      fail("LRU way not evicted");
    end

    // two tiles that differ only in the top tag bit
    allocate(20'h00007);
    allocate(20'h80007);
    allocate(20'h00007);
    allocate(20'h80007);
    settle();

    // a line with an error word is never validated
    error_once[17'(20'h01200 >> 3)] = 1;
    allocate(20'h01203);
    allocate(20'h01204);
    settle();

    // lengths outside 1 to 17
    bad_length[20'h02000] = 8'd0;
    bad_length[20'h02001] = 8'd18;
    bad_length[20'h02002] = 8'd255;
    bad_length[20'h02003] = 8'd17;
    for (int t = 0; t < 4; t++) begin
      allocate(20'h02000 + 20'(t));
    end
    settle();

    // invalidation: every later lookup misses and reads the new headers
    invalidate(held);
    misses_before = misses;
    allocate(20'h00041);
    allocate(20'h00005);
    settle();
    if (misses != misses_before + 2) begin
      fail("a header survived the invalidation");
    end

    // sequential tiles over 16 lines, spaced so that every line fetched ahead
    // has arrived before its first lookup: one fetch a line, and only the
    // first tile misses
    invalidate(held);
    fetch_min = 20;
    fetch_max = 20;
    alloc_gap = 8;
    lines_before = line_log.size();
    misses_before = misses;
    tags_before = tag_cycles;
    for (int t = 0; t < 128; t++) begin
      allocate(20'h10000 + 20'(t));
    end
    settle();
    begin
      logic [16:0] lines[$];
      for (int l = 0; l <= 16; l++) begin
        lines.push_back(17'h02000 + 17'(l));
      end
      expect_lines("sequential lines", lines_before, lines);
    end
    if (misses != misses_before + 1) begin
      fail($sformatf("sequential lines: %0d misses, expected 1", misses - misses_before));
    end
    // a lookup each, 16 for each line fill, and one check for each of the 16 lines
    if (tag_cycles - tags_before != 128 + 17 * 16 + 16) begin
      fail($sformatf("sequential lines: %0d tag port cycles", tag_cycles - tags_before));
    end
    alloc_gap = 0;

    // a lookup on the line in flight waits for its fill, with no second fetch
    invalidate(held);
    fetch_min = 200;
    fetch_max = 200;
    lines_before = line_log.size();
    misses_before = misses;
    allocate(20'h00200);
    wait_fetch(17'h00041);
    allocate(20'h00208);
    allocate(20'h00209);
    settle();
    expect_lines("lookup on the line in flight", lines_before, '{17'h00040, 17'h00041, 17'h00042});
    if (misses != misses_before + 2) begin
      fail($sformatf("lookup on the line in flight: %0d misses, expected 2", misses - misses_before));
    end

    // an error in the line fetched ahead errors the waiting tile, validates
    // nothing, and the next lookup on that line fetches it again
    invalidate(held);
    fetch_min = 60;
    fetch_max = 60;
    lines_before = line_log.size();
    errors_before = error_jobs;
    error_once[17'h00061] = 1;
    allocate(20'h00300);
    wait_fetch(17'h00061);
    allocate(20'h00308);
    settle();
    allocate(20'h00309);
    settle();
    expect_lines("error in a line fetched ahead", lines_before, '{17'h00060, 17'h00061, 17'h00062, 17'h00061});
    if (error_jobs != errors_before + 1) begin
      fail($sformatf("error in a line fetched ahead: %0d error jobs, expected 1", error_jobs - errors_before));
    end

    // an invalidation waits for the fill of the line fetched ahead
    invalidate(held);
    fetch_min = 150;
    fetch_max = 150;
    lines_before = line_log.size();
    aheads_before = ahead_count;
    allocate(20'h00400);
    settle();
    if (!(extent_q.size() != 0 && extent_q[0].line == 17'h00081)) begin
      fail("no line in flight ahead of the invalidation");
    end
    invalidate(held);
    if (held < 50) begin
      fail($sformatf("invalidation held off for %0d cycles only", held));
    end
    allocate(20'h00401);
    allocate(20'h00408);
    settle();
    expect_lines("invalidation with a line in flight", lines_before,
                 '{17'h00080, 17'h00081, 17'h00080, 17'h00081, 17'h00082});
    if (ahead_count != aheads_before + 3) begin
      fail($sformatf("invalidation with a line in flight: %0d lines fetched ahead, expected 3", ahead_count - aheads_before));
    end

    // A request ahead that the fetch unit refuses gives way to the next
    // lookup and is made again after it. Until it is taken and filled, an
    // invalidation waits.
    invalidate(held);
    fetch_min = 20;
    fetch_max = 20;
    lines_before = line_log.size();
    allocate(20'h00600);
    settle();
    repeat (60) @(posedge clk);
    line_pct = 0;
    allocate(20'h00608);
    settle();
    repeat (20) @(posedge clk);
    begin
      int start;
      start = cycle;
      allocate(20'h00609);
      settle();
      if (cycle - start > 20) begin
        fail($sformatf("lookup held up %0d cycles by a refused request ahead", cycle - start));
      end
    end
    fork
      begin
        repeat (100) @(posedge clk);
        line_pct = 100;
      end
    join_none
    invalidate(held);
    if (held < 100) begin
      fail($sformatf("invalidation held off for %0d cycles by a refused request ahead", held));
    end
    expect_lines("refused request ahead", lines_before, '{17'h000c0, 17'h000c1, 17'h000c2});

    // a miss on another line first completes the fill in flight, then fetches
    invalidate(held);
    fetch_min = 120;
    fetch_max = 120;
    lines_before = line_log.size();
    misses_before = misses;
    allocate(20'h00500);
    wait_fetch(17'h000a1);
    allocate(20'h00700);
    allocate(20'h00508);
    settle();
    expect_lines("miss on another line", lines_before, '{17'h000a0, 17'h000a1, 17'h000e0, 17'h000e1});
    if (misses != misses_before + 2) begin
      fail($sformatf("miss on another line: %0d misses, expected 2", misses - misses_before));
    end

    // random traffic, half of it sequential
    line_pct = 50;
    word_pct = 60;
    job_pct = 40;
    alloc_pct = 70;
    fetch_min = 2;
    fetch_max = 80;
    begin
      logic [19:0] tile;
      tile = '0;
      for (int r = 0; r < 3000; r++) begin
        if ($urandom_range(1) == 0) begin
          tile = tile + 20'd1;
        end else begin
          tile = {1'($urandom_range(1)), 11'd0, 3'($urandom_range(7)), 5'($urandom_range(31))};
        end
        if ($urandom_range(99) < 3) begin
          error_once[tile[19:3]] = 1;
        end
        if ($urandom_range(99) < 2) begin
          error_once[tile[19:3] + 17'd1] = 1;
        end
        allocate(tile);
        if (r % 500 == 499) begin
          invalidate(held);
        end
      end
    end
    settle();
    repeat (200) @(posedge clk);

    $display("%0d lookups, %0d misses, %0d line fetches (%0d on demand, %0d ahead), %0d fills, %0d jobs",
             lookups, misses, line_count, demand_count, ahead_count, fills_done, jobs_done);
    if (jobs_done != lookups || fills_done != line_count || extent_q.size() != 0) begin
      fail("fills or jobs do not match the model");
    end
    if (errors == 0) begin
      $display("PASS tb_hdr");
    end else begin
      $display("FAIL tb_hdr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #8000000;
    $display("FAIL tb_hdr: time-out");
    $finish;
  end

endmodule
