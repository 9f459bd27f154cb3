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
@@ -204,12 +204,12 @@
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
@@ -704,25 +704,34 @@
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
