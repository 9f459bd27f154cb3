diff -ruN a/rtl/fbcd.sv b/rtl/fbcd.sv
--- a/rtl/fbcd.sv
+++ b/rtl/fbcd.sv
@@ -167,6 +167,8 @@
   logic                          word_error;
   logic [NUM_DECODERS-1:0][2:0]  word_space;
   logic [NUM_DECODERS-1:0]       round_start;
+  logic [NUM_DECODERS-1:0]       round_take;
+  logic [NUM_DECODERS-1:0]       job_queued;
   logic                          advance;
   logic [NUM_DECODERS-1:0]       hold_request;
   logic [NUM_DECODERS-1:0]       wr_valid;
@@ -376,6 +378,8 @@
     .word_error      (word_error),
     .word_space      (word_space),
     .round_start     (round_start),
+    .round_take      (round_take),
+    .lead_queued     (job_queued[0]),
     .advance         (advance),
     .hold_request    (hold_request),
     .lane_done_valid (lane_done_valid),
@@ -403,6 +407,8 @@
       .quant_mode      (quant_mode),
       .scan_en         (scan_en),
       .round_start     (round_start[d]),
+      .round_take      (round_take[d]),
+      .job_queued      (job_queued[d]),
       .advance         (advance),
       .hold_request    (hold_request[d]),
       .wr_valid        (wr_valid[d]),
diff -ruN a/rtl/fbcd_dispatch.sv b/rtl/fbcd_dispatch.sv
--- a/rtl/fbcd_dispatch.sv
+++ b/rtl/fbcd_dispatch.sv
@@ -46,6 +46,8 @@
   output logic                          word_error,
   input  logic [NUM_DECODERS-1:0][2:0]  word_space,
   output logic [NUM_DECODERS-1:0]       round_start,
+  output logic [NUM_DECODERS-1:0]       round_take,
+  input  logic                          lead_queued,
   output logic                          advance,
   input  logic [NUM_DECODERS-1:0]       hold_request,
   input  logic [NUM_DECODERS-1:0]       lane_done_valid,
@@ -133,6 +135,7 @@
   // rounds
   logic                  advance_q;
   logic [5:0]            round_q;
+  logic                  lead_took_q;
 
   // tile completion
   logic [2:0]            track_slot_q [8];
@@ -387,6 +390,25 @@
     end
   end
 
+  // Lanes 1 and up start a job only in a round in which lane 0 started one.
+  // A tile's other jobs are handed out within three cycles of lane 0's, so
+  // they are always queued by their lanes' starts. A lane that ran ahead of
+  // lane 0 would split every later tile over two rounds.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lead_took_q <= 1'b0;
+    end else if (round_start[0]) begin
+      lead_took_q <= lead_queued;
+    end
+  end
+
+  always_comb begin
+    round_take[0] = 1'b1;
+    for (int d = 1; d < LANES; d++) begin
+      round_take[d] = lead_took_q;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // tile completion, in descriptor order
 
diff -ruN a/rtl/fbcd_fetch.sv b/rtl/fbcd_fetch.sv
--- a/rtl/fbcd_fetch.sv
+++ b/rtl/fbcd_fetch.sv
@@ -73,6 +73,10 @@
   input  logic              stage_write_error
 );
 
+  // Extents: four tiles of at most five chunk rounds each, the most that the
+  // lane queues let hold the ring at once, and four header lines.
+  localparam int EXTENTS = 24;
+
   typedef enum logic [1:0] {
     CLEAR_WAIT,
     RELEASE,
@@ -109,19 +113,20 @@
   logic [7:0]   alloc_q;
   logic [7:0]   release_q;
   logic [7:0]   used;
-  logic [7:0]   ext_start_q [16];
-  logic [15:0]  ext_done_q;
-  logic [15:0]  ext_line_q;
-  logic [6:0]   ext_tile_q [16];
-  logic [3:0]   ext_round_q [16];
-  logic [2:0]   ext_left_q [16];
-  logic [3:0]   ext_head_q;
-  logic [3:0]   ext_tail_q;
-  logic [4:0]   ext_count_q;
+  logic [7:0]          ext_start_q [EXTENTS];
+  logic [EXTENTS-1:0]  ext_done_q;
+  logic [EXTENTS-1:0]  ext_line_q;
+  logic [6:0]          ext_tile_q [EXTENTS];
+  logic [3:0]          ext_round_q [EXTENTS];
+  logic [2:0]          ext_left_q [EXTENTS];
+  logic [4:0]          ext_head_q;
+  logic [4:0]          ext_tail_q;
+  logic [5:0]          ext_count_q;
   logic         ext_push;
   logic         ext_pop;
   logic [7:0]   ext_end;
-  logic [3:0]   ext_next;
+  logic [4:0]   ext_next;
+  logic [4:0]   ext_tail_next;
   logic [7:0]   hdr_start_q [4];
   logic [1:0]   hdr_head_q;
   logic [1:0]   hdr_tail_q;
@@ -204,12 +209,12 @@
   logic [7:0]   hline_gap;
   logic         pword_arrived;
   logic         hword_avail;
-  logic         pword_avail;
   logic         hword_want;
+  logic [4:0]   hword_wait_q;
+  logic         pword_avail;
   logic         pword_want;
   logic         hword_take;
   logic         pword_take;
-  logic         prio_header_q;
   logic         read_valid_q1;
   logic         read_header_q1;
   logic [6:0]   read_addr_q1;
@@ -258,7 +263,7 @@
   assign frozen = (cross_q == LOST) && (wait_q == 3'd7);
   assign run_ok = (cross_q == RUN) && !fabric_reset;
   assign reading = (cross_q == RUN) || (cross_q == LOST);
-  assign ring_empty = (ext_count_q == 5'd0) && !reserving;
+  assign ring_empty = (ext_count_q == 6'd0) && !reserving;
 
   always_comb begin
     cross_next = cross_q;
@@ -320,9 +325,10 @@
 
   assign used = alloc_q - release_q;
   assign ext_push = line_take || reserving;
-  assign ext_pop = (ext_count_q != 5'd0) && ext_done_q[ext_head_q];
-  assign ext_next = ext_head_q + 4'd1;
-  assign ext_end = (ext_count_q > 5'd1) ? ext_start_q[ext_next] : alloc_q;
+  assign ext_pop = (ext_count_q != 6'd0) && ext_done_q[ext_head_q];
+  assign ext_next = (ext_head_q == 5'(EXTENTS - 1)) ? 5'd0 : ext_head_q + 5'd1;
+  assign ext_tail_next = (ext_tail_q == 5'(EXTENTS - 1)) ? 5'd0 : ext_tail_q + 5'd1;
+  assign ext_end = (ext_count_q > 6'd1) ? ext_start_q[ext_next] : alloc_q;
   assign hdr_head_start = hdr_start_q[hdr_head_q];
 
   // Ring pointers and queues are crossing registers: a core reset leaves
@@ -331,9 +337,9 @@
     if (clear) begin
       alloc_q <= 8'd0;
       release_q <= 8'd0;
-      ext_head_q <= 4'd0;
-      ext_tail_q <= 4'd0;
-      ext_count_q <= 5'd0;
+      ext_head_q <= 5'd0;
+      ext_tail_q <= 5'd0;
+      ext_count_q <= 6'd0;
       hdr_head_q <= 2'd0;
       hdr_tail_q <= 2'd0;
       hdr_count_q <= 3'd0;
@@ -344,13 +350,13 @@
         alloc_q <= alloc_q + {1'b0, round_words};
       end
       if (ext_push) begin
-        ext_tail_q <= ext_tail_q + 4'd1;
+        ext_tail_q <= ext_tail_next;
       end
       if (ext_pop) begin
         ext_head_q <= ext_next;
         release_q <= ext_end;
       end
-      ext_count_q <= ext_count_q + {4'd0, ext_push} - {4'd0, ext_pop};
+      ext_count_q <= ext_count_q + {5'd0, ext_push} - {5'd0, ext_pop};
       if (line_take) begin
         hdr_tail_q <= hdr_tail_q + 2'd1;
       end
@@ -375,8 +381,8 @@
   // round has read it. A header line is found by its start word. No two live
   // extents share either key.
   always_ff @(posedge clk) begin
-    for (int k = 0; k < 16; k++) begin
-      if (ext_push && (ext_tail_q == 4'(k))) begin
+    for (int k = 0; k < EXTENTS; k++) begin
+      if (ext_push && (ext_tail_q == 5'(k))) begin
         ext_done_q[k] <= 1'b0;
         ext_line_q[k] <= line_take;
         ext_tile_q[k] <= reserve_tile;
@@ -439,7 +445,7 @@
 
   // A waiting tile that fits goes first. A line may pass a tile that does not
   // fit yet, so that a header miss is not held up behind the ring.
-  assign line_fits = (used <= 8'd124) && (ext_count_q != 5'd16) && (hdr_count_q != 3'd4) && !cmd_full;
+  assign line_fits = (used <= 8'd124) && (ext_count_q != 6'(EXTENTS)) && (hdr_count_q != 3'd4) && !cmd_full;
   assign line_ready = run_ok && line_fits && !issue_active_q && !(job_state_q == JOB_WAIT && tile_fits)
                       && (job_state_q != JOB_RESERVE);
   assign line_take = line_valid && line_ready;
@@ -462,7 +468,7 @@
   end
 
   assign tile_words = {2'd0, quad_length[0]} + {2'd0, quad_length[1]} + {2'd0, quad_length[2]} + {2'd0, quad_length[3]};
-  assign tile_fits = ({1'b0, used} + {2'd0, tile_words} <= 9'd128) && ({1'b0, ext_count_q} + {1'b0, tile_rounds} <= 6'd16);
+  assign tile_fits = ({1'b0, used} + {2'd0, tile_words} <= 9'd128) && ({1'b0, ext_count_q} + {2'd0, tile_rounds} <= 7'(EXTENTS));
 
   always_comb begin
     job_state_next = job_state_q;
@@ -704,25 +710,34 @@
   assign payload_written = written_q;
   assign payload_released = release_q;
   assign payload_frozen = frozen;
-  assign hword_want = hword_valid && hword_avail;
 
   // every word of the oldest header line can be read without a wait
   assign hline_arrived = reading && (hdr_count_q != 3'd0) && ((hline_gap < 8'd128) || frozen);
   assign pword_want = pword_valid && pword_avail;
-  assign hword_ready = hword_avail && (!pword_want || prio_header_q);
-  assign pword_ready = pword_avail && (!hword_want || !prio_header_q);
+  assign hword_want = hword_valid && hword_avail;
+
+  // Payload reads come first, because a lane waits for them at its job
+  // start. The header cache takes the cycles without one, and the port once
+  // it has waited 16 cycles, so that a backlog of payload words can delay a
+  // header line by at most that much a word.
+  assign hword_ready = hword_avail && (!pword_want || hword_wait_q[4]);
+  assign pword_ready = pword_avail && !(hword_want && hword_wait_q[4]);
   assign hword_take = hword_valid && hword_ready;
   assign pword_take = pword_valid && pword_ready;
 
   always_ff @(posedge clk) begin
+    if (rst || hword_take || !hword_want) begin
+      hword_wait_q <= 5'd0;
+    end else if (!hword_wait_q[4]) begin
+      hword_wait_q <= hword_wait_q + 5'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
     if (rst) begin
-      prio_header_q <= 1'b0;
       read_valid_q1 <= 1'b0;
       read_valid_q2 <= 1'b0;
     end else begin
-      if (hword_want && pword_want) begin
-        prio_header_q <= !prio_header_q;
-      end
       read_valid_q1 <= hword_take || pword_take;
       read_valid_q2 <= read_valid_q1;
     end
@@ -770,7 +785,11 @@
 
   always_ff @(posedge clk) begin
     if (reset_seen && !rst) begin
-      ext_queue_room: assert (!(ext_push && (ext_count_q == 5'd16)));
+      ext_queue_room: assert (!(ext_push && (ext_count_q == 6'(EXTENTS))));
+      // The extent pointers hold any code until the first handshake clears them.
+      ext_pointers_legal: assert (!((cross_q == RUN) || (cross_q == LOST))
+                                  || ((ext_head_q < 5'(EXTENTS)) && (ext_tail_q < 5'(EXTENTS))
+                                      && (ext_count_q <= 6'(EXTENTS))));
       header_queue_room: assert (!(line_take && (hdr_count_q == 3'd4)));
       // A barrier applies only once every tile in flight is valid, and a
       // tile's lanes finish only after its last burst has left, so the read
diff -ruN a/rtl/fbcd_lane.sv b/rtl/fbcd_lane.sv
--- a/rtl/fbcd_lane.sv
+++ b/rtl/fbcd_lane.sv
@@ -23,6 +23,8 @@
   input  logic [1:0]   quant_mode,
   input  logic         scan_en,
   input  logic         round_start,
+  input  logic         round_take,
+  output logic         job_queued,
   input  logic         advance,
   output logic         hold_request,
 
@@ -55,6 +57,7 @@
   assign start_waiting = start_gap != 2'd0;
   assign parse_waiting = parse_gap != 2'd0;
   assign assign_ready = !start_gap[1] && !parse_gap[1];
+  assign job_queued = start_waiting;
 
   always_ff @(posedge clk) begin
     if (assign_valid && assign_ready) begin
@@ -74,7 +77,7 @@
       if (assign_valid && assign_ready) begin
         queue_in <= queue_in + 2'd1;
       end
-      if (round_start && start_waiting) begin
+      if (round_start && round_take && start_waiting) begin
         queue_start <= queue_start + 2'd1;
       end
       if (job_parsed) begin
@@ -125,7 +128,7 @@
     .rst            (rst),
     .advance        (advance),
     .round_start    (round_start),
-    .job_waiting    (start_waiting),
+    .job_waiting    (start_waiting && round_take),
     .job_slot       (queue_slot[queue_start[0]]),
     .job_quadrant   (queue_quadrant[queue_start[0]]),
     .job_steps      (queue_steps[queue_start[0]]),
