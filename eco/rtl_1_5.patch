diff -ruN a/rtl/fbcd_req.sv b/rtl/fbcd_req.sv
--- a/rtl/fbcd_req.sv
+++ b/rtl/fbcd_req.sv
@@ -7,7 +7,8 @@
 // read from the tile buffer once its slot is valid or errored, and its quad
 // comes back two cycles later into the texel register or one of three spares.
 // A configuration packet waits in the port register until the queue, the
-// output and every fill are empty.
+// output and every fill are empty. A packet to FENCE waits the same way but
+// leaves the tile directory and the header cache as they are.
 module fbcd_req #(
   parameter int REQUEST_QUEUE_DEPTH = 288
 ) (
@@ -58,6 +59,7 @@
 
   localparam int PointerWidth = $clog2(REQUEST_QUEUE_DEPTH);
   localparam int CountWidth = $clog2(REQUEST_QUEUE_DEPTH + 1);
+  localparam logic [3:0] RegFence = 4'd15;
   localparam int ReadColumns = 16;
   localparam int ReadRows = REQUEST_QUEUE_DEPTH / ReadColumns;
 
@@ -200,6 +202,7 @@
   logic       texture_go;
   logic       miss_go;
   logic       config_go;
+  logic       fence;
   logic [2:0] go_slot;
 
   assign texture_go = in_valid && !in_kind && !queue_full && (any_hit || any_free);
@@ -208,8 +211,9 @@
   assign in_go = texture_go || config_go;
   assign go_slot = any_hit ? hit_slot : new_slot;
 
+  assign fence = in_data[43:40] == RegFence;
   assign cfg_write = config_go;
-  assign cache_invalidate = config_go;
+  assign cache_invalidate = config_go && !fence;
   assign cfg_reg = in_data[43:40];
   assign cfg_value = in_data[39:0];
 
@@ -276,7 +280,7 @@
       count_zero <= count_zero_d;
       filling <= filling_d;
       for (int s = 0; s < 8; s++) begin
-        if (config_go || (done_hit[s] && done_error)) begin
+        if (cache_invalidate || (done_hit[s] && done_error)) begin
           present[s] <= 1'b0;
         end else if (alloc_hit[s]) begin
           present[s] <= 1'b1;
