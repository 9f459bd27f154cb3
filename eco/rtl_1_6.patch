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
@@ -203,6 +204,7 @@
     .done_slot        (done_slot),
     .done_error       (done_error),
     .line_pending     (line_pending),
+    .fetch_idle       (fetch_idle),
     .rd_valid         (rd_valid),
     .rd_slot          (rd_slot),
     .rd_qx            (rd_qx),
@@ -305,6 +307,7 @@
     .wptr_gray         (wptr_gray),
     .xreq              (xreq),
     .xack              (xack),
+    .fetch_idle        (fetch_idle),
     .stage_write       (stage_write),
     .stage_write_addr  (stage_write_addr),
     .stage_write_data  (stage_write_data),
diff -ruN a/rtl/fbcd_fetch.sv b/rtl/fbcd_fetch.sv
--- a/rtl/fbcd_fetch.sv
+++ b/rtl/fbcd_fetch.sv
@@ -66,6 +66,7 @@
   input  logic [7:0]        wptr_gray,
   output logic              xreq,
   input  logic              xack,
+  output logic              fetch_idle,
 
   input  logic              stage_write,
   input  logic [6:0]        stage_write_addr,
@@ -265,6 +266,13 @@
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
@@ -791,10 +799,11 @@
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
       for (int q = 0; q < 4; q++) begin
         job_length_legal: assert (!(job_take && !job_error && ((job_header[8*q +: 8] - 8'd1) >= 8'd17)));
diff -ruN a/rtl/fbcd_req.sv b/rtl/fbcd_req.sv
--- a/rtl/fbcd_req.sv
+++ b/rtl/fbcd_req.sv
@@ -7,8 +7,9 @@
 // read from the tile buffer once its slot is valid or errored, and its quad
 // comes back two cycles later into the texel register or one of three spares.
 // A configuration packet waits in the port register until the queue, the
-// output and every fill are empty. A packet to FENCE waits the same way but
-// leaves the tile directory and the header cache as they are.
+// output, every fill and the fetch unit's ring are empty. A packet to FENCE
+// waits the same way but leaves the tile directory and the header cache as
+// they are.
 module fbcd_req #(
   parameter int REQUEST_QUEUE_DEPTH = 288
 ) (
@@ -41,6 +42,7 @@
   input  logic         done_error,
 
   input  logic         line_pending,
+  input  logic         fetch_idle,
 
   output logic         rd_valid,
   output logic [2:0]   rd_slot,
@@ -207,7 +209,10 @@
 
   assign texture_go = in_valid && !in_kind && !queue_full && (any_hit || any_free);
   assign miss_go = texture_go && !any_hit;
-  assign config_go = in_valid && in_kind && queue_empty && output_idle && !(|filling) && !line_pending;
+  // A tile is done once its lanes have decoded it, while words that its
+  // codes did not need can still be in flight, so a packet also waits for
+  // the fetch unit to read out its whole ring.
+  assign config_go = in_valid && in_kind && queue_empty && output_idle && !(|filling) && !line_pending && fetch_idle;
   assign in_go = texture_go || config_go;
   assign go_slot = any_hit ? hit_slot : new_slot;
 
