// Dispatch of quadrant jobs to the decoder lanes. Each tile descriptor becomes
// four jobs, handed out in order so that job j goes to lane j mod N, and a
// feeder for each lane reads exactly the words of its jobs from staging, one
// read a cycle, for the lane with the fewest words at hand. Tiles complete in
// the order they came, once their four jobs are done.
module fbcd_dispatch #(
  parameter int NUM_DECODERS = 4
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic                          tile_valid,
  output logic                          tile_ready,
  input  logic [2:0]                    tile_slot,
  input  logic                          tile_error,
  // A lane takes only the low five bits of a length, since a legal one is 1 to 17.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   tile_header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0][6:0]               tile_start,

  output logic                          pword_valid,
  input  logic                          pword_ready,
  output logic [6:0]                    pword_addr,
  input  logic                          pword_rvalid,
  input  logic [127:0]                  pword_rdata,
  input  logic                          pword_rerror,
  output logic                          pquad_done,
  output logic [6:0]                    pquad_start,

  output logic [NUM_DECODERS-1:0]       assign_valid,
  input  logic [NUM_DECODERS-1:0]       assign_ready,
  output logic [2:0]                    assign_slot,
  output logic [1:0]                    assign_quadrant,
  output logic [7:0]                    assign_steps,
  output logic [4:0]                    assign_units,
  output logic [NUM_DECODERS-1:0]       word_valid,
  output logic [127:0]                  word_data,
  output logic                          word_error,
  input  logic [NUM_DECODERS-1:0][2:0]  word_space,
  output logic [NUM_DECODERS-1:0]       round_start,
  output logic                          advance,
  input  logic [NUM_DECODERS-1:0]       hold_request,
  input  logic [NUM_DECODERS-1:0]       lane_done_valid,
  input  logic [NUM_DECODERS-1:0][2:0]  lane_done_slot,
  input  logic [NUM_DECODERS-1:0]       lane_done_error,

  output logic                          done_valid,
  output logic [2:0]                    done_slot,
  output logic                          done_error
);

  localparam int LANES = NUM_DECODERS;
  localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
  localparam int FEED_DEPTH = 3;

  // job hand-out
  logic [1:0]            quadrant_q;
  logic [LANE_BITS-1:0]  lane_q;
  logic                  offer;
  logic                  assign_take;
  logic                  tile_take;

  // feeders
  logic [6:0]            feed_start_q [LANES][FEED_DEPTH];
  logic [4:0]            feed_units_q [LANES][FEED_DEPTH];
  logic [1:0]            feed_count_q [LANES];
  logic [4:0]            feed_sent_q [LANES];
  logic [6:0]            feed_addr [LANES];
  logic [LANES-1:0]      feed_last;
  logic [LANES-1:0]      feed_push;
  logic [LANES-1:0]      feed_pop;
  logic [LANES-1:0]      feed_read;

  // word selection
  logic [3:0]            lane_space [LANES];
  logic [3:0]            lane_key [LANES];
  logic [LANES-1:0]      eligible;
  logic [LANES-1:0]      winner;
  logic [LANE_BITS-1:0]  lane_rank [LANES];
  logic [LANE_BITS-1:0]  turn_q;
  logic                  pick_valid;
  logic [LANE_BITS-1:0]  pick_lane;
  logic [6:0]            pick_addr;
  logic                  request_valid_q;
  logic [LANE_BITS-1:0]  request_lane_q;
  logic [6:0]            request_addr_q;
  logic                  read_take;
  logic                  read_valid_q1;
  logic [LANE_BITS-1:0]  read_lane_q1;
  logic                  read_valid_q2;
  logic [LANE_BITS-1:0]  read_lane_q2;
  logic [6:0]            read_start;
  logic                  pquad_done_q;
  logic [6:0]            pquad_start_q;

  // rounds
  logic                  advance_q;
  logic [5:0]            round_q;

  // tile completion
  logic [2:0]            track_slot_q [8];
  logic [7:0]            track_error_q;
  logic [2:0]            track_head_q;
  logic [2:0]            track_tail_q;
  logic [3:0]            track_count_q;
  logic [2:0]            jobs_done_q [8];
  logic [7:0]            jobs_error_q;
  logic [2:0]            jobs_finished [8];
  logic [7:0]            jobs_failed;
  logic [2:0]            head_slot;
  logic                  complete;
  logic                  done_valid_q;
  logic [2:0]            done_slot_q;
  logic                  done_error_q;

  // ---------------------------------------------------------------------------
  // jobs to lanes, in tile order

  assign offer = tile_valid && !tile_error;
  assign assign_slot = tile_slot;
  assign assign_quadrant = quadrant_q;
  assign assign_steps = tile_header[32 + 8*quadrant_q +: 8];
  assign assign_units = tile_header[8*quadrant_q +: 5];

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      assign_valid[d] = offer && (lane_q == LANE_BITS'(d)) && (feed_count_q[d] != 2'(FEED_DEPTH));
    end
  end

  assign assign_take = |(assign_valid & assign_ready);
  assign tile_ready = tile_error || (assign_take && (quadrant_q == 2'd3));
  assign tile_take = tile_valid && tile_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      quadrant_q <= 2'd0;
      lane_q <= '0;
    end else if (assign_take) begin
      quadrant_q <= quadrant_q + 2'd1;
      lane_q <= (lane_q == LANE_BITS'(LANES - 1)) ? '0 : lane_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // feeders: a short queue of jobs for each lane, the head being read

  // A read moves its feeder one cycle after the transfer, which keeps
  // pword_ready off the feeder state.
  assign read_take = request_valid_q && pword_ready;

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      feed_addr[d] = feed_start_q[d][0] + {2'd0, feed_sent_q[d]};
      feed_last[d] = (feed_sent_q[d] + 5'd1 == feed_units_q[d][0]);
      feed_push[d] = assign_valid[d] && assign_ready[d];
      feed_read[d] = read_valid_q1 && (read_lane_q1 == LANE_BITS'(d));
      feed_pop[d] = feed_read[d] && feed_last[d];
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      if (rst) begin
        feed_count_q[d] <= 2'd0;
        feed_sent_q[d] <= 5'd0;
      end else begin
        feed_count_q[d] <= feed_count_q[d] + {1'b0, feed_push[d]} - {1'b0, feed_pop[d]};
        if (feed_read[d]) begin
          feed_sent_q[d] <= feed_last[d] ? 5'd0 : feed_sent_q[d] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < LANES; d++) begin
      for (int i = 0; i < FEED_DEPTH; i++) begin
        if (feed_push[d] && (feed_count_q[d] - {1'b0, feed_pop[d]} == 2'(i))) begin
          feed_start_q[d][i] <= tile_start[quadrant_q];
          feed_units_q[d][i] <= assign_units;
        end else if (feed_pop[d] && (i < FEED_DEPTH - 1)) begin
          feed_start_q[d][i] <= feed_start_q[d][(i + 1) % FEED_DEPTH];
          feed_units_q[d][i] <= feed_units_q[d][(i + 1) % FEED_DEPTH];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // word selection

  // Free room of each lane, less the words read for it that are still on
  // their way. The lanes of the pending request and of the last read sit
  // out, so that a lane is picked only once its feeder has settled.
  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      lane_space[d] = {1'b0, word_space[d]}
                    - {3'd0, read_valid_q1 && (read_lane_q1 == LANE_BITS'(d))}
                    - {3'd0, read_valid_q2 && (read_lane_q2 == LANE_BITS'(d))};
      eligible[d] = (feed_count_q[d] != 2'd0)
                 && !lane_space[d][3] && (lane_space[d] != 4'd0)
                 && !(request_valid_q && (request_lane_q == LANE_BITS'(d)))
                 && !feed_read[d];
      lane_key[d] = {hold_request[d], lane_space[d][2:0]};
    end
  end

  // A stalled lane first, then the emptiest, then round robin. A fixed order
  // among equals starved the last lane at its round start.
  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      lane_rank[d] = (LANE_BITS'(d) >= turn_q) ? LANE_BITS'(d) - turn_q : LANE_BITS'(d) + LANE_BITS'(LANES) - turn_q;
    end
    for (int d = 0; d < LANES; d++) begin
      winner[d] = eligible[d];
      for (int e = 0; e < LANES; e++) begin
        if (eligible[e] && ((lane_key[e] > lane_key[d]) || ((lane_key[e] == lane_key[d]) && (lane_rank[e] < lane_rank[d])))) begin
          winner[d] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_q <= '0;
    end else if (pick_valid) begin
      turn_q <= (pick_lane == LANE_BITS'(LANES - 1)) ? '0 : pick_lane + 1'b1;
    end
  end

  always_comb begin
    pick_valid = |winner;
    pick_lane = '0;
    pick_addr = 7'd0;
    read_start = 7'd0;
    for (int d = 0; d < LANES; d++) begin
      if (winner[d]) begin
        pick_lane = pick_lane | LANE_BITS'(d);
        pick_addr = pick_addr | feed_addr[d];
      end
      if (feed_read[d]) begin
        read_start = read_start | feed_start_q[d][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
      pquad_done_q <= 1'b0;
    end else begin
      request_valid_q <= pick_valid;
      read_valid_q1 <= read_take;
      read_valid_q2 <= read_valid_q1;
      pquad_done_q <= |feed_pop;
    end
  end

  always_ff @(posedge clk) begin
    request_lane_q <= pick_lane;
    request_addr_q <= pick_addr;
    read_lane_q1 <= request_lane_q;
    read_lane_q2 <= read_lane_q1;
    pquad_start_q <= read_start;
  end

  assign pword_valid = request_valid_q;
  assign pword_addr = request_addr_q;
  assign pquad_done = pquad_done_q;
  assign pquad_start = pquad_start_q;

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      word_valid[d] = pword_rvalid && (read_lane_q2 == LANE_BITS'(d));
    end
  end

  assign word_data = pword_rdata;
  assign word_error = pword_rerror;

  // ---------------------------------------------------------------------------
  // lane rounds: lane d starts when the advance count reaches 2d

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_q <= 1'b0;
      round_q <= 6'd0;
    end else begin
      advance_q <= !(|hold_request);
      round_q <= round_q + {5'd0, advance_q};
    end
  end

  assign advance = advance_q;

  always_comb begin
    for (int d = 0; d < LANES; d++) begin
      round_start[d] = advance_q && (round_q == 6'(2 * d));
    end
  end

  // ---------------------------------------------------------------------------
  // tile completion, in descriptor order

  assign head_slot = track_slot_q[track_head_q];
  assign complete = (track_count_q != 4'd0) && (track_error_q[track_head_q] || (jobs_done_q[head_slot] == 3'd4));

  always_ff @(posedge clk) begin
    if (rst) begin
      track_head_q <= 3'd0;
      track_tail_q <= 3'd0;
      track_count_q <= 4'd0;
    end else begin
      if (tile_take) begin
        track_tail_q <= track_tail_q + 3'd1;
      end
      if (complete) begin
        track_head_q <= track_head_q + 3'd1;
      end
      track_count_q <= track_count_q + {3'd0, tile_take} - {3'd0, complete};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      track_slot_q[track_tail_q] <= tile_slot;
      track_error_q[track_tail_q] <= tile_error;
    end
  end

  // jobs done for each slot; a tile has one slot while it is in flight
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      jobs_finished[s] = 3'd0;
      jobs_failed[s] = 1'b0;
      for (int d = 0; d < LANES; d++) begin
        if (lane_done_valid[d] && (lane_done_slot[d] == 3'(s))) begin
          jobs_finished[s] = jobs_finished[s] + 3'd1;
          jobs_failed[s] = jobs_failed[s] || lane_done_error[d];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (rst || (complete && (head_slot == 3'(s)))) begin
        jobs_done_q[s] <= 3'd0;
        jobs_error_q[s] <= 1'b0;
      end else begin
        jobs_done_q[s] <= jobs_done_q[s] + jobs_finished[s];
        jobs_error_q[s] <= jobs_error_q[s] || jobs_failed[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid_q <= 1'b0;
    end else begin
      done_valid_q <= complete;
    end
    done_slot_q <= head_slot;
    done_error_q <= track_error_q[track_head_q] || jobs_error_q[head_slot];
  end

  assign done_valid = done_valid_q;
  assign done_slot = done_slot_q;
  assign done_error = done_error_q;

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
      tracker_room: assert (!(tile_take && (track_count_q == 4'd8)));
      read_returns_in_step: assert (pword_rvalid == read_valid_q2);
    end
  end

endmodule
