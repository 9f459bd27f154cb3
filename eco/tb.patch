Release 1.1 testbench: ARCACHE, ARPROT and ARQOS checked against AXI_ATTR on every read, and AXI_ATTR cases in directed, core_reset and fabric_reset.
diff -ruN a/tb/fbcd_axi_memory.sv b/tb/fbcd_axi_memory.sv
--- a/tb/fbcd_axi_memory.sv
+++ b/tb/fbcd_axi_memory.sv
@@ -8,6 +8,9 @@
   output logic         arready,
   input  logic [39:0]  araddr,
   input  logic [7:0]   arlen,
+  input  logic [3:0]   arcache,
+  input  logic [2:0]   arprot,
+  input  logic [3:0]   arqos,
 
   output logic         rvalid,
   input  logic         rready,
@@ -50,15 +53,15 @@
       pending.delete();
       beat = 0;
       wait_left = 0;
-      ready_q <= env.axi_arready_wait == 0;
+      ready_q <= env.axi_arready_wait == 0 && env.axi_arready_hold == 0;
       valid_q <= 1'b0;
     end else begin
 
       // read address
       if (arvalid === 1'b1 && ready_q) begin
         pending.push_back('{araddr & ~40'hf, int'(arlen) + 1, $realtime + env.latency_of(araddr), env.burst_log.size()});
-        env.burst_log.push_back('{araddr, 5'(int'(arlen) + 1), $realtime, 0.0});
-        wait_left = env.below(STREAM_AXI, env.axi_arready_wait + 1);
+        env.burst_log.push_back('{araddr, 5'(int'(arlen) + 1), $realtime, 0.0, {arqos, arprot, arcache}});
+        wait_left = env.axi_arready_hold + env.below(STREAM_AXI, env.axi_arready_wait + 1);
       end
       if (wait_left > 0) begin
         wait_left--;
diff -ruN a/tb/fbcd_axi_monitor.sv b/tb/fbcd_axi_monitor.sv
--- a/tb/fbcd_axi_monitor.sv
+++ b/tb/fbcd_axi_monitor.sv
@@ -28,6 +28,12 @@
   bit was_low = 1'b1;
   bit stalled = 1'b0;
   logic [68:0] stalled_request;
+  int address_wait = 0;
+
+  // The attributes are those in force when the causing request was taken. A packet lets no request
+  // through before every earlier read has ended, so only a core reset can leave an old read waiting
+  // on arready while a newer request is taken. The value is therefore taken when arvalid rises.
+  bit [10:0] expected_attributes = AXI_ATTR_RESET;
 
   wire [68:0] request = {araddr, arlen, arsize, arburst, arid, arcache, arprot, arlock, arqos};
 
@@ -54,19 +60,28 @@
       else bench_fail("axi_rready is not 1, or axi_arvalid is unknown, outside fabric reset");
 
     // address held until taken
+    if (!stalled) begin
+      expected_attributes = env.attributes_in_force;
+      address_wait = 0;
+    end
     if (stalled && arst_n === 1'b1)
       assert (arvalid === 1'b1 && request === stalled_request)
       else bench_fail("axi_arvalid fell or the read address changed before axi_arready");
     stalled = arst_n === 1'b1 && arvalid === 1'b1 && arready !== 1'b1;
     stalled_request = request;
+    if (stalled) address_wait++;
 
     // burst rules
     if (arst_n === 1'b1 && arvalid === 1'b1 && arready === 1'b1) begin
       assert (!$isunknown(request))
       else bench_fail("unknown read address or attributes");
-      assert (arburst == 2'd1 && arsize == 3'd4 && arid == 4'd0 && arcache == 4'd0 && arprot == 3'd0 && arlock == 1'b0 && arqos == 4'd0)
-      else bench_fail($sformatf("read burst attributes burst %0d size %0d id %0d cache %0d prot %0d lock %0d qos %0d",
-                               arburst, arsize, arid, arcache, arprot, arlock, arqos));
+      assert (arburst == 2'd1 && arsize == 3'd4 && arid == 4'd0 && arlock == 1'b0)
+      else bench_fail($sformatf("read burst at %010x has burst %0d size %0d id %0d lock %0d", araddr, arburst, arsize, arid, arlock));
+      assert ({arqos, arprot, arcache} == expected_attributes)
+      else bench_fail($sformatf("read burst at %010x has ARCACHE %04b ARPROT %03b ARQOS %04b, expected %04b %03b %04b (AXI_ATTR %03x)",
+                               araddr, arcache, arprot, arqos, expected_attributes[3:0], expected_attributes[6:4],
+                               expected_attributes[10:7], expected_attributes));
+      if (address_wait > env.address_wait_most) env.address_wait_most = address_wait;
       assert (arlen <= 8'd15 && araddr[3:0] == 4'd0)
       else bench_fail($sformatf("read burst at %010x of %0d beats is unaligned or longer than 16 beats", araddr, arlen + 1));
       assert (13'(araddr[11:0]) + 13'(arlen + 1) * 16 <= 13'd4096)
diff -ruN a/tb/fbcd_tb.sv b/tb/fbcd_tb.sv
--- a/tb/fbcd_tb.sv
+++ b/tb/fbcd_tb.sv
@@ -13,6 +13,9 @@
   localparam int CASE_LINES = 1 << 16;
   localparam real DECODE_PIXELS_PER_CYCLE = 4.0;
   localparam int unsigned REPLACE_FIRST = 1024;
+  localparam int unsigned ATTRIBUTE_FIRST = 2048;
+  localparam int unsigned RESET_ATTRIBUTE_FIRST = 24576;
+  localparam bit [10:0] SWEEP_ATTRIBUTES [6] = '{11'h000, 11'h555, 11'h2aa, 11'h7ff, 11'h1c3, 11'h63c};
 
   // Request queue, from the interface document (The tile directory and the header cache). With
   // tex_ready at 0 and the tile valid, the queue, the texel output, the port register and the skid
@@ -148,6 +151,9 @@
     .arready (axi_arready),
     .araddr  (axi_araddr),
     .arlen   (axi_arlen),
+    .arcache (axi_arcache),
+    .arprot  (axi_arprot),
+    .arqos   (axi_arqos),
     .rvalid  (axi_rvalid),
     .rready  (axi_rready),
     .rdata   (axi_rdata),
@@ -220,6 +226,7 @@
   // the first texture request behind it was taken
   int packets_taken = 0;
   int packet_ahead = 0;
+  real packet_taken_ns = 0.0;
   real packet_follow_ns = 0.0;
 
   // traffic shaping, set by the tests
@@ -329,6 +336,7 @@
       expect_queue.delete();
       barrier_left = 0;
       env.applied = '0;
+      env.attributes = AXI_ATTR_RESET;
       probe_ok = 1'b0;
       probe_waiting = 1'b0;
       lenient_tiles.delete();
@@ -356,16 +364,19 @@
         4'd1: env.applied.payload_base = {data[39:6], 6'd0};
         4'd2: env.applied.tile_pitch = data[9:0];
         4'd3: env.applied.quant_mode = data[1:0];
+        4'd4: env.attributes = data[10:0];
         default: ;
       endcase
       barrier_left = expect_queue.size();
       probe_ok = 1'b0;
       packets_taken++;
       packet_ahead = expect_queue.size();
+      packet_taken_ns = $realtime;
       packet_follow_ns = -1.0;
     end else begin
       expect_t entry;
       if (packet_follow_ns < 0.0) packet_follow_ns = $realtime;
+      env.attributes_in_force = env.attributes;
       entry.tile = 32'(data[19:0]);
       entry.qx = int'(data[22:20]);
       entry.qy = int'(data[25:23]);
@@ -472,6 +483,10 @@
     push_config(3, {38'(env.draw(STREAM_TEST)), scene.quant_mode});
   endfunction
 
+  function automatic void push_attributes(bit [10:0] value);
+    push_config(4, {29'(env.draw(STREAM_TEST)), value});
+  endfunction
+
   // Four quads of a tile, one in each quadrant
   function automatic void push_quadrants(int unsigned tile, int mark = -1);
     for (int q = 0; q < 4; q++)
@@ -991,6 +1006,14 @@
         bit [7:0] value = env.read_byte(env.header_address(scene_main, t) + 40'(k));
         env.write_byte(env.header_address(scene_inverted, t) + 40'(k), k < 4 ? value : ~value);
       end
+
+    // read attributes, with quadrants across 4 KB
+    begin
+      int unsigned split [$];
+      for (int t = ATTRIBUTE_FIRST; t < ATTRIBUTE_FIRST + 96; t++) env.build_tile(scene_main, t, TILE_RANDOM);
+      split_tiles(split);
+      foreach (split[k]) env.build_tile(scene_main, split[k], TILE_FULL);
+    end
   endfunction
 
   task automatic run_directed();
@@ -1181,6 +1204,7 @@
 
     full_queue_cases();
     fetch_ahead_cases();
+    attribute_cases();
   endtask
 
   // Full queues with tex_ready held at 0, each followed by a hit into the empty queue
@@ -1314,6 +1338,131 @@
     wait_idle("header base restored");
   endtask
 
+  // AXI_ATTR written in traffic. The monitor checks every read. The checks here make sure that each
+  // case produced the reads it is meant to.
+  task automatic attribute_cases();
+    int unsigned tile = ATTRIBUTE_FIRST;
+    int first = env.burst_log.size();
+    int mark;
+    int entry;
+    int start;
+    int taken;
+    int fewest;
+    int most;
+    real taken_ns;
+    bit [10:0] previous;
+    bit [10:0] ones;
+    bit [10:0] zeros;
+    bit [10:0] random_value = 11'(env.draw(STREAM_TEST)) | 11'h400;
+
+    // Written with requests in flight, then twice in a row (the first value never reaches AXI) and
+    // kept over a packet to another register. 0x000 is device non-bufferable, secure, unprivileged
+    // data, and 0x7ff sets every bit.
+    previous = env.attributes;
+    mark = env.burst_log.size();
+    for (int k = 0; k < 4; k++) push_quadrants(tile++);
+    push_attributes(11'h000);
+    wait_sent("AXI_ATTR behind requests in flight");
+    taken_ns = packet_taken_ns;
+    for (int k = 0; k < 4; k++) push_quadrants(tile++);
+    push_attributes(11'h3c5);
+    push_attributes(11'h7ff);
+    push_config(3, 40'(env.applied.quant_mode));
+    for (int k = 0; k < 4; k++) push_quadrants(tile++);
+    wait_idle("AXI_ATTR written in traffic");
+    if (env.reads_with(previous, mark, 1'b0, taken_ns) == 0)
+      bench_fail($sformatf("AXI_ATTR in traffic: no read at %03x was issued after the packet was taken", previous));
+    if (env.reads_with(11'h000, mark) == 0 || env.reads_with(11'h7ff, mark) == 0 || env.reads_with(previous, mark) == 0)
+      bench_fail($sformatf("AXI_ATTR in traffic: %0d reads at %03x, %0d at 000 and %0d at 7ff, expected some of each",
+                           env.reads_with(previous, mark), previous, env.reads_with(11'h000, mark), env.reads_with(11'h7ff, mark)));
+    if (env.reads_with(11'h3c5, mark) != 0)
+      bench_fail("AXI_ATTR in traffic: 3c5, written over by the next packet, reached AXI");
+
+    // behind a full queue, with two fresh tiles among the requests
+    push_quadrants(tile);
+    wait_idle("AXI_ATTR behind a full queue, tile made valid");
+    hold_texels();
+    start = requests_taken;
+    push_run(tile, QUEUE_ENTRIES + OUTPUT_QUADS - 24);
+    push_run(tile + 1, 12);
+    push_run(tile + 2, 12);
+    push_attributes(11'h555);
+    push_run(tile, 8);
+    push_run(tile + 1, 4);
+    settle_takes(start, 800, taken);
+    if (taken != QUEUE_ENTRIES + OUTPUT_QUADS + 1 || packet_ahead != QUEUE_ENTRIES + OUTPUT_QUADS)
+      bench_fail($sformatf("AXI_ATTR behind a full queue: %0d taken with tex_ready at 0 and %0d requests ahead of the packet, expected %0d and %0d",
+                           taken, packet_ahead, QUEUE_ENTRIES + OUTPUT_QUADS + 1, QUEUE_ENTRIES + OUTPUT_QUADS));
+    mark = env.burst_log.size();
+    ready_low = 1'b0;
+    wait_idle("AXI_ATTR behind a full queue");
+    env.payload_reads(tile, mark, fewest, most);
+    if (fewest < 1 || env.reads_with(11'h555, mark) == 0)
+      bench_fail($sformatf("AXI_ATTR behind a full queue: tile %0d was not fetched again under the new value", tile));
+    probe_hit(1'b1);
+    tile += 3;
+
+    // Slow arready, so that read addresses queue in the block while the packets wait. Reads with
+    // the old value must still be issued after each packet was taken.
+    env.axi_arready_hold = 100;
+    env.address_wait_most = 0;
+    for (int k = 0; k < 2; k++) begin
+      bit [10:0] value = k == 0 ? 11'h2aa : random_value;
+      int packets = packets_taken;
+      previous = env.attributes;
+      mark = env.burst_log.size();
+      for (int n = 0; n < 6; n++) push_quadrants(tile + 8 * n);
+      push_attributes(value);
+      for (int n = 0; n < 3; n++) push_quadrants(tile + 8 * n + 1);
+      while (packets_taken == packets) @(negedge clk);
+      taken_ns = packet_taken_ns;
+      wait_idle("AXI_ATTR with slow arready");
+      if (env.reads_with(previous, mark, 1'b0, taken_ns) == 0 || env.reads_with(value, mark) == 0)
+        bench_fail($sformatf("AXI_ATTR with slow arready: %0d reads at %03x after the packet was taken and %0d at %03x, expected some of both",
+                             env.reads_with(previous, mark, 1'b0, taken_ns), previous, env.reads_with(value, mark), value));
+      tile += 2;
+    end
+    if (env.address_wait_most < 50)
+      bench_fail($sformatf("AXI_ATTR with slow arready: no read address waited more than %0d aclk cycles", env.address_wait_most));
+    env.axi_arready_hold = 0;
+    tile = ATTRIBUTE_FIRST + 64;
+
+    // bursts split at 4 KB
+    begin
+      int unsigned split [$];
+      int ending = 0;
+      int starting = 0;
+      push_attributes(11'h1c3);
+      mark = env.burst_log.size();
+      split_tiles(split);
+      foreach (split[k]) push_quadrants(split[k]);
+      wait_idle("AXI_ATTR on bursts across 4 KB");
+      for (int k = mark; k < env.burst_log.size(); k++) begin
+        bit [39:0] next = env.burst_log[k].address + 40'(16 * env.burst_log[k].beats);
+        if (env.burst_log[k].attributes != 11'h1c3) continue;
+        if (next[11:0] == 12'd0) ending++;
+        if (env.burst_log[k].address[11:0] == 12'd0) starting++;
+      end
+      if (ending == 0 || starting == 0)
+        bench_fail($sformatf("AXI_ATTR on bursts across 4 KB: %0d bursts end and %0d start at a 4 KB boundary, expected some of both", ending, starting));
+    end
+
+    // a header line fetched ahead
+    push_attributes(11'h4b6);
+    wait_idle("AXI_ATTR before a line fetched ahead");
+    mark = env.burst_log.size();
+    await_fetch_ahead(tile + 1, mark, entry);
+    wait_idle("AXI_ATTR on a line fetched ahead");
+    if (env.burst_log[entry].attributes != 11'h4b6)
+      bench_fail($sformatf("the header line fetched ahead at %010x carried AXI_ATTR %03x, expected 4b6", env.burst_log[entry].address,
+                           env.burst_log[entry].attributes));
+
+    // every bit of each field at 0 and at 1
+    env.attribute_bits(first, ones, zeros);
+    if (ones != '1 || zeros != '1)
+      bench_fail($sformatf("read attributes: bits %03x never seen at 1 and bits %03x never seen at 0", ~ones, ~zeros));
+  endtask
+
   // First tile of a replacement group: seven header lines from the block after the free one, so
   // that the group holds one tile in each of 56 sets
   function automatic int unsigned replace_group(int free_block, int group);
@@ -1586,7 +1735,9 @@
     env.build_tile(scene_main, 20488, TILE_HALF);
     env.build_tile(scene_main, 20496, TILE_HALF);
     env.build_tile(scene_main, 20512, TILE_HALF);
+    for (int t = RESET_ATTRIBUTE_FIRST; t < RESET_ATTRIBUTE_FIRST + 48; t++) env.build_tile(scene_main, t, TILE_RANDOM);
     push_scene(scene_main);
+    push_attributes(SWEEP_ATTRIBUTES[0]);
     wait_idle("reset sweep configuration");
     for (int k = 0; k < steps; k++) begin
       int unsigned first = 8192 + 24 * k;
@@ -1600,6 +1751,7 @@
       int offset = fabric ? (k < 80 ? k : k - 80) : (k < 96 ? k : k - 96);
 
       // a decoded tile, then a fill in flight
+      if (fabric && k % 8 == 7) push_attributes(SWEEP_ATTRIBUTES[(k / 8) % 6]);
       if (fabric) begin
         push_quadrants(decoded);
         wait_idle("decoded tile");
@@ -1631,6 +1783,7 @@
         pulse_core_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 1'b1);
         wait_cycles(4);
         push_scene(scene_main);
+        if (k % 2 == 0) push_attributes(SWEEP_ATTRIBUTES[(k / 2) % 6]);
       end
       wait_idle("after the reset");
 
@@ -1649,6 +1802,52 @@
       end
     end
     reset_full_queue(fabric);
+    attribute_reset(fabric);
+  endtask
+
+  // A reset while read addresses queue in the block behind a slow arready, under a value that is
+  // not the reset value. The requests taken after a core reset read with the reset value, and those
+  // after a fabric reset with the value written before it.
+  task automatic attribute_reset(bit fabric);
+    int unsigned tile = RESET_ATTRIBUTE_FIRST;
+    bit [10:0] value = fabric ? 11'h2aa : 11'h555;
+    bit [10:0] expected = fabric ? value : AXI_ATTR_RESET;
+    string what = fabric ? "AXI_ATTR over a fabric reset" : "AXI_ATTR over a core reset";
+    int mark;
+    int others;
+    longint start;
+
+    push_attributes(value);
+    wait_idle({what, ", value written"});
+    env.axi_arready_hold = 100;
+    mark = env.burst_log.size();
+    for (int n = 0; n < 6; n++) push_quadrants(tile + 8 * n);
+    start = cycle;
+    while (env.reads_with(value, mark) < 3) begin
+      if (cycle - start > PROGRESS_CYCLES) bench_fail({what, ": the reads before the reset did not start"});
+      @(negedge clk);
+    end
+    if (expect_queue.size() == 0) bench_fail({what, ": no request was waiting at the reset"});
+
+    // the reset, then fresh tiles
+    if (fabric) begin
+      pulse_fabric_reset(RESET_NS, tile + 1);
+    end else begin
+      pulse_core_reset(RESET_NS, 1'b1);
+      wait_cycles(4);
+      push_scene(scene_main);
+    end
+    mark = env.burst_log.size();
+    for (int n = 0; n < 6; n++) push_quadrants(tile + 8 * n + 2);
+    wait_idle(what);
+    env.axi_arready_hold = 0;
+
+    // The address that waited on arready at a core reset may still be taken after the release, with
+    // the old value.
+    others = env.reads_with(expected, mark, 1'b1);
+    if (env.reads_with(expected, mark) < 6 || others > (fabric ? 0 : 1))
+      bench_fail($sformatf("%s: %0d reads after the release at %03x and %0d at other values", what,
+                           env.reads_with(expected, mark), expected, others));
   endtask
 
   // A reset with a full queue of hits on a valid tile and a fill held in flight behind them, and a
@@ -1832,8 +2031,8 @@
     wait_idle("end of the run");
     $display("fbcd_tb: %0d requests taken (%0d lost in resets), %0d quads returned, %0d with tex_error (%0d allowed by a fabric reset)",
              requests_taken, requests_lost, quads_returned, error_quads, lenient_errors);
-    $display("fbcd_tb: %0d hit probes, %0d core and %0d fabric resets, %0d bursts, %0d beats, %0d clk cycles of %0.3f ns",
-             probes, core_resets, fabric_resets, env.burst_log.size(), env.beats_total, cycle, period_ns);
+    $display("fbcd_tb: %0d hit probes, %0d core and %0d fabric resets, %0d bursts with %0d read attribute values, %0d beats, %0d clk cycles of %0.3f ns",
+             probes, core_resets, fabric_resets, env.burst_log.size(), env.attribute_values(), env.beats_total, cycle, period_ns);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/fbcd_tb_pkg.sv b/tb/fbcd_tb_pkg.sv
--- a/tb/fbcd_tb_pkg.sv
+++ b/tb/fbcd_tb_pkg.sv
@@ -23,6 +23,9 @@
   localparam int STREAM_AXI = 2;
   localparam int STREAM_DATA = 3;
 
+  // AXI_ATTR: ARCACHE [3:0], ARPROT [6:4], ARQOS [10:7]
+  localparam bit [10:0] AXI_ATTR_RESET = 11'h02f;
+
   typedef struct packed {
     bit [39:0] header_base;
     bit [39:0] payload_base;
@@ -41,6 +44,7 @@
     bit [4:0]  beats;
     real       issued;
     real       done;
+    bit [10:0] attributes;
   } burst_t;
 
   typedef struct packed {
@@ -128,6 +132,11 @@
 
     scene_t applied = '0;
 
+    // AXI_ATTR as taken from the request port, and the value in force for reads, which follows it
+    // when the next texture request is taken
+    bit [10:0] attributes = AXI_ATTR_RESET;
+    bit [10:0] attributes_in_force = AXI_ATTR_RESET;
+
     function bit [39:0] header_address(scene_t scene, int unsigned tile);
       return scene.header_base + 40'(tile) * 8;
     endfunction
@@ -156,6 +165,7 @@
 
     real axi_latency_ns = 100.0;
     int axi_arready_wait = 0;
+    int axi_arready_hold = 0;
     int axi_exokay_percent = 0;
 
     // A burst that starts in the slow range is answered slow_ns later than the others. Later bursts
@@ -172,6 +182,7 @@
     // delivered into a watched range
 
     burst_t burst_log [$];
+    int address_wait_most = 0;
     bit [39:0] watch_low = '0;
     bit [39:0] watch_high = '0;
     int watch_beats = 0;
@@ -193,6 +204,31 @@
       return count;
     endfunction
 
+    // Bursts from entry since onwards with the given attributes, or with others set with any other
+    // attributes, issued after a time
+    function int reads_with(bit [10:0] attributes, int since, bit others = 1'b0, real after_ns = 0.0);
+      int count = 0;
+      for (int k = since; k < burst_log.size(); k++)
+        if ((burst_log[k].attributes == attributes) != others && burst_log[k].issued > after_ns) count++;
+      return count;
+    endfunction
+
+    function int attribute_values();
+      bit seen [bit [10:0]];
+      foreach (burst_log[k]) seen[burst_log[k].attributes] = 1'b1;
+      return seen.size();
+    endfunction
+
+    // Attribute bits seen at 1 and at 0 in the bursts from entry since onwards
+    function void attribute_bits(int since, output bit [10:0] ones, output bit [10:0] zeros);
+      ones = '0;
+      zeros = '0;
+      for (int k = since; k < burst_log.size(); k++) begin
+        ones |= burst_log[k].attributes;
+        zeros |= ~burst_log[k].attributes;
+      end
+    endfunction
+
     // Bursts from entry since onwards that fetch the header line of a tile, as one burst of four beats
     function int line_fetches(int unsigned tile, int since);
       bit [39:0] line = header_address(applied, tile) & ~40'h3f;
