diff -ruN a/rtl/fbcd.sv b/rtl/fbcd.sv
--- a/rtl/fbcd.sv
+++ b/rtl/fbcd.sv
@@ -114,6 +114,7 @@
   logic         hline_done;
   logic         hline_arrived;
   logic         line_pending;
+  logic         fetch_idle;
 
   // tile jobs and descriptors
   logic         job_valid;
@@ -128,6 +129,7 @@
   logic         tile_error;
   logic [63:0]  tile_header;
   logic [3:0][6:0] tile_start;
+  logic [7:0]      tile_key;
 
   // payload read
   logic         pword_valid;
@@ -137,8 +139,8 @@
   logic [127:0] pword_rdata;
   logic         pword_rerror;
   logic         pchunk_done;
-  logic [6:0]   pchunk_tile;
-  logic [3:0]   pchunk_round;
+  logic [7:0]   pchunk_tile;
+  logic [(17+CHUNK_WORDS-1)/CHUNK_WORDS-1:0] pchunk_rounds;
   logic [7:0]   payload_written;
   logic [7:0]   payload_released;
   logic         payload_frozen;
@@ -203,6 +205,7 @@
     .done_slot        (done_slot),
     .done_error       (done_error),
     .line_pending     (line_pending),
+    .fetch_idle       (fetch_idle),
     .rd_valid         (rd_valid),
     .rd_slot          (rd_slot),
     .rd_qx            (rd_qx),
@@ -287,6 +290,7 @@
     .tile_error        (tile_error),
     .tile_header       (tile_header),
     .tile_start        (tile_start),
+    .tile_key          (tile_key),
     .pword_valid       (pword_valid),
     .pword_ready       (pword_ready),
     .pword_addr        (pword_addr),
@@ -295,7 +299,7 @@
     .pword_rerror      (pword_rerror),
     .pchunk_done        (pchunk_done),
     .pchunk_tile       (pchunk_tile),
-    .pchunk_round      (pchunk_round),
+    .pchunk_rounds     (pchunk_rounds),
     .payload_written   (payload_written),
     .payload_released  (payload_released),
     .payload_frozen    (payload_frozen),
@@ -305,6 +309,7 @@
     .wptr_gray         (wptr_gray),
     .xreq              (xreq),
     .xack              (xack),
+    .fetch_idle        (fetch_idle),
     .stage_write       (stage_write),
     .stage_write_addr  (stage_write_addr),
     .stage_write_data  (stage_write_data),
@@ -355,6 +360,7 @@
     .tile_error      (tile_error),
     .tile_header     (tile_header),
     .tile_start      (tile_start),
+    .tile_key        (tile_key),
     .pword_valid     (pword_valid),
     .pword_ready     (pword_ready),
     .pword_addr      (pword_addr),
@@ -363,7 +369,7 @@
     .pword_rerror    (pword_rerror),
     .pchunk_done      (pchunk_done),
     .pchunk_tile     (pchunk_tile),
-    .pchunk_round    (pchunk_round),
+    .pchunk_rounds   (pchunk_rounds),
     .payload_written (payload_written),
     .payload_released (payload_released),
     .payload_frozen  (payload_frozen),
@@ -379,7 +385,7 @@
     .word_space      (word_space),
     .round_start     (round_start),
     .round_take      (round_take),
-    .lead_queued     (job_queued[0]),
+    .lane_queued     (job_queued),
     .advance         (advance),
     .hold_request    (hold_request),
     .lane_done_valid (lane_done_valid),
diff -ruN a/rtl/fbcd_dispatch.sv b/rtl/fbcd_dispatch.sv
--- a/rtl/fbcd_dispatch.sv
+++ b/rtl/fbcd_dispatch.sv
@@ -4,7 +4,9 @@
 // read a cycle, for the lane with the fewest words at hand. A quadrant's words
 // lie in chunks of CHUNK_WORDS between those of the other quadrants, so a
 // feeder steps over the others' chunks by gaps worked out when it takes the
-// job. Tiles complete in the order they came, once their four jobs are done.
+// job. A job's first word tells how many words its codes need, and the feeder
+// stops there, so a surplus leaves the ring without passing through the lane.
+// Tiles complete in the order they came, once their four jobs are done.
 module fbcd_dispatch #(
   parameter int NUM_DECODERS = 4,
   parameter int CHUNK_WORDS = 4
@@ -21,6 +23,7 @@
   input  logic [63:0]                   tile_header,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [3:0][6:0]               tile_start,
+  input  logic [7:0]                    tile_key,
 
   output logic                          pword_valid,
   input  logic                          pword_ready,
@@ -29,8 +32,8 @@
   input  logic [127:0]                  pword_rdata,
   input  logic                          pword_rerror,
   output logic                          pchunk_done,
-  output logic [6:0]                    pchunk_tile,
-  output logic [3:0]                    pchunk_round,
+  output logic [7:0]                    pchunk_tile,
+  output logic [(17+CHUNK_WORDS-1)/CHUNK_WORDS-1:0] pchunk_rounds,
   input  logic [7:0]                    payload_written,
   input  logic [7:0]                    payload_released,
   input  logic                          payload_frozen,
@@ -47,7 +50,7 @@
   input  logic [NUM_DECODERS-1:0][2:0]  word_space,
   output logic [NUM_DECODERS-1:0]       round_start,
   output logic [NUM_DECODERS-1:0]       round_take,
-  input  logic                          lead_queued,
+  input  logic [NUM_DECODERS-1:0]       lane_queued,
   output logic                          advance,
   input  logic [NUM_DECODERS-1:0]       hold_request,
   input  logic [NUM_DECODERS-1:0]       lane_done_valid,
@@ -62,7 +65,8 @@
   localparam int LANES = NUM_DECODERS;
   localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
   localparam int FEED_DEPTH = 3;
-  localparam int GAPS = (17 + CHUNK_WORDS - 1) / CHUNK_WORDS - 1;
+  localparam int ROUNDS = (17 + CHUNK_WORDS - 1) / CHUNK_WORDS;
+  localparam int GAPS = ROUNDS - 1;
   localparam int GAP_BITS = $clog2(3 * CHUNK_WORDS + 1);
   localparam int CHUNK_BITS = $clog2(CHUNK_WORDS);
 
@@ -91,7 +95,7 @@
   // feeders
   logic [6:0]            feed_start_q [LANES][FEED_DEPTH];
   logic [4:0]            feed_units_q [LANES][FEED_DEPTH];
-  logic [6:0]            feed_tile_q [LANES][FEED_DEPTH];
+  logic [7:0]            feed_tile_q [LANES][FEED_DEPTH];
   logic [GAP_BITS-1:0]   feed_gaps_q [LANES][FEED_DEPTH][GAPS];
   logic [6:0]            feed_offset_q [LANES];
   logic [LANES-1:0]      feed_chunk_end;
@@ -100,6 +104,9 @@
   logic [4:0]            feed_sent_q [LANES];
   logic [6:0]            feed_addr [LANES];
   logic [LANES-1:0]      feed_last;
+  logic [4:0]            feed_end [LANES];
+  logic [LANES-1:0]      feed_cut_q;
+  logic [4:0]            feed_cut_words_q [LANES];
   logic [LANES-1:0]      feed_push;
   logic [LANES-1:0]      feed_pop;
   logic [LANES-1:0]      feed_read;
@@ -117,25 +124,42 @@
   logic                  pick_valid;
   logic [LANE_BITS-1:0]  pick_lane;
   logic [6:0]            pick_addr;
+  logic                  pick_first;
   logic                  request_valid_q;
   logic [LANE_BITS-1:0]  request_lane_q;
   logic [6:0]            request_addr_q;
+  logic                  request_first_q;
   logic                  read_take;
   logic                  read_valid_q1;
   logic [LANE_BITS-1:0]  read_lane_q1;
+  logic                  read_first_q1;
   logic                  read_valid_q2;
   logic [LANE_BITS-1:0]  read_lane_q2;
-  logic [6:0]            read_start;
+  logic                  read_first_q2;
+  logic [7:0]            read_start;
   logic                  pchunk_done_q;
-  logic [6:0]            pchunk_tile_q;
-  logic [3:0]            pchunk_round_q;
+  logic [7:0]            pchunk_tile_q;
+  logic [ROUNDS-1:0]     pchunk_rounds_q;
   logic                  read_chunk_end;
   logic [3:0]            read_round;
+  logic [3:0]            read_round_last;
+  logic [ROUNDS-1:0]     read_rounds;
+
+  // words that a job's codes need
+  logic [23:0]           first_block_bits;
+  logic                  codes_valid_q;
+  logic [LANE_BITS-1:0]  codes_lane_q;
+  logic [23:0]           codes_block_bits_q;
+  logic [7:0]            codes_total;
+  logic [4:0]            codes_words;
+  logic [4:0]            codes_units;
+  logic [4:0]            codes_kept;
 
   // rounds
   logic                  advance_q;
   logic [5:0]            round_q;
-  logic                  lead_took_q;
+  logic [LANES-1:0]      lane_start;
+  logic [1:0]            lead_ahead_q [1:LANES-1];
 
   // tile completion
   logic [2:0]            track_slot_q [8];
@@ -217,7 +241,8 @@
           feed_gap[d] = feed_gaps_q[d][0][r];
         end
       end
-      feed_last[d] = (feed_sent_q[d] + 5'd1 == feed_units_q[d][0]);
+      feed_end[d] = feed_cut_q[d] ? feed_cut_words_q[d] : feed_units_q[d][0];
+      feed_last[d] = (feed_sent_q[d] + 5'd1 == feed_end[d]);
       feed_position[d] = {payload_released[7] ^ (feed_addr[d] < payload_released[6:0]), feed_addr[d]};
       feed_gap_written[d] = payload_written - feed_position[d] - 8'd1;
       feed_arrived[d] = payload_frozen || !feed_gap_written[d][7];
@@ -255,7 +280,7 @@
         if (feed_push[d] && (feed_count_q[d] - {1'b0, feed_pop[d]} == 2'(i))) begin
           feed_start_q[d][i] <= tile_start[quadrant_q];
           feed_units_q[d][i] <= assign_units;
-          feed_tile_q[d][i] <= tile_start[0];
+          feed_tile_q[d][i] <= tile_key;
           feed_gaps_q[d][i] <= assign_gaps;
         end else if (feed_pop[d] && (i < FEED_DEPTH - 1)) begin
           feed_start_q[d][i] <= feed_start_q[d][(i + 1) % FEED_DEPTH];
@@ -268,6 +293,80 @@
   end
 
   // ---------------------------------------------------------------------------
+  // words that a job's codes need
+
+  // The codes need 64 + 16 * total bits, rounded up to whole words. The
+  // feeder has read a job's second word before the count is known, so it
+  // sends at least two, and the lane's parser works out the same count.
+  // Jobs of one or two words, and jobs whose first word is an error, keep
+  // their length.
+  always_comb begin
+    for (int b = 0; b < 4; b++) begin
+      first_block_bits[6*b +: 6] = {2'd0, pword_rdata[16*b +: 4]}
+                                 + {2'd0, pword_rdata[16*b+4 +: 4]}
+                                 + {2'd0, pword_rdata[16*b+8 +: 4]}
+                                 + {2'd0, pword_rdata[16*b+12 +: 4]};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      codes_valid_q <= 1'b0;
+    end else begin
+      codes_valid_q <= pword_rvalid && read_first_q2 && !pword_rerror;
+    end
+  end
+
+  // the head job's cut, dropped with the job
+  always_ff @(posedge clk) begin
+    for (int d = 0; d < LANES; d++) begin
+      if (rst || feed_pop[d]) begin
+        feed_cut_q[d] <= 1'b0;
+      end else if (codes_valid_q && (codes_lane_q == LANE_BITS'(d))) begin
+        feed_cut_q[d] <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (codes_valid_q) begin
+      for (int d = 0; d < LANES; d++) begin
+        if (codes_lane_q == LANE_BITS'(d)) begin
+          feed_cut_words_q[d] <= codes_kept;
+        end
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (pword_rvalid && read_first_q2) begin
+      codes_lane_q <= read_lane_q2;
+      codes_block_bits_q <= first_block_bits;
+    end
+  end
+
+  always_comb begin
+    codes_total = {2'd0, codes_block_bits_q[5:0]}
+                + {2'd0, codes_block_bits_q[11:6]}
+                + {2'd0, codes_block_bits_q[17:12]}
+                + {2'd0, codes_block_bits_q[23:18]};
+    codes_words = 5'((codes_total + 8'd11) >> 3);
+    codes_units = '0;
+    for (int d = 0; d < LANES; d++) begin
+      if (codes_lane_q == LANE_BITS'(d)) begin
+        codes_units = codes_units | feed_units_q[d][0];
+      end
+    end
+    if (codes_words > codes_units) begin
+      codes_kept = codes_units;
+    end else if (codes_words < 5'd2) begin
+      codes_kept = 5'd2;
+    end else begin
+      codes_kept = codes_words;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // word selection
 
   // Free room of each lane, less the words read for it that are still on
@@ -310,25 +409,34 @@
     end
   end
 
+  // The lane's last word of a chunk frees its share of that chunk round, and
+  // a job's last word also frees the rounds of the words that it leaves.
   always_comb begin
     pick_valid = |winner;
     pick_lane = '0;
     pick_addr = 7'd0;
-    read_start = 7'd0;
+    pick_first = 1'b0;
+    read_start = 8'd0;
     read_chunk_end = 1'b0;
     read_round = 4'd0;
+    read_round_last = 4'd0;
     for (int d = 0; d < LANES; d++) begin
       if (winner[d]) begin
         pick_lane = pick_lane | LANE_BITS'(d);
         pick_addr = pick_addr | feed_addr[d];
+        pick_first = (feed_sent_q[d] == 5'd0) && (feed_units_q[d][0] > 5'd2);
       end
-      // the lane's last word of a chunk frees its share of that chunk round
       if (feed_read[d]) begin
         read_start = read_start | feed_tile_q[d][0];
         read_chunk_end = feed_chunk_end[d] || feed_last[d];
         read_round = read_round | 4'(feed_sent_q[d] >> CHUNK_BITS);
+        read_round_last = read_round_last | (feed_last[d] ? 4'((feed_units_q[d][0] - 5'd1) >> CHUNK_BITS)
+                                                          : 4'(feed_sent_q[d] >> CHUNK_BITS));
       end
     end
+    for (int r = 0; r < ROUNDS; r++) begin
+      read_rounds[r] = (4'(r) >= read_round) && (4'(r) <= read_round_last);
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -348,17 +456,20 @@
   always_ff @(posedge clk) begin
     request_lane_q <= pick_lane;
     request_addr_q <= pick_addr;
+    request_first_q <= pick_first;
     read_lane_q1 <= request_lane_q;
+    read_first_q1 <= read_take && request_first_q;
     read_lane_q2 <= read_lane_q1;
+    read_first_q2 <= read_first_q1;
     pchunk_tile_q <= read_start;
-    pchunk_round_q <= read_round;
+    pchunk_rounds_q <= read_rounds;
   end
 
   assign pword_valid = request_valid_q;
   assign pword_addr = request_addr_q;
   assign pchunk_done = pchunk_done_q;
   assign pchunk_tile = pchunk_tile_q;
-  assign pchunk_round = pchunk_round_q;
+  assign pchunk_rounds = pchunk_rounds_q;
 
   always_comb begin
     for (int d = 0; d < LANES; d++) begin
@@ -390,22 +501,30 @@
     end
   end
 
-  // Lanes 1 and up start a job only in a round in which lane 0 started one.
-  // A tile's other jobs are handed out within three cycles of lane 0's, so
-  // they are always queued by their lanes' starts. A lane that ran ahead of
-  // lane 0 would split every later tile over two rounds.
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      lead_took_q <= 1'b0;
-    end else if (round_start[0]) begin
-      lead_took_q <= lead_queued;
+  // Job j goes to lane j mod N, so the k-th job of lane d follows the k-th
+  // job of lane 0. Lane d starts its k-th job only once lane 0 has started
+  // its own k-th, in this round or before. A lane that ran ahead of lane 0
+  // would split every later tile over two rounds. Lane 0 always starts, so
+  // no lane waits for a job that is not yet handed out. Lane 0's starts run
+  // at most 2 ahead of lane d's: at 2 ahead, lane d's next job was handed out
+  // before lane 0's last, so lane d starts it at its own round start.
+  always_comb begin
+    round_take[0] = 1'b1;
+    for (int d = 1; d < LANES; d++) begin
+      round_take[d] = (lead_ahead_q[d] != 2'd0);
+    end
+    for (int d = 0; d < LANES; d++) begin
+      lane_start[d] = round_start[d] && round_take[d] && lane_queued[d];
     end
   end
 
-  always_comb begin
-    round_take[0] = 1'b1;
+  always_ff @(posedge clk) begin
     for (int d = 1; d < LANES; d++) begin
-      round_take[d] = lead_took_q;
+      if (rst) begin
+        lead_ahead_q[d] <= 2'd0;
+      end else begin
+        lead_ahead_q[d] <= lead_ahead_q[d] + {1'b0, lane_start[0]} - {1'b0, lane_start[d]};
+      end
     end
   end
 
@@ -494,44 +613,49 @@
     if (reset_seen && !rst) begin
       tracker_room: assert (!(tile_take && (track_count_q == 4'd8)));
       read_returns_in_step: assert (pword_rvalid == read_valid_q2);
+      for (int d = 1; d < LANES; d++) begin
+        lead_ahead_bound: assert (lead_ahead_q[d] <= 2'd2);
+      end
+      for (int d = 0; d < LANES; d++) begin
+        words_kept_on_head: assert (!(codes_valid_q && (codes_lane_q == LANE_BITS'(d)))
+                                    || ((feed_count_q[d] != 2'd0) && (feed_sent_q[d] != 5'd0) && !feed_pop[d]));
+      end
     end
   end
 
   // Word order into each lane: every word is the one after the lane's last,
-  // or the first of a job after a job's last word. Only the checks read these.
-  logic [4:0] check_index_q [3];
-  logic       check_end_q [3];
-  logic [4:0] check_pick_index;
-  logic       check_pick_end;
+  // or the first of a job after a job's last word. A job's last word is known
+  // only when its feeder moves, so the order is taken there. Only the checks
+  // read these.
+  logic [4:0] check_index_q;
+  logic       check_end_q;
+  logic [4:0] check_read_index;
+  logic       check_read_end;
   logic [4:0] delivered_index_q [LANES];
   logic       delivered_end_q [LANES];
   logic       delivered_any_q [LANES];
 
   always_comb begin
-    check_pick_index = 5'd0;
-    check_pick_end = 1'b0;
+    check_read_index = 5'd0;
+    check_read_end = 1'b0;
     for (int d = 0; d < LANES; d++) begin
-      if (winner[d]) begin
-        check_pick_index = check_pick_index | feed_sent_q[d];
-        check_pick_end = check_pick_end | feed_last[d];
+      if (feed_read[d]) begin
+        check_read_index = check_read_index | feed_sent_q[d];
+        check_read_end = check_read_end | feed_last[d];
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    check_index_q[0] <= check_pick_index;
-    check_end_q[0] <= check_pick_end;
-    check_index_q[1] <= check_index_q[0];
-    check_end_q[1] <= check_end_q[0];
-    check_index_q[2] <= check_index_q[1];
-    check_end_q[2] <= check_end_q[1];
+    check_index_q <= check_read_index;
+    check_end_q <= check_read_end;
     for (int d = 0; d < LANES; d++) begin
       if (rst) begin
         delivered_any_q[d] <= 1'b0;
       end else if (word_valid[d]) begin
         delivered_any_q[d] <= 1'b1;
-        delivered_index_q[d] <= check_index_q[2];
-        delivered_end_q[d] <= check_end_q[2];
+        delivered_index_q[d] <= check_index_q;
+        delivered_end_q[d] <= check_end_q;
       end
     end
   end
@@ -540,7 +664,7 @@
     if (reset_seen && !rst) begin
       for (int d = 0; d < LANES; d++) begin
         lane_word_order: assert (!(word_valid[d] && delivered_any_q[d])
-                                 || (check_index_q[2] == (delivered_end_q[d] ? 5'd0 : delivered_index_q[d] + 5'd1)));
+                                 || (check_index_q == (delivered_end_q[d] ? 5'd0 : delivered_index_q[d] + 5'd1)));
       end
     end
   end
diff -ruN a/rtl/fbcd_fetch.sv b/rtl/fbcd_fetch.sv
--- a/rtl/fbcd_fetch.sv
+++ b/rtl/fbcd_fetch.sv
@@ -5,7 +5,8 @@
 // quadrants are fetched interleaved, CHUNK_WORDS words of each in turn, so
 // that every lane's first words arrive early. Words are read back through one
 // port shared by the header cache and the dispatcher, and an extent returns to
-// the ring only when it and every extent ahead of it is read.
+// the ring only when it and every extent ahead of it is done with and has
+// arrived.
 module fbcd_fetch #(
   parameter int CHUNK_WORDS = 4
 ) (
@@ -46,6 +47,7 @@
   output logic              tile_error,
   output logic [63:0]       tile_header,
   output logic [3:0][6:0]   tile_start,
+  output logic [7:0]        tile_key,
 
   input  logic              pword_valid,
   output logic              pword_ready,
@@ -54,8 +56,8 @@
   output logic [127:0]      pword_rdata,
   output logic              pword_rerror,
   input  logic              pchunk_done,
-  input  logic [6:0]        pchunk_tile,
-  input  logic [3:0]        pchunk_round,
+  input  logic [7:0]        pchunk_tile,
+  input  logic [(17+CHUNK_WORDS-1)/CHUNK_WORDS-1:0] pchunk_rounds,
   output logic [7:0]        payload_written,
   output logic [7:0]        payload_released,
   output logic              payload_frozen,
@@ -66,6 +68,7 @@
   input  logic [7:0]        wptr_gray,
   output logic              xreq,
   input  logic              xack,
+  output logic              fetch_idle,
 
   input  logic              stage_write,
   input  logic [6:0]        stage_write_addr,
@@ -116,7 +119,8 @@
   logic [7:0]          ext_start_q [EXTENTS];
   logic [EXTENTS-1:0]  ext_done_q;
   logic [EXTENTS-1:0]  ext_line_q;
-  logic [6:0]          ext_tile_q [EXTENTS];
+  logic [7:0]          ext_tile_q [EXTENTS];
+  logic [15:0]         chunk_rounds;
   logic [3:0]          ext_round_q [EXTENTS];
   logic [2:0]          ext_left_q [EXTENTS];
   logic [4:0]          ext_head_q;
@@ -125,6 +129,7 @@
   logic         ext_push;
   logic         ext_pop;
   logic [7:0]   ext_end;
+  logic         ext_arrived;
   logic [4:0]   ext_next;
   logic [4:0]   ext_tail_next;
   logic [7:0]   hdr_start_q [4];
@@ -159,8 +164,8 @@
   logic         reserving;
   logic [3:0]   reserve_round_q;
   logic [4:0]   reserve_offset;
-  logic [6:0]   reserve_tile_q;
-  logic [6:0]   reserve_tile;
+  logic [7:0]   reserve_tile_q;
+  logic [7:0]   reserve_tile;
   logic [6:0]   round_words;
   logic [2:0]   round_lanes;
   logic         round_last;
@@ -265,6 +270,13 @@
   assign reading = (cross_q == RUN) || (cross_q == LOST);
   assign ring_empty = (ext_count_q == 6'd0) && !reserving;
 
+  // Idle for a configuration packet: every word of every burst pushed has
+  // arrived and been read. The extent count is cleared by the handshake and
+  // not by the core reset, so it counts only while the crossing runs or is
+  // lost, and after a core reset a packet waits for the handshake, which
+  // also waits for the fabric to finish the bursts issued before the reset.
+  assign fetch_idle = reading && ring_empty;
+
   always_comb begin
     cross_next = cross_q;
     case (cross_q)
@@ -325,10 +337,15 @@
 
   assign used = alloc_q - release_q;
   assign ext_push = line_take || reserving;
-  assign ext_pop = (ext_count_q != 6'd0) && ext_done_q[ext_head_q];
+  // A job that stops before the end of its quadrant frees its later rounds
+  // before their words arrive, so an extent leaves only once its last word
+  // has arrived. Otherwise the ring could report empty with bursts still due.
+  assign ext_pop = (ext_count_q != 6'd0) && ext_done_q[ext_head_q] && (ext_arrived || frozen);
   assign ext_next = (ext_head_q == 5'(EXTENTS - 1)) ? 5'd0 : ext_head_q + 5'd1;
   assign ext_tail_next = (ext_tail_q == 5'(EXTENTS - 1)) ? 5'd0 : ext_tail_q + 5'd1;
   assign ext_end = (ext_count_q > 6'd1) ? ext_start_q[ext_next] : alloc_q;
+  assign ext_arrived = (written_q - ext_end) < 8'd128;
+  assign chunk_rounds = 16'(pchunk_rounds);
   assign hdr_head_start = hdr_start_q[hdr_head_q];
 
   // Ring pointers and queues are crossing registers: a core reset leaves
@@ -378,8 +395,10 @@
 
   // A tile takes one extent for each chunk round, found by the tile's first
   // word and the round, and done once every quadrant with a chunk in that
-  // round has read it. A header line is found by its start word. No two live
-  // extents share either key.
+  // round has read it or stopped before it. A header line is found by its
+  // start word. The tile's key holds the ring's lap bit too, because a tile
+  // can start 128 words after one whose later rounds are still live. No two
+  // live extents share either key.
   always_ff @(posedge clk) begin
     for (int k = 0; k < EXTENTS; k++) begin
       if (ext_push && (ext_tail_q == 5'(k))) begin
@@ -388,7 +407,7 @@
         ext_tile_q[k] <= reserve_tile;
         ext_round_q[k] <= reserve_round_q;
         ext_left_q[k] <= round_lanes;
-      end else if (pchunk_done && !ext_line_q[k] && (ext_tile_q[k] == pchunk_tile) && (ext_round_q[k] == pchunk_round)) begin
+      end else if (pchunk_done && !ext_line_q[k] && (ext_tile_q[k] == pchunk_tile) && chunk_rounds[ext_round_q[k]]) begin
         ext_done_q[k] <= (ext_left_q[k] == 3'd1);
         ext_left_q[k] <= ext_left_q[k] - 3'd1;
       end else if (hline_done && ext_line_q[k] && (ext_start_q[k][6:0] == hdr_head_start[6:0])) begin
@@ -530,7 +549,7 @@
       job_error_q <= job_error;
     end
     if (reserving && (reserve_round_q == 4'd0)) begin
-      reserve_tile_q <= alloc_q[6:0];
+      reserve_tile_q <= alloc_q;
       for (int q = 0; q < 4; q++) begin
         tile_start_q[q] <= alloc_q[6:0] + quad_offset[q];
       end
@@ -539,7 +558,7 @@
 
   // Each reservation cycle takes one chunk round: its words, and the
   // quadrants that have a chunk in it.
-  assign reserve_tile = (reserve_round_q == 4'd0) ? alloc_q[6:0] : reserve_tile_q;
+  assign reserve_tile = (reserve_round_q == 4'd0) ? alloc_q : reserve_tile_q;
   assign reserve_offset = 5'(reserve_round_q * CHUNK_WORDS);
 
   always_comb begin
@@ -614,6 +633,8 @@
     end
   end
 
+  assign tile_key = reserve_tile_q;
+
   // ---------------------------------------------------------------------------
   // burst issue: chunks of each quadrant in turn, split at 4 KB pages
 
@@ -777,6 +798,20 @@
   // The checks start after the first reset, since no flop is defined before it.
   logic reset_seen = 1'b0;
 
+  // Live tile extents that a chunk strobe counts down: exactly one a round.
+  logic [4:0] chunk_matches;
+  logic [4:0] live_offset;
+
+  always_comb begin
+    chunk_matches = 5'd0;
+    for (int k = 0; k < EXTENTS; k++) begin
+      live_offset = (5'(k) >= ext_head_q) ? 5'(k) - ext_head_q : 5'(k) + 5'(EXTENTS) - ext_head_q;
+      if ((6'(live_offset) < ext_count_q) && !ext_line_q[k] && (ext_tile_q[k] == pchunk_tile) && chunk_rounds[ext_round_q[k]]) begin
+        chunk_matches = chunk_matches + 5'd1;
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       reset_seen <= 1'b1;
@@ -791,11 +826,13 @@
                                   || ((ext_head_q < 5'(EXTENTS)) && (ext_tail_q < 5'(EXTENTS))
                                       && (ext_count_q <= 6'(EXTENTS))));
       header_queue_room: assert (!(line_take && (hdr_count_q == 3'd4)));
-      // A barrier applies only once every tile in flight is valid, and a
-      // tile's lanes finish only after its last burst has left, so the read
+      // A barrier applies only once the ring is empty, and a tile's bursts
+      // are all issued before its last word can be read, so the read
       // attributes never change while a tile's bursts are being issued.
       attr_held_while_issuing: assert (!issue_active_q || (read_attr == $past(read_attr)));
+      idle_with_no_burst_left: assert (!fetch_idle || (!issue_active_q && (job_state_q != JOB_RESERVE)));
       release_behind_writes: assert (!((cross_q == RUN) && ext_pop && (written_q - ext_end) > 8'd128));
+      chunk_done_once_per_round: assert (!pchunk_done || (chunk_matches == 5'($countones(pchunk_rounds))));
       for (int q = 0; q < 4; q++) begin
         job_length_legal: assert (!(job_take && !job_error && ((job_header[8*q +: 8] - 8'd1) >= 8'd17)));
       end
diff -ruN a/rtl/fbcd_lane_unpack.sv b/rtl/fbcd_lane_unpack.sv
--- a/rtl/fbcd_lane_unpack.sv
+++ b/rtl/fbcd_lane_unpack.sv
@@ -139,9 +139,13 @@
   logic [7:0]  parse_total;
   logic [8:0]  parse_need;
   logic [8:0]  parse_have;
+  logic        parse_bad;
   logic        parse_error;
+  logic [4:0]  parse_rounded;
+  logic [4:0]  parse_words;
 
   logic        next_valid;
+  logic        parse_step;
   logic [63:0] next_codes;
   logic [23:0] next_block_bits;
   logic [4:0]  next_units;
@@ -171,7 +175,24 @@
                      + {2'd0, parse_block_bits[23:18]};
   assign parse_need = {1'b0, parse_total} + 9'd4;
   assign parse_have = {1'b0, job_units, 3'd0};
-  assign parse_error = (in_spare(spare_valid, spare_pos, parse_pos) ? spare_bad : word_bad[parse_pos[1:0]]) || (code_over != 16'd0) || (parse_need > parse_have);
+  assign parse_bad = in_spare(spare_valid, spare_pos, parse_pos) ? spare_bad : word_bad[parse_pos[1:0]];
+  assign parse_error = parse_bad || (code_over != 16'd0) || (parse_need > parse_have);
+
+  // Words that the dispatcher sends for the job: those that its codes need,
+  // at least two and at most its length, or its length after an error word.
+  // The parser moves to the next job's first word one cycle after the load,
+  // which is before it can load again, since a job is taken first.
+  assign parse_rounded = 5'((parse_total + 8'd11) >> 3);
+
+  always_comb begin
+    if ((job_units <= 5'd2) || parse_bad || (parse_rounded > job_units)) begin
+      parse_words = job_units;
+    end else if (parse_rounded < 5'd2) begin
+      parse_words = 5'd2;
+    end else begin
+      parse_words = parse_rounded;
+    end
+  end
 
   assign parse_load = job_waiting && parse_ready && !next_valid;
   assign job_parsed = parse_load;
@@ -180,9 +201,11 @@
     if (rst) begin
       parse_pos <= 5'd0;
       next_valid <= 1'b0;
+      parse_step <= 1'b0;
     end else begin
-      if (parse_load) begin
-        parse_pos <= parse_pos + job_units;
+      parse_step <= parse_load;
+      if (parse_step) begin
+        parse_pos <= parse_pos + next_units;
       end
       if (parse_load) begin
         next_valid <= 1'b1;
@@ -196,7 +219,7 @@
     if (parse_load) begin
       next_codes <= parse_codes;
       next_block_bits <= parse_block_bits;
-      next_units <= job_units;
+      next_units <= parse_words;
       next_error <= parse_error;
     end
   end
diff -ruN a/rtl/fbcd_req.sv b/rtl/fbcd_req.sv
--- a/rtl/fbcd_req.sv
+++ b/rtl/fbcd_req.sv
@@ -7,7 +7,9 @@
 // read from the tile buffer once its slot is valid or errored, and its quad
 // comes back two cycles later into the texel register or one of three spares.
 // A configuration packet waits in the port register until the queue, the
-// output and every fill are empty.
+// output, every fill and the fetch unit's ring are empty. A packet to FENCE
+// waits the same way but leaves the tile directory and the header cache as
+// they are.
 module fbcd_req #(
   parameter int REQUEST_QUEUE_DEPTH = 288
 ) (
@@ -40,6 +42,7 @@
   input  logic         done_error,
 
   input  logic         line_pending,
+  input  logic         fetch_idle,
 
   output logic         rd_valid,
   output logic [2:0]   rd_slot,
@@ -58,6 +61,7 @@
 
   localparam int PointerWidth = $clog2(REQUEST_QUEUE_DEPTH);
   localparam int CountWidth = $clog2(REQUEST_QUEUE_DEPTH + 1);
+  localparam logic [3:0] RegFence = 4'd15;
   localparam int ReadColumns = 16;
   localparam int ReadRows = REQUEST_QUEUE_DEPTH / ReadColumns;
 
@@ -200,16 +204,21 @@
   logic       texture_go;
   logic       miss_go;
   logic       config_go;
+  logic       fence;
   logic [2:0] go_slot;
 
   assign texture_go = in_valid && !in_kind && !queue_full && (any_hit || any_free);
   assign miss_go = texture_go && !any_hit;
-  assign config_go = in_valid && in_kind && queue_empty && output_idle && !(|filling) && !line_pending;
+  // A tile is done once its lanes have decoded it, while words that its
+  // codes did not need can still be in flight, so a packet also waits for
+  // the fetch unit to read out its whole ring.
+  assign config_go = in_valid && in_kind && queue_empty && output_idle && !(|filling) && !line_pending && fetch_idle;
   assign in_go = texture_go || config_go;
   assign go_slot = any_hit ? hit_slot : new_slot;
 
+  assign fence = in_data[43:40] == RegFence;
   assign cfg_write = config_go;
-  assign cache_invalidate = config_go;
+  assign cache_invalidate = config_go && !fence;
   assign cfg_reg = in_data[43:40];
   assign cfg_value = in_data[39:0];
 
@@ -276,7 +285,7 @@
       count_zero <= count_zero_d;
       filling <= filling_d;
       for (int s = 0; s < 8; s++) begin
-        if (config_go || (done_hit[s] && done_error)) begin
+        if (cache_invalidate || (done_hit[s] && done_error)) begin
           present[s] <= 1'b0;
         end else if (alloc_hit[s]) begin
           present[s] <= 1'b1;
