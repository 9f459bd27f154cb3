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

  // model of the sets
  bit          model_valid [64][2];
  logic [13:0] model_tag [64][2];
  bit          model_victim [64];
  int          error_once [logic [16:0]];

  typedef struct {
    logic [16:0] line;
    bit          error;
  } line_t;

  typedef struct {
    logic [19:0] tile;
    logic [2:0]  slot;
    bit          error;
  } job_t;

  line_t line_q[$];
  job_t  job_q[$];
  int    misses = 0;
  int    lookups = 0;

  function automatic void predict(input logic [19:0] tile, input logic [2:0] slot);
    logic [5:0]  set;
    logic [13:0] tag;
    logic [16:0] line;
    bit          line_error;
    bit          way [8];
    job_t        job;
    set = tile[5:0];
    tag = tile[19:6];
    line = tile[19:3];
    lookups++;
    job.tile = tile;
    job.slot = slot;
    for (int w = 0; w < 2; w++) begin
      if (model_valid[set][w] && model_tag[set][w] == tag) begin
        model_victim[set] = !w[0];
        job.error = length_bad(header(tile));
        job_q.push_back(job);
        return;
      end
    end
    misses++;
    line_error = 1'b0;
    if (error_once.exists(line) && error_once[line] > 0) begin
      line_error = 1'b1;
      error_once[line]--;
    end
    line_q.push_back('{line, line_error});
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
      model_tag[s][way[j]] = tag;
      model_valid[s][way[j]] = 1'b0;
      model_victim[s] = !way[j];
    end
    if (!line_error) begin
      for (int j = 0; j < 8; j++) begin
        model_valid[{line[2:0], 3'(j)}][way[j]] = 1'b1;
      end
    end
    job.error = line_error || length_bad(header(tile));
    job_q.push_back(job);
  endfunction

  // knobs
  int line_pct = 100;
  int word_pct = 100;
  int job_pct = 100;
  int alloc_pct = 100;
  int fetch_min = 5;
  int fetch_max = 5;

  // allocations to send
  typedef struct {
    logic [19:0] tile;
    logic [2:0]  slot;
  } alloc_t;

  alloc_t alloc_q[$];

  function automatic void allocate(input logic [19:0] tile);
    alloc_q.push_back('{tile, 3'(alloc_q.size() + lookups)});
  endfunction

  // stand-in for the fetch unit
  typedef struct {
    logic [16:0] line;
    bit          error;
    int          arrival;
    int          words_read;
  } extent_t;

  extent_t extent_q[$];
  int      rvalid_due = -1;
  int      rvalid_word = 0;
  int      line_count = 0;
  int      jobs_done = 0;

  function automatic logic [127:0] line_word(input logic [16:0] line, input int w);
    return {header({line, 3'(2 * w + 1)}), header({line, 3'(2 * w)})};
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if ($isunknown({alloc_ready, line_valid, hword_valid, hline_done, job_valid})) begin
        fail("unknown control output");
      end
      if (alloc_valid && alloc_ready) begin
        predict(alloc_tile, alloc_slot);
        void'(alloc_q.pop_front());
      end
      if (line_valid && line_ready) begin
        extent_t e;
        if (line_q.size() == 0 || line_q[0].line != line_index) begin
          fail($sformatf("unexpected line fetch %05x", line_index));
          e.error = 1'b0;
        end else begin
          e.error = line_q[0].error;
          void'(line_q.pop_front());
        end
        e.line = line_index;
        e.arrival = cycle + fetch_min + int'($urandom_range(fetch_max - fetch_min));
        e.words_read = 0;
        extent_q.push_back(e);
        line_count++;
      end
      if (hword_valid && hword_ready) begin
        if (extent_q.size() == 0 || int'(hword_index) != extent_q[0].words_read) begin
          fail("header word read out of order");
        end else begin
          extent_q[0].words_read++;
          rvalid_due = cycle + 1;
          rvalid_word = int'(hword_index);
        end
      end
      if (hline_done) begin
        if (extent_q.size() == 0 || extent_q[0].words_read != 4) begin
          fail("line released before its fourth word");
        end else begin
          void'(extent_q.pop_front());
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
        end
      end
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      alloc_valid <= 1'b0;
    end else if (alloc_q.size() != 0 && (alloc_valid || int'($urandom_range(99)) < alloc_pct)) begin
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
    while ((alloc_q.size() != 0 || job_q.size() != 0) && cycle - start < 100000) begin
      @(posedge clk);
    end
    if (cycle - start >= 100000) begin
      fail($sformatf("no progress: state %0d, %0d to allocate, %0d jobs, %0d lines, %0d extents", u_hdr.state, alloc_q.size(), job_q.size(), line_q.size(), extent_q.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic invalidate();
    @(negedge clk);
    cache_invalidate = 1'b1;
    @(negedge clk);
    cache_invalidate = 1'b0;
    generation++;
    for (int s = 0; s < 64; s++) begin
      model_valid[s][0] = 1'b0;
      model_valid[s][1] = 1'b0;
    end
  endtask

  initial begin
    int lines_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;

    // one line fill serves the other tiles of its line
    allocate(20'h00040);
    settle();
    lines_before = line_count;
    for (int t = 1; t < 8; t++) begin
      allocate(20'h00040 + 20'(t));
    end
    settle();
    if (line_count != lines_before) begin
      fail("tiles of a filled line were fetched again");
    end

    // both ways of set 5 valid, one evicted, the other still served
    allocate(20'h00005);
    allocate(20'h00045);
    allocate(20'h00005);
    allocate(20'h00085);
    allocate(20'h00005);
    settle();
    lines_before = line_count;
    allocate(20'h00045);
    settle();
    if (line_count != lines_before + 1) begin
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
    invalidate();
    lines_before = line_count;
    allocate(20'h00041);
    allocate(20'h00005);
    settle();
    if (line_count != lines_before + 2) begin
      fail("a header survived the invalidation");
    end

    // random traffic
    line_pct = 50;
    word_pct = 60;
    job_pct = 40;
    alloc_pct = 70;
    fetch_min = 2;
    fetch_max = 80;
    for (int r = 0; r < 2000; r++) begin
      logic [19:0] tile;
      tile = {1'($urandom_range(1)), 11'd0, 3'($urandom_range(7)), 5'($urandom_range(31))};
      if ($urandom_range(99) < 3) begin
        error_once[tile[19:3]] = 1;
      end
      allocate(tile);
      if (r % 500 == 499) begin
        settle();
        invalidate();
      end
    end
    settle();

    $display("%0d lookups, %0d misses, %0d line fetches, %0d jobs", lookups, misses, line_count, jobs_done);
    if (line_count != misses || jobs_done != lookups) begin
      fail("line fetches or jobs do not match the model");
    end
    if (errors == 0) begin
      $display("PASS tb_hdr");
    end else begin
      $display("FAIL tb_hdr: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL tb_hdr: time-out");
    $finish;
  end

endmodule
