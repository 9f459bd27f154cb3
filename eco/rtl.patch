Release 1.1: AXI_ATTR (register 4) gives ARCACHE, ARPROT and ARQOS, which travel to the fabric side in each command word.
diff -ruN a/rtl/fbcd.sv b/rtl/fbcd.sv
--- a/rtl/fbcd.sv
+++ b/rtl/fbcd.sv
@@ -81,6 +81,7 @@
   logic [39:6]  payload_base;
   logic [9:0]   tile_pitch;
   logic [1:0]   quant_mode;
+  logic [10:0]  read_attr;
 
   // allocation and completion
   logic         alloc_valid;
@@ -137,7 +138,7 @@
   logic [6:0]   pquad_start;
 
   // crossing
-  logic [7:0][39:0] cmd_entry;
+  logic [7:0][50:0] cmd_entry;
   logic [3:0]   cmd_wptr_gray;
   logic [7:0]   wptr_gray;
   logic         xreq;
@@ -209,7 +210,8 @@
     .header_base  (header_base),
     .payload_base (payload_base),
     .tile_pitch   (tile_pitch),
-    .quant_mode   (quant_mode)
+    .quant_mode   (quant_mode),
+    .read_attr    (read_attr)
   );
 
   fbcd_hdr u_hdr (
@@ -248,6 +250,7 @@
     .header_base       (header_base),
     .payload_base      (payload_base),
     .tile_pitch        (tile_pitch),
+    .read_attr         (read_attr),
     .line_valid        (line_valid),
     .line_ready        (line_ready),
     .line_index        (line_index),
diff -ruN a/rtl/fbcd_axi.sv b/rtl/fbcd_axi.sv
--- a/rtl/fbcd_axi.sv
+++ b/rtl/fbcd_axi.sv
@@ -29,7 +29,7 @@
   input  logic [3:0]        axi_rid,
   /* verilator lint_on UNUSEDSIGNAL */
 
-  input  logic [7:0][39:0]  cmd_entry,
+  input  logic [7:0][50:0]  cmd_entry,
   input  logic [3:0]        cmd_wptr_gray,
   output logic              stage_write,
   output logic [6:0]        stage_write_addr,
@@ -62,7 +62,7 @@
   logic         ar_load;
 
   logic         arvalid_q;
-  logic [39:0]  cmd_word_q;
+  logic [50:0]  cmd_word_q;
   logic         ar_done_q;
   logic [3:0]   outstanding_q;
 
@@ -218,18 +218,18 @@
   assign axi_arvalid = arvalid_q;
   assign axi_araddr = {cmd_word_q[39:4], 4'd0};
   assign axi_arlen = {4'd0, cmd_word_q[3:0]};
+  assign axi_arcache = cmd_word_q[43:40];
+  assign axi_arprot = cmd_word_q[46:44];
+  assign axi_arqos = cmd_word_q[50:47];
   assign axi_rready = rready_q;
   assign wptr_gray = wptr_gray_q;
   assign xack = xack_q;
 
-  // fixed attributes: 16-byte beats, INCR, ID 0, no cache, privilege or QoS hints
+  // fixed attributes: 16-byte beats, INCR, ID 0, normal access
   assign axi_arsize = 3'd4;
   assign axi_arburst = 2'd1;
   assign axi_arid = 4'd0;
-  assign axi_arcache = 4'd0;
-  assign axi_arprot = 3'd0;
   assign axi_arlock = 1'b0;
-  assign axi_arqos = 4'd0;
 
   // protocol checks
   // The checks start after the first reset, since no flop is defined before it.
diff -ruN a/rtl/fbcd_cfg.sv b/rtl/fbcd_cfg.sv
--- a/rtl/fbcd_cfg.sv
+++ b/rtl/fbcd_cfg.sv
@@ -10,13 +10,21 @@
   output logic [39:6] header_base,
   output logic [39:6] payload_base,
   output logic [9:0]  tile_pitch,
-  output logic [1:0]  quant_mode
+  output logic [1:0]  quant_mode,
+  output logic [10:0] read_attr
 );
 
   localparam logic [3:0] RegHeaderBase  = 4'd0;
   localparam logic [3:0] RegPayloadBase = 4'd1;
   localparam logic [3:0] RegTilePitch   = 4'd2;
   localparam logic [3:0] RegQuantMode   = 4'd3;
+  localparam logic [3:0] RegAxiAttr     = 4'd4;
+
+  // ARQOS, ARPROT and ARCACHE: normal write-back cacheable, non-secure
+  // unprivileged data, no priority. Unlike the other registers this one does
+  // not reset to 0, so that a block that is never configured reads as
+  // normal memory.
+  localparam logic [10:0] ReadAttrReset = {4'd0, 3'b010, 4'b1111};
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -24,6 +32,7 @@
       payload_base <= '0;
       tile_pitch <= '0;
       quant_mode <= '0;
+      read_attr <= ReadAttrReset;
     end else if (cfg_write) begin
       if (cfg_reg == RegHeaderBase) begin
         header_base <= cfg_value[39:6];
@@ -37,6 +46,9 @@
       if (cfg_reg == RegQuantMode) begin
         quant_mode <= cfg_value[1:0];
       end
+      if (cfg_reg == RegAxiAttr) begin
+        read_attr <= cfg_value[10:0];
+      end
     end
   end
 
diff -ruN a/rtl/fbcd_fetch.sv b/rtl/fbcd_fetch.sv
--- a/rtl/fbcd_fetch.sv
+++ b/rtl/fbcd_fetch.sv
@@ -13,6 +13,7 @@
   input  logic [39:6]       header_base,
   input  logic [39:6]       payload_base,
   input  logic [9:0]        tile_pitch,
+  input  logic [10:0]       read_attr,
 
   input  logic              line_valid,
   output logic              line_ready,
@@ -50,7 +51,7 @@
   input  logic              pquad_done,
   input  logic [6:0]        pquad_start,
 
-  output logic [7:0][39:0]  cmd_entry,
+  output logic [7:0][50:0]  cmd_entry,
   output logic [3:0]        cmd_wptr_gray,
   input  logic [7:0]        wptr_gray,
   output logic              xreq,
@@ -114,7 +115,7 @@
   logic [7:0]   hdr_head_start;
 
   // command FIFO write side
-  logic [39:0]  cmd_fifo_q [8];
+  logic [50:0]  cmd_fifo_q [8];
   logic [3:0]   cmd_wptr_q;
   logic [3:0]   cmd_wptr_next;
   logic [3:0]   cmd_wptr_gray_q;
@@ -127,7 +128,7 @@
   logic [7:0]   retire_gap;
   logic         cmd_retire;
   logic         cmd_push;
-  logic [39:0]  cmd_data;
+  logic [50:0]  cmd_data;
 
   // jobs
   job_t         job_state_q;
@@ -369,7 +370,9 @@
   assign line_addr = header_base + {17'd0, line_index};
   assign beats_minus_one = beats[3:0] - 4'd1;
   assign cmd_push = line_take || issue_push;
-  assign cmd_data = line_take ? {line_addr, 2'd0, 4'd3} : {addr_q, beats_minus_one};
+  // The read attributes travel with each command, so that every read carries
+  // the value in force when its request was taken, whenever it leaves.
+  assign cmd_data = line_take ? {read_attr, line_addr, 2'd0, 4'd3} : {read_attr, addr_q, beats_minus_one};
 
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -659,6 +662,10 @@
     if (reset_seen && !rst) begin
       ext_queue_room: assert (!(ext_push && (ext_count_q == 5'd16)));
       header_queue_room: assert (!(line_take && (hdr_count_q == 3'd4)));
+      // A barrier applies only once every tile in flight is valid, and a
+      // tile's lanes finish only after its last burst has left, so the read
+      // attributes never change while a tile's bursts are being issued.
+      attr_held_while_issuing: assert (!issue_active_q || (read_attr == $past(read_attr)));
       release_behind_writes: assert (!((cross_q == RUN) && ext_pop && (written_q - ext_end) > 8'd128));
       for (int q = 0; q < 4; q++) begin
         job_length_legal: assert (!(job_take && !job_error && ((job_header[8*q +: 8] - 8'd1) >= 8'd17)));
