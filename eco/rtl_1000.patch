--- a/rtl/fbcd.sv
+++ b/rtl/fbcd.sv
@@ -1,6 +1,7 @@
 // Framebuffer-compression texture decoder
 module fbcd #(
-  parameter int NUM_DECODERS = 4
+  parameter int NUM_DECODERS = 4,
+  parameter int CHUNK_WORDS = 4
 ) (
   input  logic         clk,
   input  logic         rst_n,
@@ -102,6 +103,7 @@
   // header line fetch and read
   logic         line_valid;
   logic         line_ready;
+  logic         line_wait;
   logic [16:0]  line_index;
   logic         hword_valid;
   logic         hword_ready;
@@ -134,12 +136,17 @@
   logic         pword_rvalid;
   logic [127:0] pword_rdata;
   logic         pword_rerror;
-  logic         pquad_done;
-  logic [6:0]   pquad_start;
+  logic         pchunk_done;
+  logic [6:0]   pchunk_tile;
+  logic [3:0]   pchunk_round;
+  logic [7:0]   payload_written;
+  logic [7:0]   payload_released;
+  logic         payload_frozen;
 
   // crossing
   logic [7:0][50:0] cmd_entry;
   logic [3:0]   cmd_wptr_gray;
+  logic [3:0]   cmd_rptr_gray;
   logic [7:0]   wptr_gray;
   logic         xreq;
   logic         xack;
@@ -224,6 +231,7 @@
     .alloc_slot       (alloc_slot),
     .line_valid       (line_valid),
     .line_ready       (line_ready),
+    .line_wait        (line_wait),
     .line_index       (line_index),
     .hword_valid      (hword_valid),
     .hword_ready      (hword_ready),
@@ -242,7 +250,9 @@
     .job_error        (job_error)
   );
 
-  fbcd_fetch u_fetch (
+  fbcd_fetch #(
+    .CHUNK_WORDS (CHUNK_WORDS)
+  ) u_fetch (
     .clk               (clk),
     .rst               (rst),
     .fabric_reset      (fabric_reset),
@@ -253,6 +263,7 @@
     .read_attr         (read_attr),
     .line_valid        (line_valid),
     .line_ready        (line_ready),
+    .line_wait         (line_wait),
     .line_index        (line_index),
     .hword_valid       (hword_valid),
     .hword_ready       (hword_ready),
@@ -280,10 +291,15 @@
     .pword_rvalid      (pword_rvalid),
     .pword_rdata       (pword_rdata),
     .pword_rerror      (pword_rerror),
-    .pquad_done        (pquad_done),
-    .pquad_start       (pquad_start),
+    .pchunk_done        (pchunk_done),
+    .pchunk_tile       (pchunk_tile),
+    .pchunk_round      (pchunk_round),
+    .payload_written   (payload_written),
+    .payload_released  (payload_released),
+    .payload_frozen    (payload_frozen),
     .cmd_entry         (cmd_entry),
     .cmd_wptr_gray     (cmd_wptr_gray),
+    .cmd_rptr_gray     (cmd_rptr_gray),
     .wptr_gray         (wptr_gray),
     .xreq              (xreq),
     .xack              (xack),
@@ -315,6 +331,7 @@
     .axi_rid           (axi_rid),
     .cmd_entry         (cmd_entry),
     .cmd_wptr_gray     (cmd_wptr_gray),
+    .cmd_rptr_gray     (cmd_rptr_gray),
     .stage_write       (stage_write),
     .stage_write_addr  (stage_write_addr),
     .stage_write_data  (stage_write_data),
@@ -325,7 +342,8 @@
   );
 
   fbcd_dispatch #(
-    .NUM_DECODERS (NUM_DECODERS)
+    .NUM_DECODERS (NUM_DECODERS),
+    .CHUNK_WORDS  (CHUNK_WORDS)
   ) u_dispatch (
     .clk             (clk),
     .rst             (rst),
@@ -341,8 +359,12 @@
     .pword_rvalid    (pword_rvalid),
     .pword_rdata     (pword_rdata),
     .pword_rerror    (pword_rerror),
-    .pquad_done      (pquad_done),
-    .pquad_start     (pquad_start),
+    .pchunk_done      (pchunk_done),
+    .pchunk_tile     (pchunk_tile),
+    .pchunk_round    (pchunk_round),
+    .payload_written (payload_written),
+    .payload_released (payload_released),
+    .payload_frozen  (payload_frozen),
     .assign_valid    (assign_valid),
     .assign_ready    (assign_ready),
     .assign_slot     (assign_slot),
--- a/rtl/fbcd_axi.sv
+++ b/rtl/fbcd_axi.sv
@@ -1,8 +1,9 @@
 // AXI4 read master on the fabric clock. Commands arrive from the core through
-// the command FIFO, whose Gray write pointer we synchronize here, and every
-// beat is written into staging at our own write pointer, which goes back to
-// the core in Gray code. A small handshake with the core (xreq, xack) clears
-// both pointers only while both sides are stopped and no burst is outstanding.
+// the command FIFO, whose Gray write pointer we synchronize here and whose
+// Gray read pointer goes back to free the entries, and every beat is written
+// into staging at our own write pointer, which goes back to the core in Gray
+// code. A small handshake with the core (xreq, xack) clears the pointers only
+// while both sides are stopped and no burst is outstanding.
 module fbcd_axi (
   input  logic              aclk,
   input  logic              rst,
@@ -31,6 +32,7 @@
 
   input  logic [7:0][50:0]  cmd_entry,
   input  logic [3:0]        cmd_wptr_gray,
+  output logic [3:0]        cmd_rptr_gray,
   output logic              stage_write,
   output logic [6:0]        stage_write_addr,
   output logic [127:0]      stage_write_data,
@@ -58,13 +60,15 @@
   logic [3:0]   cmd_wptr_sync;
   logic [3:0]   cmd_wptr;
   logic [3:0]   cmd_rptr_q;
+  logic [3:0]   cmd_rptr_next;
+  logic [3:0]   cmd_rptr_gray_q;
   logic         cmd_pending;
   logic         ar_load;
 
   logic         arvalid_q;
   logic [50:0]  cmd_word_q;
   logic         ar_done_q;
-  logic [3:0]   outstanding_q;
+  logic [7:0]   outstanding_q;
 
   logic         rready_q;
   logic         rvalid_q;
@@ -95,7 +99,7 @@
   assign cmd_wptr[0] = ^cmd_wptr_sync[3:0];
 
   // handshake with the core
-  assign drained = (outstanding_q == 4'd0) && !arvalid_q && !ar_done_q;
+  assign drained = (outstanding_q == 8'd0) && !arvalid_q && !ar_done_q;
   assign clearing = !rst && xreq_sync && drained && ((state_q == HELD) || (state_q == DRAIN));
 
   always_comb begin
@@ -139,12 +143,17 @@
   assign cmd_pending = (cmd_wptr != cmd_rptr_q);
   assign ar_load = (state_q == RUN) && !xreq_sync && cmd_pending && (!arvalid_q || axi_arready);
 
-  // The command pointer is a crossing register: only the handshake clears it.
+  assign cmd_rptr_next = cmd_rptr_q + 4'd1;
+
+  // The command pointers are crossing registers: only the handshake clears
+  // them. An entry is free for the core again once its word is loaded here.
   always_ff @(posedge aclk) begin
     if (clearing) begin
       cmd_rptr_q <= 4'd0;
+      cmd_rptr_gray_q <= 4'd0;
     end else if (ar_load) begin
-      cmd_rptr_q <= cmd_rptr_q + 4'd1;
+      cmd_rptr_q <= cmd_rptr_next;
+      cmd_rptr_gray_q <= cmd_rptr_next ^ {1'b0, cmd_rptr_next[3:1]};
     end
   end
 
@@ -171,11 +180,13 @@
   end
 
   // bursts awaiting their last beat
+  // The ring bounds the bursts in flight at 128 one-beat bursts, and the
+  // drain after a core reset relies on this count, so it must never wrap.
   always_ff @(posedge aclk) begin
     if (rst) begin
-      outstanding_q <= 4'd0;
+      outstanding_q <= 8'd0;
     end else begin
-      outstanding_q <= outstanding_q + {3'd0, ar_done_q} - {3'd0, rvalid_q && rlast_q};
+      outstanding_q <= outstanding_q + {7'd0, ar_done_q} - {7'd0, rvalid_q && rlast_q};
     end
   end
 
@@ -223,6 +234,7 @@
   assign axi_arqos = cmd_word_q[50:47];
   assign axi_rready = rready_q;
   assign wptr_gray = wptr_gray_q;
+  assign cmd_rptr_gray = cmd_rptr_gray_q;
   assign xack = xack_q;
 
   // fixed attributes: 16-byte beats, INCR, ID 0, normal access
@@ -243,8 +255,8 @@
 
   always_ff @(posedge aclk) begin
     if (reset_seen && !rst) begin
-      last_beat_expected: assert (!(rvalid_q && rlast_q && (outstanding_q == 4'd0) && !ar_done_q));
-      outstanding_in_range: assert (outstanding_q <= 4'd9);
+      last_beat_expected: assert (!(rvalid_q && rlast_q && (outstanding_q == 8'd0) && !ar_done_q));
+      outstanding_in_range: assert (outstanding_q <= 8'd128);
     end
   end
 
--- a/rtl/fbcd_dispatch.sv
+++ b/rtl/fbcd_dispatch.sv
@@ -1,10 +1,13 @@
 // Dispatch of quadrant jobs to the decoder lanes. Each tile descriptor becomes
 // four jobs, handed out in order so that job j goes to lane j mod N, and a
 // feeder for each lane reads exactly the words of its jobs from staging, one
-// read a cycle, for the lane with the fewest words at hand. Tiles complete in
-// the order they came, once their four jobs are done.
+// read a cycle, for the lane with the fewest words at hand. A quadrant's words
+// lie in chunks of CHUNK_WORDS between those of the other quadrants, so a
+// feeder steps over the others' chunks by gaps worked out when it takes the
+// job. Tiles complete in the order they came, once their four jobs are done.
 module fbcd_dispatch #(
-  parameter int NUM_DECODERS = 4
+  parameter int NUM_DECODERS = 4,
+  parameter int CHUNK_WORDS = 4
 ) (
   input  logic                          clk,
   input  logic                          rst,
@@ -25,8 +28,12 @@
   input  logic                          pword_rvalid,
   input  logic [127:0]                  pword_rdata,
   input  logic                          pword_rerror,
-  output logic                          pquad_done,
-  output logic [6:0]                    pquad_start,
+  output logic                          pchunk_done,
+  output logic [6:0]                    pchunk_tile,
+  output logic [3:0]                    pchunk_round,
+  input  logic [7:0]                    payload_written,
+  input  logic [7:0]                    payload_released,
+  input  logic                          payload_frozen,
 
   output logic [NUM_DECODERS-1:0]       assign_valid,
   input  logic [NUM_DECODERS-1:0]       assign_ready,
@@ -53,6 +60,22 @@
   localparam int LANES = NUM_DECODERS;
   localparam int LANE_BITS = (LANES > 4) ? 3 : 2;
   localparam int FEED_DEPTH = 3;
+  localparam int GAPS = (17 + CHUNK_WORDS - 1) / CHUNK_WORDS - 1;
+  localparam int GAP_BITS = $clog2(3 * CHUNK_WORDS + 1);
+  localparam int CHUNK_BITS = $clog2(CHUNK_WORDS);
+
+  // words of a quadrant of the given length in its chunk r
+  function automatic logic [GAP_BITS-1:0] chunk_size(input logic [4:0] length, input int r);
+    int left;
+    left = int'(length) - r * CHUNK_WORDS;
+    if (left <= 0) begin
+      return '0;
+    end else if (left >= CHUNK_WORDS) begin
+      return GAP_BITS'(CHUNK_WORDS);
+    end else begin
+      return GAP_BITS'(left);
+    end
+  endfunction
 
   // job hand-out
   logic [1:0]            quadrant_q;
@@ -60,10 +83,17 @@
   logic                  offer;
   logic                  assign_take;
   logic                  tile_take;
+  logic [4:0]            tile_length [4];
+  logic [GAP_BITS-1:0]   assign_gaps [GAPS];
 
   // feeders
   logic [6:0]            feed_start_q [LANES][FEED_DEPTH];
   logic [4:0]            feed_units_q [LANES][FEED_DEPTH];
+  logic [6:0]            feed_tile_q [LANES][FEED_DEPTH];
+  logic [GAP_BITS-1:0]   feed_gaps_q [LANES][FEED_DEPTH][GAPS];
+  logic [6:0]            feed_offset_q [LANES];
+  logic [LANES-1:0]      feed_chunk_end;
+  logic [GAP_BITS-1:0]   feed_gap [LANES];
   logic [1:0]            feed_count_q [LANES];
   logic [4:0]            feed_sent_q [LANES];
   logic [6:0]            feed_addr [LANES];
@@ -71,6 +101,9 @@
   logic [LANES-1:0]      feed_push;
   logic [LANES-1:0]      feed_pop;
   logic [LANES-1:0]      feed_read;
+  logic [7:0]            feed_position [LANES];
+  logic [7:0]            feed_gap_written [LANES];
+  logic [LANES-1:0]      feed_arrived;
 
   // word selection
   logic [3:0]            lane_space [LANES];
@@ -91,8 +124,11 @@
   logic                  read_valid_q2;
   logic [LANE_BITS-1:0]  read_lane_q2;
   logic [6:0]            read_start;
-  logic                  pquad_done_q;
-  logic [6:0]            pquad_start_q;
+  logic                  pchunk_done_q;
+  logic [6:0]            pchunk_tile_q;
+  logic [3:0]            pchunk_round_q;
+  logic                  read_chunk_end;
+  logic [3:0]            read_round;
 
   // rounds
   logic                  advance_q;
@@ -133,6 +169,24 @@
   assign tile_ready = tile_error || (assign_take && (quadrant_q == 2'd3));
   assign tile_take = tile_valid && tile_ready;
 
+  // Words of other quadrants between this quadrant's chunks r and r + 1: the
+  // later quadrants' chunks r and the earlier quadrants' chunks r + 1.
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      tile_length[q] = tile_header[8*q +: 5];
+    end
+    for (int r = 0; r < GAPS; r++) begin
+      assign_gaps[r] = '0;
+      for (int q = 0; q < 4; q++) begin
+        if (2'(q) > quadrant_q) begin
+          assign_gaps[r] = assign_gaps[r] + chunk_size(tile_length[q], r);
+        end else if (2'(q) < quadrant_q) begin
+          assign_gaps[r] = assign_gaps[r] + chunk_size(tile_length[q], r + 1);
+        end
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       quadrant_q <= 2'd0;
@@ -152,8 +206,18 @@
 
   always_comb begin
     for (int d = 0; d < LANES; d++) begin
-      feed_addr[d] = feed_start_q[d][0] + {2'd0, feed_sent_q[d]};
+      feed_addr[d] = feed_start_q[d][0] + feed_offset_q[d];
+      feed_chunk_end[d] = (feed_sent_q[d][CHUNK_BITS-1:0] == CHUNK_BITS'(CHUNK_WORDS - 1));
+      feed_gap[d] = '0;
+      for (int r = 0; r < GAPS; r++) begin
+        if (feed_sent_q[d][4:CHUNK_BITS] == (5 - CHUNK_BITS)'(r)) begin
+          feed_gap[d] = feed_gaps_q[d][0][r];
+        end
+      end
       feed_last[d] = (feed_sent_q[d] + 5'd1 == feed_units_q[d][0]);
+      feed_position[d] = {payload_released[7] ^ (feed_addr[d] < payload_released[6:0]), feed_addr[d]};
+      feed_gap_written[d] = payload_written - feed_position[d] - 8'd1;
+      feed_arrived[d] = payload_frozen || !feed_gap_written[d][7];
       feed_push[d] = assign_valid[d] && assign_ready[d];
       feed_read[d] = read_valid_q1 && (read_lane_q1 == LANE_BITS'(d));
       feed_pop[d] = feed_read[d] && feed_last[d];
@@ -165,10 +229,18 @@
       if (rst) begin
         feed_count_q[d] <= 2'd0;
         feed_sent_q[d] <= 5'd0;
+        feed_offset_q[d] <= 7'd0;
       end else begin
         feed_count_q[d] <= feed_count_q[d] + {1'b0, feed_push[d]} - {1'b0, feed_pop[d]};
         if (feed_read[d]) begin
           feed_sent_q[d] <= feed_last[d] ? 5'd0 : feed_sent_q[d] + 5'd1;
+          if (feed_last[d]) begin
+            feed_offset_q[d] <= 7'd0;
+          end else if (feed_chunk_end[d]) begin
+            feed_offset_q[d] <= feed_offset_q[d] + 7'd1 + 7'(feed_gap[d]);
+          end else begin
+            feed_offset_q[d] <= feed_offset_q[d] + 7'd1;
+          end
         end
       end
     end
@@ -180,9 +252,13 @@
         if (feed_push[d] && (feed_count_q[d] - {1'b0, feed_pop[d]} == 2'(i))) begin
           feed_start_q[d][i] <= tile_start[quadrant_q];
           feed_units_q[d][i] <= assign_units;
+          feed_tile_q[d][i] <= tile_start[0];
+          feed_gaps_q[d][i] <= assign_gaps;
         end else if (feed_pop[d] && (i < FEED_DEPTH - 1)) begin
           feed_start_q[d][i] <= feed_start_q[d][(i + 1) % FEED_DEPTH];
           feed_units_q[d][i] <= feed_units_q[d][(i + 1) % FEED_DEPTH];
+          feed_tile_q[d][i] <= feed_tile_q[d][(i + 1) % FEED_DEPTH];
+          feed_gaps_q[d][i] <= feed_gaps_q[d][(i + 1) % FEED_DEPTH];
         end
       end
     end
@@ -199,7 +275,7 @@
       lane_space[d] = {1'b0, word_space[d]}
                     - {3'd0, read_valid_q1 && (read_lane_q1 == LANE_BITS'(d))}
                     - {3'd0, read_valid_q2 && (read_lane_q2 == LANE_BITS'(d))};
-      eligible[d] = (feed_count_q[d] != 2'd0)
+      eligible[d] = (feed_count_q[d] != 2'd0) && feed_arrived[d]
                  && !lane_space[d][3] && (lane_space[d] != 4'd0)
                  && !(request_valid_q && (request_lane_q == LANE_BITS'(d)))
                  && !feed_read[d];
@@ -236,13 +312,18 @@
     pick_lane = '0;
     pick_addr = 7'd0;
     read_start = 7'd0;
+    read_chunk_end = 1'b0;
+    read_round = 4'd0;
     for (int d = 0; d < LANES; d++) begin
       if (winner[d]) begin
         pick_lane = pick_lane | LANE_BITS'(d);
         pick_addr = pick_addr | feed_addr[d];
       end
+      // the lane's last word of a chunk frees its share of that chunk round
       if (feed_read[d]) begin
-        read_start = read_start | feed_start_q[d][0];
+        read_start = read_start | feed_tile_q[d][0];
+        read_chunk_end = feed_chunk_end[d] || feed_last[d];
+        read_round = read_round | 4'(feed_sent_q[d] >> CHUNK_BITS);
       end
     end
   end
@@ -252,12 +333,12 @@
       request_valid_q <= 1'b0;
       read_valid_q1 <= 1'b0;
       read_valid_q2 <= 1'b0;
-      pquad_done_q <= 1'b0;
+      pchunk_done_q <= 1'b0;
     end else begin
       request_valid_q <= pick_valid;
       read_valid_q1 <= read_take;
       read_valid_q2 <= read_valid_q1;
-      pquad_done_q <= |feed_pop;
+      pchunk_done_q <= read_chunk_end;
     end
   end
 
@@ -266,13 +347,15 @@
     request_addr_q <= pick_addr;
     read_lane_q1 <= request_lane_q;
     read_lane_q2 <= read_lane_q1;
-    pquad_start_q <= read_start;
+    pchunk_tile_q <= read_start;
+    pchunk_round_q <= read_round;
   end
 
   assign pword_valid = request_valid_q;
   assign pword_addr = request_addr_q;
-  assign pquad_done = pquad_done_q;
-  assign pquad_start = pquad_start_q;
+  assign pchunk_done = pchunk_done_q;
+  assign pchunk_tile = pchunk_tile_q;
+  assign pchunk_round = pchunk_round_q;
 
   always_comb begin
     for (int d = 0; d < LANES; d++) begin
@@ -392,4 +475,52 @@
     end
   end
 
+  // Word order into each lane: every word is the one after the lane's last,
+  // or the first of a job after a job's last word. Only the checks read these.
+  logic [4:0] check_index_q [3];
+  logic       check_end_q [3];
+  logic [4:0] check_pick_index;
+  logic       check_pick_end;
+  logic [4:0] delivered_index_q [LANES];
+  logic       delivered_end_q [LANES];
+  logic       delivered_any_q [LANES];
+
+  always_comb begin
+    check_pick_index = 5'd0;
+    check_pick_end = 1'b0;
+    for (int d = 0; d < LANES; d++) begin
+      if (winner[d]) begin
+        check_pick_index = check_pick_index | feed_sent_q[d];
+        check_pick_end = check_pick_end | feed_last[d];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    check_index_q[0] <= check_pick_index;
+    check_end_q[0] <= check_pick_end;
+    check_index_q[1] <= check_index_q[0];
+    check_end_q[1] <= check_end_q[0];
+    check_index_q[2] <= check_index_q[1];
+    check_end_q[2] <= check_end_q[1];
+    for (int d = 0; d < LANES; d++) begin
+      if (rst) begin
+        delivered_any_q[d] <= 1'b0;
+      end else if (word_valid[d]) begin
+        delivered_any_q[d] <= 1'b1;
+        delivered_index_q[d] <= check_index_q[2];
+        delivered_end_q[d] <= check_end_q[2];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset_seen && !rst) begin
+      for (int d = 0; d < LANES; d++) begin
+        lane_word_order: assert (!(word_valid[d] && delivered_any_q[d])
+                                 || (check_index_q[2] == (delivered_end_q[d] ? 5'd0 : delivered_index_q[d] + 5'd1)));
+      end
+    end
+  end
+
 endmodule
--- a/rtl/fbcd_fetch.sv
+++ b/rtl/fbcd_fetch.sv
@@ -1,10 +1,14 @@
 // Fetch control on the core clock. Header lines and tile jobs reserve space in
 // the 128-word staging ring in the order they are taken, and their bursts go
 // to the fabric side through an eight-entry command FIFO in the same order, so
-// the fabric simply writes every beat at its next word. Words are read back
-// through one port shared by the header cache and the dispatcher, and an
-// extent returns to the ring only when it and every extent ahead of it is read.
-module fbcd_fetch (
+// the fabric simply writes every beat at its next word. A tile's four
+// quadrants are fetched interleaved, CHUNK_WORDS words of each in turn, so
+// that every lane's first words arrive early. Words are read back through one
+// port shared by the header cache and the dispatcher, and an extent returns to
+// the ring only when it and every extent ahead of it is read.
+module fbcd_fetch #(
+  parameter int CHUNK_WORDS = 4
+) (
   input  logic              clk,
   input  logic              rst,
   input  logic              fabric_reset,
@@ -17,6 +21,7 @@
 
   input  logic              line_valid,
   output logic              line_ready,
+  output logic              line_wait,
   input  logic [16:0]       line_index,
 
   input  logic              hword_valid,
@@ -48,11 +53,16 @@
   output logic              pword_rvalid,
   output logic [127:0]      pword_rdata,
   output logic              pword_rerror,
-  input  logic              pquad_done,
-  input  logic [6:0]        pquad_start,
+  input  logic              pchunk_done,
+  input  logic [6:0]        pchunk_tile,
+  input  logic [3:0]        pchunk_round,
+  output logic [7:0]        payload_written,
+  output logic [7:0]        payload_released,
+  output logic              payload_frozen,
 
   output logic [7:0][50:0]  cmd_entry,
   output logic [3:0]        cmd_wptr_gray,
+  input  logic [3:0]        cmd_rptr_gray,
   input  logic [7:0]        wptr_gray,
   output logic              xreq,
   input  logic              xack,
@@ -101,6 +111,10 @@
   logic [7:0]   used;
   logic [7:0]   ext_start_q [16];
   logic [15:0]  ext_done_q;
+  logic [15:0]  ext_line_q;
+  logic [6:0]   ext_tile_q [16];
+  logic [3:0]   ext_round_q [16];
+  logic [2:0]   ext_left_q [16];
   logic [3:0]   ext_head_q;
   logic [3:0]   ext_tail_q;
   logic [4:0]   ext_count_q;
@@ -119,14 +133,10 @@
   logic [3:0]   cmd_wptr_q;
   logic [3:0]   cmd_wptr_next;
   logic [3:0]   cmd_wptr_gray_q;
-  logic [3:0]   cmd_retire_q;
-  logic [7:0]   retire_start_q;
+  logic [3:0]   cmd_rptr_sync;
+  logic [3:0]   cmd_rptr;
   logic [3:0]   cmd_count;
   logic         cmd_full;
-  logic [4:0]   retire_beats;
-  logic [7:0]   retire_end;
-  logic [7:0]   retire_gap;
-  logic         cmd_retire;
   logic         cmd_push;
   logic [50:0]  cmd_data;
 
@@ -141,8 +151,18 @@
   logic [4:0]   quad_length [4];
   logic [6:0]   tile_words;
   logic         tile_fits;
-  logic [1:0]   reserve_quad_q;
   logic         reserving;
+  logic [3:0]   reserve_round_q;
+  logic [4:0]   reserve_offset;
+  logic [6:0]   reserve_tile_q;
+  logic [6:0]   reserve_tile;
+  logic [6:0]   round_words;
+  logic [2:0]   round_lanes;
+  logic         round_last;
+  logic [4:0]   tile_rounds;
+  logic [4:0]   longest;
+  logic [4:0]   first_chunk [4];
+  logic [6:0]   quad_offset [4];
   logic [6:0]   tile_start_q [4];
   logic [21:0]  tile_triple_q;
   logic [2:0]   multiply_step_q;
@@ -152,17 +172,22 @@
   logic [33:0]  tile_base;
 
   // burst issue
+  logic [35:0]  tile_addr_q;
   logic [35:0]  addr_q;
-  logic [35:0]  addr_step;
+  logic [12:0]  pitch_multiple [4];
   logic         issue_active_q;
   logic [1:0]   issue_quad_q;
+  logic [4:0]   issue_offset_q;
   logic [4:0]   issue_left_q;
-  logic [4:0]   issue_done_q;
   logic [4:0]   page_room;
   logic [4:0]   beats;
   logic [3:0]   beats_minus_one;
-  logic         quad_last;
-  logic [10:0]  quad_gap;
+  logic         chunk_last;
+  logic         next_found;
+  logic [1:0]   next_quad;
+  logic [4:0]   next_offset;
+  logic [4:0]   next_left;
+  logic [35:0]  next_addr;
   logic         issue_push;
 
   // header lines
@@ -204,6 +229,12 @@
     .sync_out (xack_sync)
   );
 
+  fbcd_sync #(.WIDTH(4)) u_cmd_rptr_gray_sync (
+    .clk      (clk),
+    .async_in (cmd_rptr_gray),
+    .sync_out (cmd_rptr_sync)
+  );
+
   fbcd_sync #(.WIDTH(8)) u_wptr_gray_sync (
     .clk      (clk),
     .async_in (wptr_gray),
@@ -310,7 +341,7 @@
       if (line_take) begin
         alloc_q <= alloc_q + 8'd4;
       end else if (reserving) begin
-        alloc_q <= alloc_q + {3'd0, quad_length[reserve_quad_q]};
+        alloc_q <= alloc_q + {1'b0, round_words};
       end
       if (ext_push) begin
         ext_tail_q <= ext_tail_q + 4'd1;
@@ -339,14 +370,22 @@
     end
   end
 
-  // An extent is found by its start word, which no other live extent shares.
+  // A tile takes one extent for each chunk round, found by the tile's first
+  // word and the round, and done once every quadrant with a chunk in that
+  // round has read it. A header line is found by its start word. No two live
+  // extents share either key.
   always_ff @(posedge clk) begin
     for (int k = 0; k < 16; k++) begin
       if (ext_push && (ext_tail_q == 4'(k))) begin
         ext_done_q[k] <= 1'b0;
-      end else if (pquad_done && (ext_start_q[k][6:0] == pquad_start)) begin
-        ext_done_q[k] <= 1'b1;
-      end else if (hline_done && (ext_start_q[k][6:0] == hdr_head_start[6:0])) begin
+        ext_line_q[k] <= line_take;
+        ext_tile_q[k] <= reserve_tile;
+        ext_round_q[k] <= reserve_round_q;
+        ext_left_q[k] <= round_lanes;
+      end else if (pchunk_done && !ext_line_q[k] && (ext_tile_q[k] == pchunk_tile) && (ext_round_q[k] == pchunk_round)) begin
+        ext_done_q[k] <= (ext_left_q[k] == 3'd1);
+        ext_left_q[k] <= ext_left_q[k] - 3'd1;
+      end else if (hline_done && ext_line_q[k] && (ext_start_q[k][6:0] == hdr_head_start[6:0])) begin
         ext_done_q[k] <= 1'b1;
       end
     end
@@ -355,18 +394,15 @@
   // ---------------------------------------------------------------------------
   // command FIFO write side
 
-  assign cmd_count = cmd_wptr_q - cmd_retire_q;
-  assign cmd_full = cmd_count[3];
+  // An entry is free again once the fabric has taken it.
+  assign cmd_rptr[3] = cmd_rptr_sync[3];
+  assign cmd_rptr[2] = ^cmd_rptr_sync[3:2];
+  assign cmd_rptr[1] = ^cmd_rptr_sync[3:1];
+  assign cmd_rptr[0] = ^cmd_rptr_sync[3:0];
+  assign cmd_count = cmd_wptr_q - cmd_rptr;
+  assign cmd_full = (cmd_count == 4'd8);
   assign cmd_wptr_next = cmd_wptr_q + 4'd1;
 
-  // No read pointer comes back from the fabric. An entry is free again once
-  // the first beat of its burst has been written, since the fabric took the
-  // entry before it issued the burst.
-  assign retire_beats = {1'b0, cmd_fifo_q[cmd_retire_q[2:0]][3:0]} + 5'd1;
-  assign retire_end = retire_start_q + {3'd0, retire_beats};
-  assign retire_gap = written_q - retire_start_q - 8'd1;
-  assign cmd_retire = (cmd_count != 4'd0) && (retire_gap < 8'd128);
-
   assign line_addr = header_base + {17'd0, line_index};
   assign beats_minus_one = beats[3:0] - 4'd1;
   assign cmd_push = line_take || issue_push;
@@ -378,17 +414,9 @@
     if (clear) begin
       cmd_wptr_q <= 4'd0;
       cmd_wptr_gray_q <= 4'd0;
-      cmd_retire_q <= 4'd0;
-      retire_start_q <= 8'd0;
-    end else begin
-      if (cmd_push) begin
-        cmd_wptr_q <= cmd_wptr_next;
-        cmd_wptr_gray_q <= cmd_wptr_next ^ {1'b0, cmd_wptr_next[3:1]};
-      end
-      if (cmd_retire) begin
-        cmd_retire_q <= cmd_retire_q + 4'd1;
-        retire_start_q <= retire_end;
-      end
+    end else if (cmd_push) begin
+      cmd_wptr_q <= cmd_wptr_next;
+      cmd_wptr_gray_q <= cmd_wptr_next ^ {1'b0, cmd_wptr_next[3:1]};
     end
   end
 
@@ -416,6 +444,10 @@
                       && (job_state_q != JOB_RESERVE);
   assign line_take = line_valid && line_ready;
 
+  // The header cache keeps a line fetched ahead waiting while a tile's bursts
+  // are pushed, since the port is free again within a few cycles.
+  assign line_wait = issue_active_q;
+
   // ---------------------------------------------------------------------------
   // tile jobs
 
@@ -430,7 +462,7 @@
   end
 
   assign tile_words = {2'd0, quad_length[0]} + {2'd0, quad_length[1]} + {2'd0, quad_length[2]} + {2'd0, quad_length[3]};
-  assign tile_fits = ({1'b0, used} + {2'd0, tile_words} <= 9'd128) && (ext_count_q <= 5'd12);
+  assign tile_fits = ({1'b0, used} + {2'd0, tile_words} <= 9'd128) && ({1'b0, ext_count_q} + {1'b0, tile_rounds} <= 6'd16);
 
   always_comb begin
     job_state_next = job_state_q;
@@ -454,7 +486,7 @@
         end
       end
       JOB_RESERVE: begin
-        if (reserve_quad_q == 2'd3) begin
+        if (round_last) begin
           job_state_next = JOB_DESCRIBE;
         end
       end
@@ -477,10 +509,10 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       job_state_q <= JOB_EMPTY;
-      reserve_quad_q <= 2'd0;
+      reserve_round_q <= 4'd0;
     end else begin
       job_state_q <= job_state_next;
-      reserve_quad_q <= reserving ? reserve_quad_q + 2'd1 : 2'd0;
+      reserve_round_q <= (reserving && !round_last) ? reserve_round_q + 4'd1 : 4'd0;
     end
   end
 
@@ -491,8 +523,48 @@
       job_header_q <= job_header;
       job_error_q <= job_error;
     end
-    if (reserving) begin
-      tile_start_q[reserve_quad_q] <= alloc_q[6:0];
+    if (reserving && (reserve_round_q == 4'd0)) begin
+      reserve_tile_q <= alloc_q[6:0];
+      for (int q = 0; q < 4; q++) begin
+        tile_start_q[q] <= alloc_q[6:0] + quad_offset[q];
+      end
+    end
+  end
+
+  // Each reservation cycle takes one chunk round: its words, and the
+  // quadrants that have a chunk in it.
+  assign reserve_tile = (reserve_round_q == 4'd0) ? alloc_q[6:0] : reserve_tile_q;
+  assign reserve_offset = 5'(reserve_round_q * CHUNK_WORDS);
+
+  always_comb begin
+    round_words = 7'd0;
+    round_lanes = 3'd0;
+    longest = 5'd0;
+    for (int q = 0; q < 4; q++) begin
+      if (quad_length[q] > reserve_offset) begin
+        round_lanes = round_lanes + 3'd1;
+        if (quad_length[q] - reserve_offset < 5'(CHUNK_WORDS)) begin
+          round_words = round_words + {2'd0, quad_length[q] - reserve_offset};
+        end else begin
+          round_words = round_words + 7'(CHUNK_WORDS);
+        end
+      end
+      if (quad_length[q] > longest) begin
+        longest = quad_length[q];
+      end
+    end
+    round_last = (longest <= reserve_offset + 5'(CHUNK_WORDS));
+    tile_rounds = (longest + 5'(CHUNK_WORDS - 1)) >> $clog2(CHUNK_WORDS);
+  end
+
+  // Quadrant q's first chunk follows the first chunks of the quadrants before it.
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      first_chunk[q] = (quad_length[q] < 5'(CHUNK_WORDS)) ? quad_length[q] : 5'(CHUNK_WORDS);
+    end
+    quad_offset[0] = 7'd0;
+    for (int q = 1; q < 4; q++) begin
+      quad_offset[q] = quad_offset[q - 1] + {2'd0, first_chunk[q - 1]};
     end
   end
 
@@ -537,44 +609,77 @@
   end
 
   // ---------------------------------------------------------------------------
-  // burst issue: at most 16 beats, split at 4 KB pages
+  // burst issue: chunks of each quadrant in turn, split at 4 KB pages
+
+  // Quadrant q starts q * tile_pitch beats after the tile's first.
+  always_comb begin
+    for (int q = 0; q < 4; q++) begin
+      pitch_multiple[q] = 13'(q) * {3'd0, tile_pitch};
+    end
+  end
 
   assign page_room = (addr_q[7:4] == 4'hf) ? 5'd16 - {1'b0, addr_q[3:0]} : 5'd16;
   assign beats = (issue_left_q < page_room) ? issue_left_q : page_room;
-  assign quad_last = (beats == issue_left_q);
-  assign quad_gap = {1'b0, tile_pitch} - {6'd0, issue_done_q};
-  assign addr_step = quad_last ? {{25{quad_gap[10]}}, quad_gap} : {31'd0, beats};
+  assign chunk_last = (beats == issue_left_q);
   assign issue_push = issue_active_q && run_ok && !cmd_full;
 
+  // next chunk: a later quadrant at the same offset, else the first quadrant
+  // that reaches past the next offset
+  always_comb begin
+    next_found = 1'b0;
+    next_quad = 2'd0;
+    next_offset = issue_offset_q;
+    for (int q = 3; q >= 0; q--) begin
+      if ((2'(q) > issue_quad_q) && (quad_length[q] > issue_offset_q)) begin
+        next_found = 1'b1;
+        next_quad = 2'(q);
+      end
+    end
+    if (!next_found) begin
+      next_offset = issue_offset_q + 5'(CHUNK_WORDS);
+      for (int q = 3; q >= 0; q--) begin
+        if (quad_length[q] > next_offset) begin
+          next_found = 1'b1;
+          next_quad = 2'(q);
+        end
+      end
+    end
+    next_left = quad_length[next_quad] - next_offset;
+    if (next_left > 5'(CHUNK_WORDS)) begin
+      next_left = 5'(CHUNK_WORDS);
+    end
+    next_addr = tile_addr_q + {23'd0, pitch_multiple[next_quad]} + {31'd0, next_offset};
+  end
+
   // A lost fabric cancels the rest of the bursts; their words read as errors.
   always_ff @(posedge clk) begin
     if (rst || (cross_q != RUN)) begin
       issue_active_q <= 1'b0;
-    end else if (reserving && (reserve_quad_q == 2'd3)) begin
+    end else if (reserving && round_last) begin
       issue_active_q <= 1'b1;
-    end else if (issue_push && quad_last && (issue_quad_q == 2'd3)) begin
+    end else if (issue_push && chunk_last && !next_found) begin
       issue_active_q <= 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (job_state_q == JOB_ADD) begin
+      tile_addr_q <= {tile_base, 2'd0};
       addr_q <= {tile_base, 2'd0};
     end else if (issue_push) begin
-      addr_q <= addr_q + addr_step;
+      addr_q <= chunk_last ? next_addr : addr_q + {31'd0, beats};
     end
-    if (reserving) begin
+    if (reserving && (reserve_round_q == 4'd0)) begin
       issue_quad_q <= 2'd0;
-      issue_left_q <= quad_length[0];
-      issue_done_q <= 5'd0;
+      issue_offset_q <= 5'd0;
+      issue_left_q <= first_chunk[0];
     end else if (issue_push) begin
-      if (quad_last) begin
-        issue_quad_q <= issue_quad_q + 2'd1;
-        issue_left_q <= quad_length[issue_quad_q + 2'd1];
-        issue_done_q <= 5'd0;
+      if (chunk_last) begin
+        issue_quad_q <= next_quad;
+        issue_offset_q <= next_offset;
+        issue_left_q <= next_left;
       end else begin
         issue_left_q <= issue_left_q - beats;
-        issue_done_q <= issue_done_q + beats;
       end
     end
   end
@@ -594,6 +699,11 @@
   // Once the fabric is lost and its pointer frozen, the rest reads as errors.
   assign hword_avail = reading && (hdr_count_q != 3'd0) && (hword_arrived || frozen);
   assign pword_avail = reading && (pword_arrived || frozen);
+
+  // the same view for the dispatcher, which picks only words that have arrived
+  assign payload_written = written_q;
+  assign payload_released = release_q;
+  assign payload_frozen = frozen;
   assign hword_want = hword_valid && hword_avail;
 
   // every word of the oldest header line can be read without a wait
--- a/rtl/fbcd_hdr.sv
+++ b/rtl/fbcd_hdr.sv
@@ -20,6 +20,7 @@
 
   output logic         line_valid,
   input  logic         line_ready,
+  input  logic         line_wait,
   output logic [16:0]  line_index,
 
   output logic         hword_valid,
@@ -380,8 +381,9 @@
           end
         end
         AheadRequest: begin
-          // withdrawn rather than hold up a lookup
-          if (line_ready || alloc_valid) begin
+          // withdrawn rather than hold up a lookup, unless the fetch unit
+          // is only pushing a tile's bursts
+          if (line_ready || (alloc_valid && !line_wait)) begin
             state <= Idle;
           end
         end
@@ -463,7 +465,7 @@
         checked_valid <= 1'b0;
       end else if (state == AheadRead) begin
         checked_valid <= 1'b1;
-      end else if (state == AheadRequest && !line_ready && alloc_valid) begin
+      end else if (state == AheadRequest && !line_ready && alloc_valid && !line_wait) begin
         checked_valid <= 1'b0;
       end
     end
--- a/rtl/fbcd_lane.sv
+++ b/rtl/fbcd_lane.sv
@@ -1,7 +1,7 @@
 // Decoder lane, which decodes one 8x8 quadrant job in each 64-pixel round.
 // A job stays in the queue of two until the unpacker has parsed it and a
-// round has started it. The unpacker runs on the free clock and fills the
-// residual FIFO, and the reconstruction runs on a clock gated by advance.
+// round has started it. The unpacker fills the residual FIFO, and the
+// reconstruction runs on a clock gated by advance.
 module fbcd_lane #(
   parameter int RESIDUAL_DEPTH = 6
 ) (
@@ -103,6 +103,7 @@
   ) u_unpack (
     .clk            (clk),
     .rst            (rst),
+    .scan_en        (scan_en),
     .word_valid     (word_valid),
     .word_data      (word_data),
     .word_error     (word_error),
--- a/rtl/fbcd_lane_unpack.sv
+++ b/rtl/fbcd_lane_unpack.sv
@@ -8,6 +8,7 @@
 ) (
   input  logic         clk,
   input  logic         rst,
+  input  logic         scan_en,
 
   input  logic         word_valid,
   input  logic [127:0] word_data,
@@ -32,8 +33,22 @@
   localparam logic [1:0] DRAIN  = 2'd3;
 
   // Word FIFO
-  logic [127:0] word_store [4];
+  // Every word passes through a spare register into one of four slots, so
+  // the slots hold the words at the extraction position and after it and the
+  // spare a fifth, read ahead for the next job. A word moves on one cycle
+  // after extraction frees its slot, because the window stage may still read
+  // the slot's old word in that cycle, and it is still in time for the window
+  // stage, which reads a word one cycle after it is issued. A job's drain can
+  // step past the spare's word, which then just expires.
+  logic [3:0][127:0] word_store;
   logic [3:0]   word_bad;
+  logic [127:0] spare_data;
+  logic         spare_bad;
+  logic         spare_valid;
+  logic [4:0]   spare_pos;
+  logic [4:0]   spare_ahead;
+  logic         spare_move;
+  logic         spare_passed;
   logic [4:0]   write_pos;
   logic [4:0]   read_pos;
   logic [4:0]   read_pos_next;
@@ -41,10 +56,52 @@
   logic [4:0]   write_pos_next;
   logic [2:0]   held_next;
 
+  assign spare_ahead = spare_pos - read_pos;
+  assign spare_move = spare_valid && (spare_ahead < 5'd4);
+  assign spare_passed = spare_valid && spare_ahead[4];
+
+  // The spare and each slot load on a clock of their own, gated by their
+  // load enable, which saves a hold multiplexer at each of their flops.
+  logic       spare_clk;
+  logic [3:0] slot_load;
+  logic [3:0] slot_clk;
+
+  fbcd_clock_gate u_spare_gate (
+    .clk       (clk),
+    .enable    (word_valid),
+    .scan_en   (scan_en),
+    .gated_clk (spare_clk)
+  );
+
+  always_ff @(posedge spare_clk) begin
+    spare_data <= word_data;
+    spare_bad <= word_error;
+    spare_pos <= write_pos;
+  end
+
+  for (genvar k = 0; k < 4; k++) begin : gen_slot
+    assign slot_load[k] = spare_move && (spare_pos[1:0] == 2'(k));
+
+    fbcd_clock_gate u_slot_gate (
+      .clk       (clk),
+      .enable    (slot_load[k]),
+      .scan_en   (scan_en),
+      .gated_clk (slot_clk[k])
+    );
+
+    always_ff @(posedge slot_clk[k]) begin
+      word_store[k] <= spare_data;
+      word_bad[k] <= spare_bad;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (word_valid) begin
-      word_store[write_pos[1:0]] <= word_data;
-      word_bad[write_pos[1:0]] <= word_error;
+    if (rst) begin
+      spare_valid <= 1'b0;
+    end else if (word_valid) begin
+      spare_valid <= 1'b1;
+    end else if (spare_move || spare_passed) begin
+      spare_valid <= 1'b0;
     end
   end
 
@@ -59,13 +116,18 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       write_pos <= 5'd0;
-      word_space <= 3'd4;
+      word_space <= 3'd5;
     end else begin
       write_pos <= write_pos_next;
-      word_space <= 3'd4 - held_next;
+      word_space <= 3'd5 - held_next;
     end
   end
 
+  // words at a position, from the spare while it still holds it
+  function automatic logic in_spare(input logic valid, input logic [4:0] at, input logic [4:0] pos);
+    return valid && (at == pos);
+  endfunction
+
   // Width-code parser
   logic [4:0]  parse_pos;
   logic [4:0]  parse_gap;
@@ -87,8 +149,8 @@
   logic        take;
 
   assign parse_gap = write_pos - parse_pos;
-  assign parse_ready = (parse_gap != 5'd0) && (parse_gap <= 5'd4);
-  assign parse_codes = word_store[parse_pos[1:0]][63:0];
+  assign parse_ready = (parse_gap != 5'd0) && (parse_gap <= 5'd5);
+  assign parse_codes = in_spare(spare_valid, spare_pos, parse_pos) ? spare_data[63:0] : word_store[parse_pos[1:0]][63:0];
 
   always_comb begin
     for (int k = 0; k < 16; k++) begin
@@ -109,7 +171,7 @@
                      + {2'd0, parse_block_bits[23:18]};
   assign parse_need = {1'b0, parse_total} + 9'd4;
   assign parse_have = {1'b0, job_units, 3'd0};
-  assign parse_error = word_bad[parse_pos[1:0]] || (code_over != 16'd0) || (parse_need > parse_have);
+  assign parse_error = (in_spare(spare_valid, spare_pos, parse_pos) ? spare_bad : word_bad[parse_pos[1:0]]) || (code_over != 16'd0) || (parse_need > parse_have);
 
   assign parse_load = job_waiting && parse_ready && !next_valid;
   assign job_parsed = parse_load;
@@ -165,7 +227,9 @@
   logic       drain_all;
   logic [4:0] drain_count;
   logic [4:0] read_step;
-  logic [1:0] second_entry;
+  logic [4:0] second_pos;
+  logic       first_bad;
+  logic       second_bad;
 
   assign block = {pixel[5], pixel[2]};
   assign pixel_bits = job_block_bits[6*block +: 6];
@@ -175,8 +239,10 @@
   assign leaves_word = bit_end[7];
   assign words_ready = (!uses_first || (words_here != 5'd0)) && (!uses_second || (words_here[4:1] != 4'd0));
   assign room = reserved != COUNT_BITS'(RESIDUAL_DEPTH);
-  assign second_entry = read_pos[1:0] + 2'd1;
-  assign bad_read = (uses_first && word_bad[read_pos[1:0]]) || (uses_second && word_bad[second_entry]);
+  assign second_pos = read_pos + 5'd1;
+  assign first_bad = in_spare(spare_valid, spare_pos, read_pos) ? spare_bad : word_bad[read_pos[1:0]];
+  assign second_bad = in_spare(spare_valid, spare_pos, second_pos) ? spare_bad : word_bad[second_pos[1:0]];
+  assign bad_read = (uses_first && first_bad) || (uses_second && second_bad);
 
   assign decode_step = (state == DECODE) && room && words_ready;
   assign fault_step = (state == FAULT) && room;
@@ -362,7 +428,8 @@
   always @(posedge clk) begin
     if (reset_seen && !rst) begin
       assert (!word_valid || word_space != 3'd0);
-      assert (words_here <= 5'd4);
+      assert (words_here <= 5'd5);
+      assert (!(word_valid && spare_valid && !spare_move && !spare_passed));
       assert (!residual_pop || reserved != '0);
     end
   end
