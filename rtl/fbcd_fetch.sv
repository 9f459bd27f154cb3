// Fetch control on the core clock. Header lines and tile jobs reserve space in
// the 128-word staging ring in the order they are taken, and their bursts go
// to the fabric side through an eight-entry command FIFO in the same order, so
// the fabric simply writes every beat at its next word. Words are read back
// through one port shared by the header cache and the dispatcher, and an
// extent returns to the ring only when it and every extent ahead of it is read.
module fbcd_fetch (
  input  logic              clk,
  input  logic              rst,
  input  logic              fabric_reset,
  input  logic              aclk,

  input  logic [39:6]       header_base,
  input  logic [39:6]       payload_base,
  input  logic [9:0]        tile_pitch,

  input  logic              line_valid,
  output logic              line_ready,
  input  logic [16:0]       line_index,

  input  logic              hword_valid,
  output logic              hword_ready,
  input  logic [1:0]        hword_index,
  output logic              hword_rvalid,
  output logic [127:0]      hword_rdata,
  output logic              hword_rerror,
  input  logic              hline_done,
  output logic              hline_arrived,

  input  logic              job_valid,
  output logic              job_ready,
  input  logic [2:0]        job_slot,
  input  logic [19:0]       job_tile,
  input  logic [63:0]       job_header,
  input  logic              job_error,

  output logic              tile_valid,
  input  logic              tile_ready,
  output logic [2:0]        tile_slot,
  output logic              tile_error,
  output logic [63:0]       tile_header,
  output logic [3:0][6:0]   tile_start,

  input  logic              pword_valid,
  output logic              pword_ready,
  input  logic [6:0]        pword_addr,
  output logic              pword_rvalid,
  output logic [127:0]      pword_rdata,
  output logic              pword_rerror,
  input  logic              pquad_done,
  input  logic [6:0]        pquad_start,

  output logic [7:0][39:0]  cmd_entry,
  output logic [3:0]        cmd_wptr_gray,
  input  logic [7:0]        wptr_gray,
  output logic              xreq,
  input  logic              xack,

  input  logic              stage_write,
  input  logic [6:0]        stage_write_addr,
  input  logic [127:0]      stage_write_data,
  input  logic              stage_write_error
);

  typedef enum logic [1:0] {
    CLEAR_WAIT,
    RELEASE,
    RUN,
    LOST
  } cross_t;

  typedef enum logic [2:0] {
    JOB_EMPTY,
    JOB_MULTIPLY,
    JOB_ADD,
    JOB_WAIT,
    JOB_RESERVE,
    JOB_DESCRIBE,
    JOB_ISSUE
  } job_t;

  // crossing control
  cross_t       cross_q;
  cross_t       cross_next;
  logic [2:0]   wait_q;
  logic [2:0]   wait_next;
  logic         xreq_q;
  logic         xack_sync;
  logic [7:0]   wptr_sync;
  logic [7:0]   written_q;
  logic         clear;
  logic         frozen;
  logic         run_ok;
  logic         reading;
  logic         ring_empty;

  // ring and extent queue
  logic [7:0]   alloc_q;
  logic [7:0]   release_q;
  logic [7:0]   used;
  logic [7:0]   ext_start_q [16];
  logic [15:0]  ext_done_q;
  logic [3:0]   ext_head_q;
  logic [3:0]   ext_tail_q;
  logic [4:0]   ext_count_q;
  logic         ext_push;
  logic         ext_pop;
  logic [7:0]   ext_end;
  logic [3:0]   ext_next;
  logic [7:0]   hdr_start_q [4];
  logic [1:0]   hdr_head_q;
  logic [1:0]   hdr_tail_q;
  logic [2:0]   hdr_count_q;
  logic [7:0]   hdr_head_start;

  // command FIFO write side
  logic [39:0]  cmd_fifo_q [8];
  logic [3:0]   cmd_wptr_q;
  logic [3:0]   cmd_wptr_next;
  logic [3:0]   cmd_wptr_gray_q;
  logic [3:0]   cmd_retire_q;
  logic [7:0]   retire_start_q;
  logic [3:0]   cmd_count;
  logic         cmd_full;
  logic [4:0]   retire_beats;
  logic [7:0]   retire_end;
  logic [7:0]   retire_gap;
  logic         cmd_retire;
  logic         cmd_push;
  logic [39:0]  cmd_data;

  // jobs
  job_t         job_state_q;
  job_t         job_state_next;
  logic [2:0]   job_slot_q;
  logic [19:0]  job_tile_q;
  logic [63:0]  job_header_q;
  logic         job_error_q;
  logic         job_take;
  logic [4:0]   quad_length [4];
  logic [6:0]   tile_words;
  logic         tile_fits;
  logic [1:0]   reserve_quad_q;
  logic         reserving;
  logic [6:0]   tile_start_q [4];
  logic [21:0]  tile_triple_q;
  logic [2:0]   multiply_step_q;
  logic [9:0]   pitch_left_q;
  logic [21:0]  tile_multiple;
  logic [29:0]  product_q;
  logic [33:0]  tile_base;

  // burst issue
  logic [35:0]  addr_q;
  logic [35:0]  addr_step;
  logic         issue_active_q;
  logic [1:0]   issue_quad_q;
  logic [4:0]   issue_left_q;
  logic [4:0]   issue_done_q;
  logic [4:0]   page_room;
  logic [4:0]   beats;
  logic [3:0]   beats_minus_one;
  logic         quad_last;
  logic [10:0]  quad_gap;
  logic         issue_push;

  // header lines
  logic         line_fits;
  logic         line_take;
  logic [33:0]  line_addr;

  // staging read port
  logic [7:0]   hword_pos;
  logic [7:0]   pword_pos;
  logic [7:0]   hword_gap;
  logic [7:0]   pword_gap;
  logic         hword_arrived;
  logic [7:0]   hline_gap;
  logic         pword_arrived;
  logic         hword_avail;
  logic         pword_avail;
  logic         hword_want;
  logic         pword_want;
  logic         hword_take;
  logic         pword_take;
  logic         prio_header_q;
  logic         read_valid_q1;
  logic         read_header_q1;
  logic [6:0]   read_addr_q1;
  logic         read_lost_q1;
  logic         read_valid_q2;
  logic         read_header_q2;
  logic         read_lost_q2;
  logic [127:0] read_data;
  logic         read_error;

  // ---------------------------------------------------------------------------
  // crossing control

  fbcd_sync #(.WIDTH(1)) u_xack_sync (
    .clk      (clk),
    .async_in (xack),
    .sync_out (xack_sync)
  );

  fbcd_sync #(.WIDTH(8)) u_wptr_gray_sync (
    .clk      (clk),
    .async_in (wptr_gray),
    .sync_out (wptr_sync)
  );

  // words written so far, in binary
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      written_q[i] <= ^(wptr_sync >> i);
    end
  end

  // A fabric reset seen during the handshake holds the clear back, so that
  // the core cannot run ahead of a fabric that went back to HELD.
  assign clear = !rst && (cross_q == CLEAR_WAIT) && xack_sync && !fabric_reset;

  // Eight cycles into LOST the last beats have passed the synchronizer. The
  // fabric cannot write again before the next handshake, so written_q stays
  // put from here on and serves as the frozen pointer.
  assign frozen = (cross_q == LOST) && (wait_q == 3'd7);
  assign run_ok = (cross_q == RUN) && !fabric_reset;
  assign reading = (cross_q == RUN) || (cross_q == LOST);
  assign ring_empty = (ext_count_q == 5'd0) && !reserving;

  always_comb begin
    cross_next = cross_q;
    case (cross_q)
      CLEAR_WAIT: begin
        if (clear && (wait_q == 3'd7)) begin
          cross_next = RELEASE;
        end
      end
      RELEASE: begin
        // a fabric reset here would leave the fabric in HELD with xreq low
        if (fabric_reset) begin
          cross_next = LOST;
        end else if (!xack_sync) begin
          cross_next = RUN;
        end
      end
      RUN: begin
        if (fabric_reset) begin
          cross_next = LOST;
        end
      end
      default: begin
        if (frozen && ring_empty && !fabric_reset) begin
          cross_next = CLEAR_WAIT;
        end
      end
    endcase
  end

  // settle count in CLEAR_WAIT, pointer freeze count in LOST
  always_comb begin
    wait_next = 3'd0;
    if (cross_next == cross_q) begin
      if (cross_q == CLEAR_WAIT) begin
        wait_next = clear ? wait_q + 3'd1 : 3'd0;
      end else if (cross_q == LOST) begin
        wait_next = frozen ? wait_q : wait_q + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_q <= CLEAR_WAIT;
      wait_q <= 3'd0;
      xreq_q <= 1'b1;
    end else begin
      cross_q <= cross_next;
      wait_q <= wait_next;
      xreq_q <= (cross_next == CLEAR_WAIT);
    end
  end

  assign xreq = xreq_q;

  // ---------------------------------------------------------------------------
  // ring allocation and release

  assign used = alloc_q - release_q;
  assign ext_push = line_take || reserving;
  assign ext_pop = (ext_count_q != 5'd0) && ext_done_q[ext_head_q];
  assign ext_next = ext_head_q + 4'd1;
  assign ext_end = (ext_count_q > 5'd1) ? ext_start_q[ext_next] : alloc_q;
  assign hdr_head_start = hdr_start_q[hdr_head_q];

  // Ring pointers and queues are crossing registers: a core reset leaves
  // them alone and only the handshake clears them, while the fabric is stopped.
  always_ff @(posedge clk) begin
    if (clear) begin
      alloc_q <= 8'd0;
      release_q <= 8'd0;
      ext_head_q <= 4'd0;
      ext_tail_q <= 4'd0;
      ext_count_q <= 5'd0;
      hdr_head_q <= 2'd0;
      hdr_tail_q <= 2'd0;
      hdr_count_q <= 3'd0;
    end else begin
      if (line_take) begin
        alloc_q <= alloc_q + 8'd4;
      end else if (reserving) begin
        alloc_q <= alloc_q + {3'd0, quad_length[reserve_quad_q]};
      end
      if (ext_push) begin
        ext_tail_q <= ext_tail_q + 4'd1;
      end
      if (ext_pop) begin
        ext_head_q <= ext_next;
        release_q <= ext_end;
      end
      ext_count_q <= ext_count_q + {4'd0, ext_push} - {4'd0, ext_pop};
      if (line_take) begin
        hdr_tail_q <= hdr_tail_q + 2'd1;
      end
      if (hline_done) begin
        hdr_head_q <= hdr_head_q + 2'd1;
      end
      hdr_count_q <= hdr_count_q + {2'd0, line_take} - {2'd0, hline_done};
    end
  end

  always_ff @(posedge clk) begin
    if (ext_push) begin
      ext_start_q[ext_tail_q] <= alloc_q;
    end
    if (line_take) begin
      hdr_start_q[hdr_tail_q] <= alloc_q;
    end
  end

  // An extent is found by its start word, which no other live extent shares.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (ext_push && (ext_tail_q == 4'(k))) begin
        ext_done_q[k] <= 1'b0;
      end else if (pquad_done && (ext_start_q[k][6:0] == pquad_start)) begin
        ext_done_q[k] <= 1'b1;
      end else if (hline_done && (ext_start_q[k][6:0] == hdr_head_start[6:0])) begin
        ext_done_q[k] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // command FIFO write side

  assign cmd_count = cmd_wptr_q - cmd_retire_q;
  assign cmd_full = cmd_count[3];
  assign cmd_wptr_next = cmd_wptr_q + 4'd1;

  // No read pointer comes back from the fabric. An entry is free again once
  // the first beat of its burst has been written, since the fabric took the
  // entry before it issued the burst.
  assign retire_beats = {1'b0, cmd_fifo_q[cmd_retire_q[2:0]][3:0]} + 5'd1;
  assign retire_end = retire_start_q + {3'd0, retire_beats};
  assign retire_gap = written_q - retire_start_q - 8'd1;
  assign cmd_retire = (cmd_count != 4'd0) && (retire_gap < 8'd128);

  assign line_addr = header_base + {17'd0, line_index};
  assign beats_minus_one = beats[3:0] - 4'd1;
  assign cmd_push = line_take || issue_push;
  assign cmd_data = line_take ? {line_addr, 2'd0, 4'd3} : {addr_q, beats_minus_one};

  always_ff @(posedge clk) begin
    if (clear) begin
      cmd_wptr_q <= 4'd0;
      cmd_wptr_gray_q <= 4'd0;
      cmd_retire_q <= 4'd0;
      retire_start_q <= 8'd0;
    end else begin
      if (cmd_push) begin
        cmd_wptr_q <= cmd_wptr_next;
        cmd_wptr_gray_q <= cmd_wptr_next ^ {1'b0, cmd_wptr_next[3:1]};
      end
      if (cmd_retire) begin
        cmd_retire_q <= cmd_retire_q + 4'd1;
        retire_start_q <= retire_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_push) begin
      cmd_fifo_q[cmd_wptr_q[2:0]] <= cmd_data;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cmd_entry[i] = cmd_fifo_q[i];
    end
  end

  assign cmd_wptr_gray = cmd_wptr_gray_q;

  // ---------------------------------------------------------------------------
  // header lines

  // A waiting tile that fits goes first. A line may pass a tile that does not
  // fit yet, so that a header miss is not held up behind the ring.
  assign line_fits = (used <= 8'd124) && (ext_count_q != 5'd16) && (hdr_count_q != 3'd4) && !cmd_full;
  assign line_ready = run_ok && line_fits && !issue_active_q && !(job_state_q == JOB_WAIT && tile_fits)
                      && (job_state_q != JOB_RESERVE);
  assign line_take = line_valid && line_ready;

  // ---------------------------------------------------------------------------
  // tile jobs

  assign job_ready = (job_state_q == JOB_EMPTY);
  assign job_take = job_valid && job_ready;
  assign reserving = (job_state_q == JOB_RESERVE);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quad_length[q] = job_header_q[8*q +: 5];
    end
  end

  assign tile_words = {2'd0, quad_length[0]} + {2'd0, quad_length[1]} + {2'd0, quad_length[2]} + {2'd0, quad_length[3]};
  assign tile_fits = ({1'b0, used} + {2'd0, tile_words} <= 9'd128) && (ext_count_q <= 5'd12);

  always_comb begin
    job_state_next = job_state_q;
    case (job_state_q)
      JOB_EMPTY: begin
        if (job_take) begin
          job_state_next = job_error ? JOB_DESCRIBE : JOB_MULTIPLY;
        end
      end
      JOB_MULTIPLY: begin
        if (multiply_step_q == 3'd4) begin
          job_state_next = JOB_ADD;
        end
      end
      JOB_ADD: begin
        job_state_next = JOB_WAIT;
      end
      JOB_WAIT: begin
        if (run_ok && tile_fits) begin
          job_state_next = JOB_RESERVE;
        end
      end
      JOB_RESERVE: begin
        if (reserve_quad_q == 2'd3) begin
          job_state_next = JOB_DESCRIBE;
        end
      end
      JOB_DESCRIBE: begin
        if (tile_ready) begin
          job_state_next = issue_active_q ? JOB_ISSUE : JOB_EMPTY;
        end
      end
      JOB_ISSUE: begin
        if (!issue_active_q) begin
          job_state_next = JOB_EMPTY;
        end
      end
      default: begin
        job_state_next = JOB_EMPTY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_state_q <= JOB_EMPTY;
      reserve_quad_q <= 2'd0;
    end else begin
      job_state_q <= job_state_next;
      reserve_quad_q <= reserving ? reserve_quad_q + 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      job_slot_q <= job_slot;
      job_tile_q <= job_tile;
      job_header_q <= job_header;
      job_error_q <= job_error;
    end
    if (reserving) begin
      tile_start_q[reserve_quad_q] <= alloc_q[6:0];
    end
  end

  // tile index times pitch
  // The product is built by shift and add, two pitch bits a cycle from the
  // top, so that every register bit is a plain sum of two words. Synthesis
  // builds a single-cycle product in radix-4 digits, and the equivalence
  // check with the RTL cannot prove that form within its effort.
  always_comb begin
    case (pitch_left_q[9:8])
      2'd0: tile_multiple = 22'd0;
      2'd1: tile_multiple = {2'd0, job_tile_q};
      2'd2: tile_multiple = {1'b0, job_tile_q, 1'b0};
      default: tile_multiple = tile_triple_q;
    endcase
  end

  assign tile_base = payload_base + {4'd0, product_q};

  always_ff @(posedge clk) begin
    if (job_take) begin
      tile_triple_q <= {2'd0, job_tile} + {1'b0, job_tile, 1'b0};
      pitch_left_q <= tile_pitch;
      multiply_step_q <= 3'd0;
      product_q <= 30'd0;
    end else if (job_state_q == JOB_MULTIPLY) begin
      pitch_left_q <= {pitch_left_q[7:0], 2'd0};
      multiply_step_q <= multiply_step_q + 3'd1;
      product_q <= {product_q[27:0], 2'd0} + {8'd0, tile_multiple};
    end
  end

  assign tile_valid = (job_state_q == JOB_DESCRIBE);
  assign tile_slot = job_slot_q;
  assign tile_error = job_error_q;
  assign tile_header = job_header_q;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      tile_start[q] = tile_start_q[q];
    end
  end

  // ---------------------------------------------------------------------------
  // burst issue: at most 16 beats, split at 4 KB pages

  assign page_room = (addr_q[7:4] == 4'hf) ? 5'd16 - {1'b0, addr_q[3:0]} : 5'd16;
  assign beats = (issue_left_q < page_room) ? issue_left_q : page_room;
  assign quad_last = (beats == issue_left_q);
  assign quad_gap = {1'b0, tile_pitch} - {6'd0, issue_done_q};
  assign addr_step = quad_last ? {{25{quad_gap[10]}}, quad_gap} : {31'd0, beats};
  assign issue_push = issue_active_q && run_ok && !cmd_full;

  // A lost fabric cancels the rest of the bursts; their words read as errors.
  always_ff @(posedge clk) begin
    if (rst || (cross_q != RUN)) begin
      issue_active_q <= 1'b0;
    end else if (reserving && (reserve_quad_q == 2'd3)) begin
      issue_active_q <= 1'b1;
    end else if (issue_push && quad_last && (issue_quad_q == 2'd3)) begin
      issue_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_state_q == JOB_ADD) begin
      addr_q <= {tile_base, 2'd0};
    end else if (issue_push) begin
      addr_q <= addr_q + addr_step;
    end
    if (reserving) begin
      issue_quad_q <= 2'd0;
      issue_left_q <= quad_length[0];
      issue_done_q <= 5'd0;
    end else if (issue_push) begin
      if (quad_last) begin
        issue_quad_q <= issue_quad_q + 2'd1;
        issue_left_q <= quad_length[issue_quad_q + 2'd1];
        issue_done_q <= 5'd0;
      end else begin
        issue_left_q <= issue_left_q - beats;
        issue_done_q <= issue_done_q + beats;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // staging read port

  // A word has arrived when it lies below the synchronized write pointer.
  assign hword_pos = hdr_head_start + {6'd0, hword_index};
  assign pword_pos = {release_q[7] ^ (pword_addr < release_q[6:0]), pword_addr};
  assign hword_gap = written_q - hword_pos - 8'd1;
  assign pword_gap = written_q - pword_pos - 8'd1;
  assign hword_arrived = (hword_gap < 8'd128);
  assign hline_gap = written_q - hdr_head_start - 8'd4;
  assign pword_arrived = (pword_gap < 8'd128);

  // Once the fabric is lost and its pointer frozen, the rest reads as errors.
  assign hword_avail = reading && (hdr_count_q != 3'd0) && (hword_arrived || frozen);
  assign pword_avail = reading && (pword_arrived || frozen);
  assign hword_want = hword_valid && hword_avail;

  // every word of the oldest header line can be read without a wait
  assign hline_arrived = reading && (hdr_count_q != 3'd0) && ((hline_gap < 8'd128) || frozen);
  assign pword_want = pword_valid && pword_avail;
  assign hword_ready = hword_avail && (!pword_want || prio_header_q);
  assign pword_ready = pword_avail && (!hword_want || !prio_header_q);
  assign hword_take = hword_valid && hword_ready;
  assign pword_take = pword_valid && pword_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prio_header_q <= 1'b0;
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
    end else begin
      if (hword_want && pword_want) begin
        prio_header_q <= !prio_header_q;
      end
      read_valid_q1 <= hword_take || pword_take;
      read_valid_q2 <= read_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    read_header_q1 <= hword_take;
    read_addr_q1 <= hword_take ? hword_pos[6:0] : pword_addr;
    read_lost_q1 <= hword_take ? !hword_arrived : !pword_arrived;
    read_header_q2 <= read_header_q1;
    read_lost_q2 <= read_lost_q1;
  end

  fbcd_stage u_stage (
    .clk         (clk),
    .read        (read_valid_q1),
    .read_addr   (read_addr_q1),
    .read_data   (read_data),
    .read_error  (read_error),
    .aclk        (aclk),
    .write       (stage_write),
    .write_addr  (stage_write_addr),
    .write_data  (stage_write_data),
    .write_error (stage_write_error)
  );

  assign hword_rvalid = read_valid_q2 && read_header_q2;
  assign pword_rvalid = read_valid_q2 && !read_header_q2;
  assign hword_rdata = read_data;
  assign pword_rdata = read_data;
  assign hword_rerror = read_error || read_lost_q2;
  assign pword_rerror = read_error || read_lost_q2;

  // ---------------------------------------------------------------------------
  // checks

  // The checks start after the first reset, since no flop is defined before it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      ext_queue_room: assert (!(ext_push && (ext_count_q == 5'd16)));
      header_queue_room: assert (!(line_take && (hdr_count_q == 3'd4)));
      release_behind_writes: assert (!((cross_q == RUN) && ext_pop && (written_q - ext_end) > 8'd128));
      for (int q = 0; q < 4; q++) begin
        job_length_legal: assert (!(job_take && !job_error && ((job_header[8*q +: 8] - 8'd1) >= 8'd17)));
      end
    end
  end

endmodule
