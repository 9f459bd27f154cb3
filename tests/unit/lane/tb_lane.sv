// Unit testbench of one decoder lane against a behavioural quadrant decoder
module tb_lane;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic         assign_valid = 1'b0;
  logic         assign_ready;
  logic [2:0]   assign_slot = '0;
  logic [1:0]   assign_quadrant = '0;
  logic [7:0]   assign_steps = '0;
  logic [4:0]   assign_units = '0;
  logic         word_valid = 1'b0;
  logic [127:0] word_data = '0;
  logic         word_error = 1'b0;
  logic [2:0]   word_space;
  logic [1:0]   quant_mode = '0;
  logic         scan_en = 1'b0;
  logic         round_start;
  logic         advance = 1'b0;
  logic         hold_request;
  logic         wr_valid;
  logic [2:0]   wr_bank;
  logic [6:0]   wr_addr;
  logic [63:0]  wr_data;
  logic         done_valid;
  logic [2:0]   done_slot;
  logic         done_error;

  fbcd_lane u_lane (.*);

  // Jobs and their expected decode
  localparam int MAX_JOBS = 400;

  logic [127:0] job_word [MAX_JOBS][17];
  logic         job_bad [MAX_JOBS][17];
  int           job_units [MAX_JOBS];
  logic [2:0]   job_slot [MAX_JOBS];
  logic [1:0]   job_quadrant [MAX_JOBS];
  logic [7:0]   job_steps [MAX_JOBS];
  logic [31:0]  job_pixel [MAX_JOBS][64];
  int           job_fail [MAX_JOBS];

  int jobs_made = 0;

  // Loop bounds in variables, because the decoder unrolled takes minutes to compile
  int side = 8;
  int channels = 4;

  function automatic int sign_extend(input int raw, input int width);
    if (width == 0) begin
      return 0;
    end
    if (raw >= (1 << (width - 1))) begin
      return raw - (1 << width);
    end
    return raw;
  endfunction

  function automatic int clamp(input int value);
    if (value < 0) begin
      return 0;
    end
    if (value > 255) begin
      return 255;
    end
    return value;
  endfunction

  // Kinds: 0 legal, 1 code above 8, 2 length too short, 3 error on a read
  // word, 4 error on a surplus word only, 5 legal with every width 8,
  // 6 legal with every width 0 and a long payload
  task automatic make_job(input int kind, input int max_surplus);
    int id;
    int widths [16];
    int total;
    int needed;
    int surplus;
    int units;
    int stream_bits;
    logic stream [17*128];
    int position;
    int value [8][8][4];
    int fail;
    id = jobs_made;
    jobs_made++;

    for (int k = 0; k < 16; k++) begin
      case ($urandom_range(0, 3))
        0: widths[k] = $urandom_range(0, 8);
        1: widths[k] = $urandom_range(2, 6);
        2: widths[k] = $urandom_range(0, 3);
        default: widths[k] = $urandom_range(5, 8);
      endcase
      if (kind == 5) begin
        widths[k] = 8;
      end
      if (kind == 6) begin
        widths[k] = 0;
      end
    end
    if (kind == 1) begin
      widths[$urandom_range(0, 15)] = $urandom_range(9, 15);
    end
    if (kind == 2) begin
      widths[$urandom_range(0, 15)] = 8;
    end
    total = 0;
    for (int k = 0; k < 16; k++) begin
      total += widths[k];
    end
    needed = (64 + 16 * total + 127) / 128;

    surplus = $urandom_range(0, max_surplus);
    case (kind)
      1: units = $urandom_range(1, 17);
      2: units = $urandom_range(1, needed - 1);
      4: units = needed + 1 + surplus;
      6: units = 17;
      default: units = needed + surplus;
    endcase
    if (units > 17) begin
      units = 17;
    end

    stream_bits = 17 * 128;
    for (int n = 0; n < stream_bits; n++) begin
      stream[n] = 1'($urandom_range(0, 1));
    end
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 4; i++) begin
        stream[4*k+i] = 1'((widths[k] >> i) & 1);
      end
    end
    for (int w = 0; w < 17; w++) begin
      for (int i = 0; i < 128; i++) begin
        job_word[id][w][i] = stream[128*w+i];
      end
      job_bad[id][w] = 1'b0;
    end
    if (kind == 3) begin
      job_bad[id][$urandom_range(0, (needed > units ? units : needed) - 1)] = 1'b1;
    end
    if (kind == 4 && units > needed) begin
      job_bad[id][$urandom_range(needed, units - 1)] = 1'b1;
    end
    job_units[id] = units;
    job_slot[id] = 3'($urandom_range(0, 7));
    job_quadrant[id] = 2'($urandom_range(0, 3));
    job_steps[id] = 8'($urandom_range(0, 255));

    // Reference decode: the first pixel that reads a bad word, or 0 for a
    // format error, ends the writes
    fail = 64;
    if (job_bad[id][0]) begin
      fail = 0;
    end
    for (int k = 0; k < 16; k++) begin
      if (widths[k] > 8) begin
        fail = 0;
      end
    end
    if (64 + 16 * total > 128 * units) begin
      fail = 0;
    end
    position = 64;
    for (int y = 0; y < side; y++) begin
      for (int x = 0; x < side; x++) begin
        int block;
        int bits;
        block = (y / 4) * 2 + (x / 4);
        bits = 0;
        for (int c = 0; c < channels; c++) begin
          bits += widths[4*block+c];
        end
        if (fail == 64 && bits > 0) begin
          for (int w = position / 128; w <= (position + bits - 1) / 128; w++) begin
            if (job_bad[id][w]) begin
              fail = 8 * y + x;
            end
          end
        end
        for (int c = 0; c < channels; c++) begin
          int width;
          int raw;
          int residual;
          int predict;
          int a;
          int b;
          int corner;
          width = widths[4*block+c];
          raw = 0;
          for (int i = 0; i < width; i++) begin
            if (position + i < stream_bits && stream[position+i]) begin
              raw += 1 << i;
            end
          end
          position += width;
          residual = sign_extend(raw, width) * (1 << (int'(job_steps[id][2*c +: 2]) + int'(quant_mode)));
          if (x == 0 && y == 0) begin
            predict = 128;
          end else if (y == 0) begin
            predict = value[y][x-1][c];
          end else if (x == 0) begin
            predict = value[y-1][x][c];
          end else begin
            a = value[y][x-1][c];
            b = value[y-1][x][c];
            corner = value[y-1][x-1][c];
            if (corner >= (a > b ? a : b)) begin
              predict = a < b ? a : b;
            end else if (corner <= (a < b ? a : b)) begin
              predict = a > b ? a : b;
            end else begin
              predict = a + b - corner;
            end
          end
          value[y][x][c] = clamp(predict + residual);
        end
        for (int c = 0; c < channels; c++) begin
          job_pixel[id][8*y+x][8*c +: 8] = 8'(value[y][x][c]);
        end
      end
    end
    job_fail[id] = fail;
  endtask

  // Mix 0: legal jobs; 1: every kind; 2: legal jobs and read-word errors;
  // 3: legal jobs, a quarter of them with every width 8
  task automatic add_jobs(input int count, input int mix, input int max_surplus);
    int kind;
    for (int j = 0; j < count; j++) begin
      kind = 0;
      if (mix == 1) begin
        case ($urandom_range(0, 19))
          0: kind = 1;
          1: kind = 2;
          2, 3: kind = 3;
          4: kind = 4;
          5: kind = 5;
          6: kind = 6;
          default: kind = 0;
        endcase
      end
      if (mix == 3 && $urandom_range(0, 3) == 0) begin
        kind = 5;
      end
      if (mix == 2 && $urandom_range(0, 5) == 0) begin
        kind = 3;
      end
      make_job(kind, max_surplus);
    end
  endtask

  // Dispatcher model: common stall, advance count, rounds, words
  int   lane_index = 1;
  int   stall_percent = 0;
  int   gap_percent = 0;
  int   assign_percent = 100;
  int   jobs_to_give = 0;
  logic [5:0] advance_count = '0;
  longint advance_index = 0;

  assign round_start = advance && (advance_count == 6'(2 * lane_index));

  int jobs_given = 0;
  int jobs_started = 0;
  int words_queued = 0;
  int words_sent = 0;
  int stream_job [MAX_JOBS * 17];
  int stream_word [MAX_JOBS * 17];
  logic pipe_valid;
  int   pipe_job;
  int   pipe_word;
  logic round_has_job = 1'b0;

  // Expected writes and completions by advance index
  typedef struct {
    int    job;
    int    pair;
    logic  required;
  } expected_write_t;

  expected_write_t expected_write [longint];
  int expected_done [longint];

  int errors = 0;
  int writes_seen = 0;
  int dones_seen = 0;
  int done_errors_seen = 0;
  int holds_seen = 0;
  int steady_holds = 0;
  logic steady = 1'b0;
  int next_job_to_finish = 0;

  always @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
      advance_count <= '0;
      pipe_valid <= 1'b0;
      word_valid <= 1'b0;
      assign_valid <= 1'b0;
      round_has_job <= 1'b0;
    end else begin
      logic other_hold;
      int in_flight;
      other_hold = ($urandom_range(0, 99) < stall_percent);
      advance <= !(hold_request || other_hold);
      if (advance) begin
        advance_count <= advance_count + 6'd1;
        advance_index <= advance_index + 1;
      end

      // Round start: the lane takes a job queued on an earlier edge
      if (round_start) begin
        if (jobs_given > jobs_started) begin
          int id;
          id = jobs_started;
          jobs_started <= jobs_started + 1;
          round_has_job <= 1'b1;
          for (int p = 0; p < 32; p++) begin
            if (2 * p + 1 < job_fail[id]) begin
              expected_write[advance_index + 2 * p + 5] = '{id, p, job_fail[id] == 64};
            end
          end
          expected_done[advance_index + 67] = id;
        end else begin
          round_has_job <= 1'b0;
        end
      end

      // Hold only for a started job
      if (hold_request) begin
        holds_seen++;
        if (steady) begin
          steady_holds++;
        end
        if (round_start ? (jobs_given <= jobs_started) : !round_has_job) begin
          $display("%t: hold_request without a started job", $time);
          errors++;
        end
      end

      // Job assignment
      if (assign_valid && assign_ready) begin
        for (int w = 0; w < job_units[jobs_given]; w++) begin
          stream_job[words_queued + w] = jobs_given;
          stream_word[words_queued + w] = w;
        end
        words_queued = words_queued + job_units[jobs_given];
        jobs_given = jobs_given + 1;
      end
      if (jobs_given < jobs_to_give && $urandom_range(0, 99) < assign_percent) begin
        assign_valid <= 1'b1;
        assign_slot <= job_slot[jobs_given];
        assign_quadrant <= job_quadrant[jobs_given];
        assign_steps <= job_steps[jobs_given];
        assign_units <= 5'(job_units[jobs_given]);
      end else begin
        assign_valid <= 1'b0;
      end

      // Words two cycles after the read, within the lane's space
      in_flight = int'(pipe_valid) + int'(word_valid);
      word_valid <= pipe_valid;
      if (pipe_valid) begin
        word_data <= job_word[pipe_job][pipe_word];
        word_error <= job_bad[pipe_job][pipe_word];
      end
      if (words_sent < words_queued && int'(word_space) - in_flight > 0
          && $urandom_range(0, 99) >= gap_percent) begin
        pipe_valid <= 1'b1;
        pipe_job <= stream_job[words_sent];
        pipe_word <= stream_word[words_sent];
        words_sent <= words_sent + 1;
      end else begin
        pipe_valid <= 1'b0;
      end
    end
  end

  // Write and completion checks
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({assign_ready, word_space, hold_request, wr_valid, done_valid})) begin
        $display("%t: unknown control output", $time);
        errors++;
      end
      if ((wr_valid || done_valid) && !advance) begin
        $display("%t: write or completion outside an advance cycle", $time);
        errors++;
      end
      if (advance && wr_valid) begin
        writes_seen++;
        if (!expected_write.exists(advance_index)) begin
          $display("%t: unexpected write bank %0d address %0h", $time, wr_bank, wr_addr);
          errors++;
        end else begin
          expected_write_t e;
          logic [63:0] pair;
          e = expected_write[advance_index];
          pair = {job_pixel[e.job][2*e.pair+1], job_pixel[e.job][2*e.pair]};
          if (wr_bank != 3'(e.pair)) begin
            $display("%t: job %0d pair %0d bank %0d", $time, e.job, e.pair, wr_bank);
            errors++;
          end
          if (wr_addr != {job_slot[e.job], job_quadrant[e.job], 2'(e.pair >> 3)}) begin
            $display("%t: job %0d pair %0d address %0h", $time, e.job, e.pair, wr_addr);
            errors++;
          end
          if (wr_data != pair) begin
            $display("%t: job %0d pair %0d data %h expected %h", $time, e.job, e.pair, wr_data, pair);
            errors++;
          end
          expected_write.delete(advance_index);
        end
      end else if (advance && expected_write.exists(advance_index)) begin
        if (expected_write[advance_index].required) begin
          $display("%t: missing write of job %0d pair %0d", $time,
                   expected_write[advance_index].job, expected_write[advance_index].pair);
          errors++;
        end
        expected_write.delete(advance_index);
      end
      if (advance && done_valid) begin
        dones_seen++;
        if (!expected_done.exists(advance_index)) begin
          $display("%t: unexpected completion", $time);
          errors++;
        end else begin
          int id;
          id = expected_done[advance_index];
          if (id != next_job_to_finish) begin
            $display("%t: job %0d finished out of order", $time, id);
            errors++;
          end
          if (done_slot != job_slot[id] || done_error != (job_fail[id] != 64)) begin
            $display("%t: job %0d completion slot %0d error %0d, expected error %0d",
                     $time, id, done_slot, done_error, job_fail[id] != 64);
            errors++;
          end
          if (done_error) begin
            done_errors_seen++;
          end
          next_job_to_finish <= id + 1;
          expected_done.delete(advance_index);
        end
      end else if (advance && expected_done.exists(advance_index)) begin
        $display("%t: missing completion of job %0d", $time, expected_done[advance_index]);
        errors++;
        expected_done.delete(advance_index);
      end
    end
  end

  task automatic run_until_done(input int limit);
    int cycles;
    cycles = 0;
    while ((next_job_to_finish < jobs_to_give || expected_write.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) begin
      $display("FAIL tb_lane: no progress, %0d of %0d jobs finished", next_job_to_finish, jobs_to_give);
      $finish;
    end
    repeat (200) @(posedge clk);
  endtask

  task automatic restart();
    @(negedge clk);
    rst = 1'b1;
    repeat (4) @(posedge clk);
    expected_write.delete();
    expected_done.delete();
    jobs_given = jobs_made;
    jobs_started = jobs_made;
    jobs_to_give = jobs_made;
    next_job_to_finish = jobs_made;
    words_queued = 0;
    words_sent = 0;
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Mixed jobs, random stalls, word gaps, assignment gaps and empty rounds
    for (int phase = 0; phase < 4; phase++) begin
      lane_index = phase;
      quant_mode = 2'(phase);
      stall_percent = 15;
      gap_percent = 30;
      assign_percent = (phase == 2) ? 3 : 40;
      add_jobs(40, 1, 3);
      jobs_to_give = jobs_made;
      run_until_done(60000);
    end

    // Back to back legal jobs with the words on time: no stall after the first
    lane_index = 3;
    quant_mode = 2'd1;
    stall_percent = 0;
    gap_percent = 0;
    assign_percent = 100;
    add_jobs(30, 3, 1);
    jobs_to_give = jobs_made;
    wait (jobs_started > jobs_made - 28);
    steady = 1'b1;
    wait (jobs_started == jobs_made);
    steady = 1'b0;
    run_until_done(20000);
    if (steady_holds != 0) begin
      $display("tb_lane: %0d stall cycles with the words on time", steady_holds);
      errors++;
    end

    // Reset in mid-traffic, then more jobs
    stall_percent = 10;
    gap_percent = 20;
    assign_percent = 50;
    add_jobs(10, 0, 2);
    jobs_to_give = jobs_made;
    repeat (300) @(posedge clk);
    restart();
    add_jobs(20, 2, 2);
    jobs_to_give = jobs_made;
    run_until_done(30000);

    $display("tb_lane: %0d jobs, %0d writes, %0d completions (%0d in error), %0d stall cycles",
             jobs_made, writes_seen, dones_seen, done_errors_seen, holds_seen);
    if (errors == 0) begin
      $display("PASS tb_lane");
    end else begin
      $display("FAIL tb_lane: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_lane: time-out");
    $finish;
  end

endmodule
