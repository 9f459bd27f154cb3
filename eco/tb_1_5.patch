diff -ruN a/tb/fbcd_axi_monitor.sv b/tb/fbcd_axi_monitor.sv
--- a/tb/fbcd_axi_monitor.sv
+++ b/tb/fbcd_axi_monitor.sv
@@ -15,7 +15,9 @@
   input  logic [2:0]   arprot,
   input  logic         arlock,
   input  logic [3:0]   arqos,
-  input  logic         rready
+  input  logic         rvalid,
+  input  logic         rready,
+  input  logic         rlast
 );
 
   import fbcd_tb_pkg::*;
@@ -71,6 +73,14 @@
     stalled_request = request;
     if (stalled) address_wait++;
 
+    // reads outstanding
+    if (arst_n !== 1'b1) begin
+      env.bursts_ended = env.bursts_issued;
+    end else begin
+      if (arvalid === 1'b1 && arready === 1'b1) env.bursts_issued++;
+      if (rvalid === 1'b1 && rready === 1'b1 && rlast === 1'b1) env.bursts_ended++;
+    end
+
     // burst rules
     if (arst_n === 1'b1 && arvalid === 1'b1 && arready === 1'b1) begin
       assert (!$isunknown(request))
diff -ruN a/tb/fbcd_tb.sv b/tb/fbcd_tb.sv
--- a/tb/fbcd_tb.sv
+++ b/tb/fbcd_tb.sv
@@ -16,6 +16,13 @@
   localparam int unsigned ATTRIBUTE_FIRST = 2048;
   localparam int unsigned RESET_ATTRIBUTE_FIRST = 24576;
   localparam bit [10:0] SWEEP_ATTRIBUTES [6] = '{11'h000, 11'h555, 11'h2aa, 11'h7ff, 11'h1c3, 11'h63c};
+  localparam int unsigned FENCE_FIRST = 1408;
+  localparam int unsigned RESET_FENCE_FIRST = 28672;
+
+  // FENCE is register 15 from release 1.5 on. A fence with nothing to wait for is applied when it
+  // reaches the port register, so req_ready is 1 again on the second edge after its transfer.
+  localparam int REGISTER_FENCE = 15;
+  localparam longint FENCE_IDLE_EDGES = 2;
 
   // Request queue, from the interface document (The tile directory and the header cache). With
   // tex_ready at 0 and the tile valid, the queue, the texel output, the port register and the skid
@@ -176,7 +183,9 @@
     .arprot  (axi_arprot),
     .arlock  (axi_arlock),
     .arqos   (axi_arqos),
-    .rready  (axi_rready)
+    .rvalid  (axi_rvalid),
+    .rready  (axi_rready),
+    .rlast   (axi_rlast)
   );
 
   // Scoreboard state
@@ -229,6 +238,33 @@
   real packet_taken_ns = 0.0;
   real packet_follow_ns = 0.0;
 
+  // The fence waiting for its drain point, the texture requests taken since the last core reset, and
+  // what the last drain point saw. A packet that keeps the caches lets the hit probe through.
+  bit barrier_keeps = 1'b0;
+  bit fence_waiting = 1'b0;
+  longint fence_cycle = 0;
+  bit fence_in_fabric_reset = 1'b0;
+  int fences_taken = 0;
+  int fence_drains = 0;
+  longint drain_cycle = 0;
+  real drain_ns = 0.0;
+  longint drain_outstanding = 0;
+  int drain_bursts = 0;
+  int drain_ahead = 0;
+  int textures_since_reset = 0;
+
+  // A tile with a surplus ahead of a fence may leave its surplus bursts outstanding at the drain
+  // point, which the interface allows. +fence_strict holds every fence to an idle AXI port instead.
+  bit fence_strict = 1'b0;
+  bit surplus_ahead = 1'b0;
+  int drain_open [$];
+
+  // The first texture request after a core reset returns only once every burst taken at the AXI
+  // port before it was taken has ended.
+  bit reset_bursts_pending = 1'b0;
+  int reset_request = 0;
+  longint reset_bursts = 0;
+
   // traffic shaping, set by the tests
   int ready_percent = 100;
   bit ready_low = 1'b0;
@@ -308,6 +344,9 @@
       if (tex_valid === 1'b1) probe_waiting = 1'b0;
     end
 
+    // drain point of a fence, checked before a request can be taken on the same edge
+    if (fence_waiting && !lost && !quiet && req_ready === 1'b1) check_drain();
+
     // request port
     if (req_valid === 1'b1 && req_ready === 1'b1) begin
       offer_valid = 1'b0;
@@ -341,6 +380,10 @@
       probe_waiting = 1'b0;
       lenient_tiles.delete();
       lenient_lines.delete();
+      barrier_keeps = 1'b0;
+      fence_waiting = 1'b0;
+      textures_since_reset = 0;
+      reset_bursts_pending = 1'b0;
       core_resets++;
     end
 
@@ -368,7 +411,16 @@
         default: ;
       endcase
       barrier_left = expect_queue.size();
-      probe_ok = 1'b0;
+      barrier_keeps = int'(data[43:40]) == REGISTER_FENCE;
+      if (barrier_keeps) begin
+        fence_waiting = 1'b1;
+        fence_cycle = cycle;
+        fence_in_fabric_reset = arst_n !== 1'b1;
+        fences_taken++;
+        if (verbose) $display("%0.3f ns: fence taken behind %0d requests", $realtime, barrier_left);
+      end else begin
+        probe_ok = 1'b0;
+      end
       packets_taken++;
       packet_ahead = expect_queue.size();
       packet_taken_ns = $realtime;
@@ -384,6 +436,12 @@
       entry.serial = serial++;
       entry.mark = mark;
       entry.probe = probe;
+      if (textures_since_reset == 0) begin
+        reset_bursts_pending = 1'b1;
+        reset_request = entry.serial;
+        reset_bursts = env.bursts_issued;
+      end
+      textures_since_reset++;
       if (probe) begin
         probe_waiting = 1'b1;
         probe_cycle = cycle;
@@ -418,6 +476,15 @@
     entry = expect_queue.pop_front();
     if (barrier_left > 0) barrier_left--;
     quads_returned++;
+
+    // bursts from before a core reset
+    if (reset_bursts_pending && entry.serial == reset_request) begin
+      reset_bursts_pending = 1'b0;
+      if (arst_n === 1'b1 && env.bursts_ended < reset_bursts)
+        bench_fail($sformatf("request %0d, the first taken after a core reset, returned with %0d of the bursts taken before it still outstanding",
+                             entry.serial, reset_bursts - env.bursts_ended));
+    end
+
     if (entry.lenient) good = error ? data == '0 : data == entry.quad.data;
     else good = error == entry.quad.error && data == entry.quad.data;
     if (!good) begin
@@ -443,8 +510,33 @@
     last_return_cycle = cycle;
 
     // A packet taken behind this request applies once it has returned and empties the directory, so
-    // the tile is no hit after it.
-    probe_ok = !error && !before_packet;
+    // the tile is no hit after it. A fence keeps it.
+    probe_ok = !error && (!before_packet || barrier_keeps);
+  endfunction
+
+  // At the drain point of a fence every texture request before it has returned on an earlier edge,
+  // and no read is outstanding at the AXI port. Bursts from before a core reset may still be
+  // outstanding while no texture request has been taken since that reset.
+  function automatic void check_drain();
+    longint outstanding = arst_n === 1'b1 ? env.bursts_issued - env.bursts_ended : 0;
+    fence_waiting = 1'b0;
+    fence_drains++;
+    drain_cycle = cycle;
+    drain_ns = $realtime;
+    drain_outstanding = outstanding;
+    drain_bursts = env.burst_log.size();
+    drain_ahead = packet_ahead;
+    if (verbose) $display("%0.3f ns: fence drained %0d clk edges after it was taken, %0d reads outstanding", $realtime,
+                          cycle - fence_cycle, outstanding);
+    if (barrier_left > 0)
+      bench_fail($sformatf("req_ready rose %0d clk edges after a fence was taken, with %0d of the %0d texture requests before it not returned",
+                           cycle - fence_cycle, barrier_left, packet_ahead));
+    drain_open.delete();
+    for (int k = 0; k < env.burst_log.size(); k++)
+      if (env.burst_log[k].done == 0.0) drain_open.push_back(k);
+    if (outstanding > 0 && textures_since_reset > 0 && (fence_strict || !surplus_ahead))
+      bench_fail($sformatf("the drain point of a fence came %0d clk edges after it was taken, with reads outstanding at the AXI port: %0d",
+                           cycle - fence_cycle, outstanding));
   endfunction
 
   function automatic void count_lenient(int unsigned tile, int step);
@@ -631,21 +723,29 @@
   endfunction
 
   // The probe of tile 0 under the reset configuration is queued once the reset has acted, so that it is
-  // offered through the release.
-  task automatic pulse_core_reset(real length_ns, bit probe);
+  // offered through the release. A fence goes ahead of it.
+  task automatic pulse_core_reset(real length_ns, bit probe, bit fence = 1'b0);
     real start = off_edge($realtime);
     #(start - $realtime);
     if (verbose) $display("%0.3f ns: core reset for %0.3f ns", $realtime, length_ns);
     rst_n = 1'b0;
     request_queue.delete();
     wait_cycles(5);
+    if (fence) push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
     if (probe) push_texture(0, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
     #(off_edge(start + length_ns) - $realtime);
     rst_n = 1'b1;
   endtask
 
-  // A texture request is offered on the first clk edge after the release.
-  task automatic pulse_fabric_reset(real length_ns, int tile_after);
+  // A texture request is offered on the first clk edge after the release. A fence can be offered four
+  // clk cycles after the fall, or on that first edge ahead of the request. The sweep queues a fence
+  // before the reset itself.
+  localparam int FENCE_NONE = 0;
+  localparam int FENCE_BEFORE = 1;
+  localparam int FENCE_DURING = 2;
+  localparam int FENCE_AFTER = 3;
+
+  task automatic pulse_fabric_reset(real length_ns, int tile_after, int fence = FENCE_NONE);
     real start = off_edge($realtime);
     real release_time = off_edge(start + length_ns);
     #(start - $realtime);
@@ -658,8 +758,13 @@
         count_lenient(expect_queue[k].tile, 1);
       end
     end
+    if (fence == FENCE_DURING) begin
+      wait_cycles(4);
+      push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    end
     #(release_time - 1.5 * period_ns - $realtime);
     @(negedge clk);
+    if (fence == FENCE_AFTER) push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
     if (tile_after >= 0) push_texture(tile_after, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
     #(release_time - $realtime);
     arst_n = 1'b1;
@@ -1014,6 +1119,10 @@
       split_tiles(split);
       foreach (split[k]) env.build_tile(scene_main, split[k], TILE_FULL);
     end
+
+    // fences
+    for (int t = FENCE_FIRST; t < FENCE_FIRST + 56; t++) env.build_tile(scene_main, t, TILE_RANDOM);
+    env.build_tile(scene_main, FENCE_FIRST + 56, TILE_SURPLUS);
   endfunction
 
   task automatic run_directed();
@@ -1138,8 +1247,10 @@
     end
     probe_hit();
 
-    // every configuration packet empties the directory and the header cache
-    for (int number = 0; number < 16; number += 3) begin
+    // Every configuration packet but FENCE empties the directory and the header cache. Register 14 is
+    // the last one without a field.
+    for (int step = 0; step < 6; step++) begin
+      int number = step < 5 ? 3 * step : 14;
       push_texture(401, 4, 4);
       wait_idle("resident tile");
       mark = env.burst_log.size();
@@ -1205,6 +1316,177 @@
     full_queue_cases();
     fetch_ahead_cases();
     attribute_cases();
+    fence_cases();
+  endtask
+
+  // Fences (release 1.5)
+
+  task automatic await_drain(int drains, string what);
+    longint start = cycle;
+    while (fence_drains <= drains) begin
+      if (cycle - start > PROGRESS_CYCLES) bench_fail({"no drain point: ", what});
+      @(negedge clk);
+    end
+  endtask
+
+  // Reads of a tile's payload and of its header line from burst entry since onwards
+  function automatic string tile_reads(int unsigned tile, int since);
+    int fewest;
+    int most;
+    env.payload_reads(tile, since, fewest, most);
+    return $sformatf("payload words read %0d to %0d times, header line fetched %0d times", fewest, most, env.line_fetches(tile, since));
+  endfunction
+
+  // A hit on the tile of the last returned quad, offered right behind the fences given. It is
+  // taken at the drain point of the last fence and must cause no read.
+  task automatic fence_then_hit(int fences, string what);
+    int drains = fence_drains;
+    longint taken;
+    wait_idle({what, ", before the fences"});
+    if (!probe_ok) bench_fail({what, ": the last quad cannot serve as a hit"});
+    for (int k = 0; k < fences; k++) push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    push_texture(last_return.tile, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8), -1, 1'b1);
+    wait_sent(what);
+    taken = expect_queue.size() > 0 ? expect_queue[$].taken : cycle;
+    wait_idle(what);
+    wait_cycles(50);
+    if (fence_drains != drains + fences || taken != drain_cycle)
+      bench_fail($sformatf("%s: %0d drain points for %0d fences, and the hit was taken at clk edge %0d against the last drain point at %0d",
+                           what, fence_drains - drains, fences, taken, drain_cycle));
+    if (env.burst_log.size() != drain_bursts)
+      bench_fail($sformatf("%s: the hit on tile %0d caused %0d AXI reads (%s)", what, last_return.tile,
+                           env.burst_log.size() - drain_bursts, tile_reads(last_return.tile, drain_bursts)));
+  endtask
+
+  task automatic fence_cases();
+    int unsigned kept = FENCE_FIRST;
+    int unsigned valid = FENCE_FIRST + 16;
+    int unsigned fresh = FENCE_FIRST + 32;
+    int unsigned surplus = FENCE_FIRST + 56;
+    int drains;
+    int mark;
+    int start;
+    int entry;
+    int fewest;
+    int most;
+    int fences;
+    longint fence_taken;
+
+    // a tile and its header line read before a fence are used again after it
+    push_texture(kept, 2, 5);
+    wait_idle("tile before a fence");
+    drains = fence_drains;
+    push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    wait_sent("fence after a tile");
+    fence_taken = fence_cycle;
+    await_drain(drains, "fence after a tile");
+    if (drain_cycle - fence_taken != FENCE_IDLE_EDGES)
+      bench_fail($sformatf("a fence with nothing to wait for had its drain point %0d clk edges after it was taken, expected %0d",
+                           drain_cycle - fence_taken, FENCE_IDLE_EDGES));
+    mark = drain_bursts;
+    probe_hit(1'b1);
+    wait_cycles(50);
+    if (env.burst_log.size() != mark)
+      bench_fail($sformatf("tile %0d, read before a fence, caused %0d AXI reads when requested after it (%s)", kept,
+                           env.burst_log.size() - mark, tile_reads(kept, mark)));
+    push_texture(kept + 3, 6, 1);
+    wait_idle("second tile of a header line after a fence");
+    env.payload_reads(kept + 3, mark, fewest, most);
+    if (fewest < 1 || env.line_fetches(kept, mark) != 0)
+      bench_fail($sformatf("tile %0d, whose header line was read before a fence, had %s after it", kept + 3, tile_reads(kept + 3, mark)));
+
+    // a packet to register 14 right behind a fence empties both caches
+    push_texture(kept, 3, 3);
+    wait_idle("tile before a fence and a packet");
+    mark = env.burst_log.size();
+    push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    push_config(14, 40'(env.draw(STREAM_TEST)));
+    push_texture(kept, 4, 4);
+    wait_idle("request after a fence and a packet");
+    env.payload_reads(kept, mark, fewest, most);
+    if (fewest < 1 || env.line_fetches(kept, mark) < 1)
+      bench_fail($sformatf("tile %0d was not fetched again after a fence and a packet to register 14 (%s)", kept, tile_reads(kept, mark)));
+
+    // back-to-back fences and a hit behind them, then one fence and a hit in the next cycle
+    fence_then_hit(2, "two fences and a hit");
+    if (drain_cycle - fence_cycle != FENCE_IDLE_EDGES)
+      bench_fail($sformatf("the second of two fences had its drain point %0d clk edges after it was taken, expected %0d",
+                           drain_cycle - fence_cycle, FENCE_IDLE_EDGES));
+    fence_then_hit(1, "a fence and a hit");
+
+    // A fence behind a full queue whose last tiles fetch the next header line ahead. Behind the fence a
+    // hit on one of those tiles and a tile of that line must read nothing again.
+    push_quadrants(valid);
+    wait_idle("fence behind a full queue, tile made valid");
+    hold_texels();
+    start = requests_taken;
+    mark = env.burst_log.size();
+    drains = fence_drains;
+    fences = fences_taken;
+    push_run(valid, QUEUE_ENTRIES + OUTPUT_QUADS - 8);
+    push_run(fresh, 4);
+    push_run(fresh + 1, 4);
+    push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    push_run(valid, 8);
+    push_texture(fresh, 5, 5);
+    push_run(fresh + 9, 2);
+    begin
+      longint begun = cycle;
+      while (fences_taken == fences && cycle - begun < 4000) @(negedge clk);
+    end
+    wait_cycles(100);
+    if (requests_taken - start != QUEUE_ENTRIES + OUTPUT_QUADS + 1 || packet_ahead != QUEUE_ENTRIES + OUTPUT_QUADS || !fence_waiting)
+      bench_fail($sformatf("fence behind a full queue: %0d taken with tex_ready at 0 and %0d requests ahead of the fence, expected %0d and %0d",
+                           requests_taken - start, packet_ahead, QUEUE_ENTRIES + OUTPUT_QUADS + 1, QUEUE_ENTRIES + OUTPUT_QUADS));
+    ready_low = 1'b0;
+    await_drain(drains, "fence behind a full queue");
+    if (env.line_fetches(fresh + 8, mark) != 1)
+      bench_fail($sformatf("fence behind a full queue: the header line of tiles %0d to %0d was fetched %0d times before the fence, so the case cannot show that the fence keeps it",
+                           fresh + 8, fresh + 15, env.line_fetches(fresh + 8, mark)));
+    mark = drain_bursts;
+    wait_idle("after a fence behind a full queue");
+    env.payload_reads(fresh + 9, mark, fewest, most);
+    if (fewest < 1 || env.line_fetches(fresh + 8, mark) != 0)
+      bench_fail($sformatf("after a fence behind a full queue, tile %0d, whose header line was fetched ahead before the fence, had %s", fresh + 9,
+                           tile_reads(fresh + 9, mark)));
+    env.payload_reads(fresh, mark, fewest, most);
+    if (most != 0 || env.line_fetches(fresh, mark) != 0)
+      bench_fail($sformatf("after a fence behind a full queue, tile %0d, decoded before the fence, had %s", fresh, tile_reads(fresh, mark)));
+    probe_hit(1'b1);
+
+    // The surplus of a tile is fetched after the words that its decode reads. The memory holds the
+    // last surplus burst back 3 us, so the tile can return before it, but the fence behind the tile
+    // must wait for it.
+    env.slow_low = env.quadrant_address(env.applied, surplus, 3) + 40'd256;
+    env.slow_high = env.slow_low + 40'd16;
+    env.slow_ns = 3000.0;
+    mark = env.burst_log.size();
+    drains = fence_drains;
+    surplus_ahead = 1'b1;
+    push_quadrants(surplus);
+    push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    push_texture(surplus, 2, 2);
+    await_slow_burst(mark, "fence behind a surplus", entry);
+    await_drain(drains, "fence behind a surplus");
+    if (fence_strict && (env.burst_log[entry].done == 0.0 || env.burst_log[entry].done >= drain_ns))
+      bench_fail($sformatf("fence behind a surplus: drain point at %0.3f ns, before the last surplus beat", drain_ns));
+
+    // Without +fence_strict, reads may be outstanding at the drain point only for the surplus tile,
+    // and they must still end.
+    foreach (drain_open[k]) begin
+      bit [39:0] address = env.burst_log[drain_open[k]].address;
+      if (address < env.quadrant_address(env.applied, surplus, 0) || address >= env.quadrant_address(env.applied, surplus, 3) + 40'd272)
+        bench_fail($sformatf("fence behind a surplus: a read of 0x%0h, outside the surplus tile, was outstanding at the drain point", address));
+    end
+    wait_idle("fence behind a surplus");
+    while (env.burst_log[entry].done == 0.0) begin
+      if ($realtime > drain_ns + 10000.0) bench_fail("fence behind a surplus: the held surplus burst never ended");
+      @(negedge clk);
+    end
+    if (verbose) $display("fence behind a surplus: %0d reads outstanding at the drain point, the last surplus beat %0.3f ns after it",
+                          drain_open.size(), env.burst_log[entry].done - drain_ns);
+    surplus_ahead = 1'b0;
+    env.slow_high = '0;
   endtask
 
   // Full queues with tex_ready held at 0, each followed by a hit into the empty queue
@@ -1736,6 +2018,11 @@
     env.build_tile(scene_main, 20496, TILE_HALF);
     env.build_tile(scene_main, 20512, TILE_HALF);
     for (int t = RESET_ATTRIBUTE_FIRST; t < RESET_ATTRIBUTE_FIRST + 48; t++) env.build_tile(scene_main, t, TILE_RANDOM);
+    for (int t = RESET_FENCE_FIRST; t < RESET_FENCE_FIRST + 32; t++) env.build_tile(scene_main, t, TILE_RANDOM);
+
+    // Tile 24 under the reset configuration decodes the quadrants of tile 0, whose width codes need
+    // four units, from a header of its own with exactly that length, so that it fetches no surplus.
+    for (int k = 0; k < 8; k++) env.write_byte(env.header_address('0, 24) + 40'(k), k < 4 ? 8'd4 : 8'(env.draw(STREAM_DATA)));
     push_scene(scene_main);
     push_attributes(SWEEP_ATTRIBUTES[0]);
     wait_idle("reset sweep configuration");
@@ -1743,10 +2030,16 @@
       int unsigned first = 8192 + 24 * k;
       int unsigned decoded = 16384 + 8 * k;
       int mark;
+      int settled;
       int fewest;
       int most;
       longint start;
       bit barrier = fabric ? k % 4 == 3 : k % 2 == 1;
+      // Steps 1, 5 and 6 of every eight of the fabric sweep queue a fence behind the fill, offer one
+      // during the reset or offer one on the first edge after it. Every fourth core step offers one
+      // through the release, ahead of tile 0.
+      int fence = !fabric ? FENCE_NONE : k % 8 == 1 ? FENCE_BEFORE : k % 8 == 5 ? FENCE_DURING : k % 8 == 6 ? FENCE_AFTER : FENCE_NONE;
+      bit fence_through = !fabric && k % 4 == 0;
       bit aclk_steps = fabric ? k < 80 : k >= 96;
       int offset = fabric ? (k < 80 ? k : k - 80) : (k < 96 ? k : k - 96);
 
@@ -1760,6 +2053,7 @@
       push_texture(first + 8, 3, 3);
       push_texture(first + 16, 4, 4);
       if (barrier) push_config(3, 40'(env.applied.quant_mode));
+      if (fence == FENCE_BEFORE) push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
       env.watch(env.quadrant_address(env.applied, first, 0), env.quadrant_address(env.applied, first + 1, 0));
       start = cycle;
       while (env.watch_beats == 0) begin
@@ -1778,16 +2072,19 @@
 
       // the reset
       if (fabric) begin
-        pulse_fabric_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 12288 + 8 * k);
+        pulse_fabric_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 12288 + 8 * k, fence);
       end else begin
-        pulse_core_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 1'b1);
+        pulse_core_reset(k % 2 == 1 ? RESET_NS : RESET_NS + env.below(STREAM_TEST, 160), 1'b1, fence_through);
         wait_cycles(4);
         push_scene(scene_main);
         if (k % 2 == 0) push_attributes(SWEEP_ATTRIBUTES[(k / 2) % 6]);
       end
       wait_idle("after the reset");
+      if (fence != FENCE_NONE && fence_in_fabric_reset != (fence == FENCE_DURING))
+        bench_fail($sformatf("fabric reset sweep step %0d: the fence was %0staken during the fabric reset", k, fence_in_fabric_reset ? "" : "not "));
 
-      // the same tiles again
+      // the same tiles again. A tile that a fence waited for across the reset is kept if it decoded.
+      settled = env.burst_log.size();
       if (fabric) push_quadrants(decoded);
       push_quadrants(first);
       push_texture(first + 8, 5, 5);
@@ -1795,14 +2092,124 @@
       if (fabric && !barrier) begin
         env.payload_reads(decoded, mark, fewest, most);
         if (most != 0) bench_fail($sformatf("tile %0d, decoded before the fabric reset, was fetched again", decoded));
-        if (errored_tiles.exists(first)) begin
-          env.payload_reads(first, mark, fewest, most);
-          if (fewest < 1) bench_fail($sformatf("tile %0d, which completed with an error, was not fetched again", first));
-        end
+        env.payload_reads(first, errored_tiles.exists(first) ? mark : settled, fewest, most);
+        if (errored_tiles.exists(first) && fewest < 1) bench_fail($sformatf("tile %0d, which completed with an error, was not fetched again", first));
+        if (!errored_tiles.exists(first) && fence != FENCE_NONE && most != 0)
+          bench_fail($sformatf("tile %0d, which decoded while a fence waited across a fabric reset, was fetched again", first));
       end
     end
     reset_full_queue(fabric);
     attribute_reset(fabric);
+    if (fabric) fabric_reset_fences();
+    else core_reset_fences();
+  endtask
+
+  // First entry from since onwards of a burst that starts in the slow range, once it has been taken
+  task automatic await_slow_burst(int since, string what, output int entry);
+    longint start = cycle;
+    entry = -1;
+    while (entry < 0) begin
+      if (cycle - start > PROGRESS_CYCLES) bench_fail({what, ": the slow burst was not issued"});
+      @(negedge clk);
+      for (int k = since; k < env.burst_log.size() && entry < 0; k++)
+        if (env.burst_log[k].address >= env.slow_low && env.burst_log[k].address < env.slow_high) entry = k;
+    end
+  endtask
+
+  // Fences after a core reset, while the header line fetch of a lost request is held 2 us at the AXI
+  // port. Tile 24 under the reset configuration is decoded first, and the request after the reset
+  // asks for it again. The directory was cleared, so it must miss and return only after that fetch.
+  task automatic core_reset_fences();
+    string what = "fence after a core reset";
+    int drains;
+    int entry;
+    int mark;
+    pulse_core_reset(RESET_NS, 1'b0);
+    push_texture(24, 5, 2);
+    wait_idle({what, ", tile 24 made valid"});
+    env.slow_low = env.header_address(env.applied, 16);
+    env.slow_high = env.slow_low + 40'd64;
+    env.slow_ns = 2000.0;
+    push_texture(16, 3, 3);
+    await_slow_burst(env.burst_log.size(), what, entry);
+
+    // the reset, with a fence offered through the release, then tile 24 and a fence behind it
+    drains = fence_drains;
+    pulse_core_reset(RESET_NS, 1'b0, 1'b1);
+    mark = env.burst_log.size();
+    push_texture(24, 1, 6);
+    push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+    await_drain(drains, what);
+    if (drain_outstanding == 0 || (env.burst_log[entry].done > 0.0 && env.burst_log[entry].done <= drain_ns))
+      bench_fail($sformatf("%s: the fence drained at %0.3f ns with %0d reads outstanding, so it waited for the burst from before the reset, which ended at %0.3f ns",
+                           what, drain_ns, drain_outstanding, env.burst_log[entry].done));
+    if (drain_cycle - fence_cycle != FENCE_IDLE_EDGES)
+      bench_fail($sformatf("%s: the drain point came %0d clk edges after the fence was taken, expected %0d", what, drain_cycle - fence_cycle,
+                           FENCE_IDLE_EDGES));
+    wait_sent({what, " and tile 24"});
+    if (env.burst_log[entry].done > 0.0 && env.burst_log[entry].done <= packet_follow_ns)
+      bench_fail($sformatf("%s: the burst from before the reset ended at %0.3f ns, before tile 24 was requested at %0.3f ns", what,
+                           env.burst_log[entry].done, packet_follow_ns));
+    await_drain(drains + 1, {what, " and tile 24"});
+    wait_idle({what, " and tile 24"});
+    env.slow_high = '0;
+    if (env.reads_of(env.header_address(env.applied, 24), mark) < 1)
+      bench_fail({what, ": tile 24, decoded before the core reset, was not fetched again after it"});
+    probe_hit(1'b1);
+  endtask
+
+  // Fences across a fabric reset that cuts a fill held 2 us at the AXI port: one taken during the
+  // reset, which waits for the cut tile and keeps the tile decoded before, then one on the first edge
+  // after a fabric reset with nothing waiting, which drains at once and keeps every tile.
+  task automatic fabric_reset_fences();
+    int unsigned decoded = RESET_FENCE_FIRST + 16;
+    int unsigned cut = RESET_FENCE_FIRST + 24;
+    string what = "fence during a fabric reset";
+    int drains;
+    int entry;
+    int mark;
+    int fewest;
+    int most;
+    push_quadrants(decoded);
+    wait_idle({what, ", tile made valid"});
+    env.slow_low = env.quadrant_address(env.applied, cut, 0);
+    env.slow_high = env.quadrant_address(env.applied, cut + 1, 0);
+    env.slow_ns = 2000.0;
+    push_quadrants(cut);
+    await_slow_burst(env.burst_log.size(), what, entry);
+    drains = fence_drains;
+    pulse_fabric_reset(RESET_NS, -1, FENCE_DURING);
+    await_drain(drains, what);
+    if (!fence_in_fabric_reset || drain_ahead != 4)
+      bench_fail($sformatf("%s: the fence was taken %s the reset with %0d requests ahead, expected during it and 4", what,
+                           fence_in_fabric_reset ? "during" : "outside", drain_ahead));
+    wait_idle(what);
+    env.slow_high = '0;
+    mark = env.burst_log.size();
+    push_quadrants(decoded);
+    push_quadrants(cut);
+    wait_idle({what, ", tiles again"});
+    env.payload_reads(decoded, mark, fewest, most);
+    if (most != 0) bench_fail($sformatf("%s: tile %0d, decoded before, had %s", what, decoded, tile_reads(decoded, mark)));
+    env.payload_reads(cut, mark, fewest, most);
+    if (errored_tiles.exists(cut) ? fewest < 1 : most != 0)
+      bench_fail($sformatf("%s: tile %0d, %s, had %s", what, cut, errored_tiles.exists(cut) ? "cut by the reset" : "decoded", tile_reads(cut, mark)));
+
+    // a fence on the first edge after a fabric reset, then a hit
+    what = "fence after a fabric reset";
+    push_texture(decoded, 1, 2);
+    wait_idle({what, ", tile made valid"});
+    drains = fence_drains;
+    pulse_fabric_reset(RESET_NS, -1, FENCE_AFTER);
+    await_drain(drains, what);
+    if (fence_in_fabric_reset || drain_cycle - fence_cycle != FENCE_IDLE_EDGES)
+      bench_fail($sformatf("%s: the drain point came %0d clk edges after the fence was taken, expected %0d", what, drain_cycle - fence_cycle,
+                           FENCE_IDLE_EDGES));
+    mark = drain_bursts;
+    probe_hit(1'b1);
+    wait_cycles(50);
+    if (env.burst_log.size() != mark)
+      bench_fail($sformatf("%s: the hit on tile %0d caused %0d AXI reads (%s)", what, decoded, env.burst_log.size() - mark, tile_reads(decoded, mark)));
   endtask
 
   // A reset while read addresses queue in the block behind a slow arready, under a value that is
@@ -2000,6 +2407,7 @@
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     verbose = $test$plusargs("verbose");
+    fence_strict = $test$plusargs("fence_strict");
     env.seed_random(seed);
     make_scenes();
     $display("fbcd_tb: test %s, seed %0d", test, seed);
@@ -2033,6 +2441,7 @@
              requests_taken, requests_lost, quads_returned, error_quads, lenient_errors);
     $display("fbcd_tb: %0d hit probes, %0d core and %0d fabric resets, %0d bursts with %0d read attribute values, %0d beats, %0d clk cycles of %0.3f ns",
              probes, core_resets, fabric_resets, env.burst_log.size(), env.attribute_values(), env.beats_total, cycle, period_ns);
+    $display("fbcd_tb: %0d fences taken, %0d drained", fences_taken, fence_drains);
     $display("BENCH PASS");
     $finish;
   end
diff -ruN a/tb/fbcd_tb_pkg.sv b/tb/fbcd_tb_pkg.sv
--- a/tb/fbcd_tb_pkg.sv
+++ b/tb/fbcd_tb_pkg.sv
@@ -188,6 +188,11 @@
     int watch_beats = 0;
     longint beats_total = 0;
 
+    // Read addresses taken and last beats delivered at the AXI port, counted by the monitor. A fabric
+    // reset loses every burst in flight, so it counts them as ended.
+    longint bursts_issued = 0;
+    longint bursts_ended = 0;
+
     function void watch(bit [39:0] low, bit [39:0] high);
       watch_low = low;
       watch_high = high;
