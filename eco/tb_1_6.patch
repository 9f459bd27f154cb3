diff -ruN a/tb/fbcd_axi_monitor.sv b/tb/fbcd_axi_monitor.sv
--- a/tb/fbcd_axi_monitor.sv
+++ b/tb/fbcd_axi_monitor.sv
@@ -61,6 +61,11 @@
       assert (rready === 1'b1 && !$isunknown(arvalid))
       else bench_fail("axi_rready is not 1, or axi_arvalid is unknown, outside fabric reset");
 
+    // no read of a request ahead of a fence once it has drained
+    if (arst_n === 1'b1 && arvalid === 1'b1 && !stalled && env.reads_closed)
+      bench_fail($sformatf("read burst at %010x was offered %0.3f ns after the drain point of a fence, before any texture request behind the fence was taken",
+                           araddr, $realtime - env.closed_ns));
+
     // address held until taken
     if (!stalled) begin
       expected_attributes = env.attributes_in_force;
diff -ruN a/tb/fbcd_tb.sv b/tb/fbcd_tb.sv
--- a/tb/fbcd_tb.sv
+++ b/tb/fbcd_tb.sv
@@ -18,6 +18,16 @@
   localparam bit [10:0] SWEEP_ATTRIBUTES [6] = '{11'h000, 11'h555, 11'h2aa, 11'h7ff, 11'h1c3, 11'h63c};
   localparam int unsigned FENCE_FIRST = 1408;
   localparam int unsigned RESET_FENCE_FIRST = 28672;
+  localparam int unsigned DRAIN_FIRST = 1472;
+  localparam int unsigned SURPLUS_ATTRIBUTE_FIRST = 1536;
+
+  // The memory holds axi_arready low this long after every address in the drain cases, so that a
+  // tile's later bursts still wait in the block when its lanes finish.
+  localparam int SLOW_ARREADY_CYCLES = 40;
+
+  // Fences after groups of random traffic. They are drawn from a stream of their own, so that the
+  // texture requests and other packets drawn stay those of release 1.5.
+  localparam int TRAFFIC_FENCE_PERCENT = 3;
 
   // FENCE is register 15 from release 1.5 on. A fence with nothing to wait for is applied when it
   // reaches the port register, so req_ready is 1 again on the second edge after its transfer.
@@ -248,17 +258,10 @@
   int fence_drains = 0;
   longint drain_cycle = 0;
   real drain_ns = 0.0;
-  longint drain_outstanding = 0;
   int drain_bursts = 0;
   int drain_ahead = 0;
   int textures_since_reset = 0;
 
-  // A tile with a surplus ahead of a fence may leave its surplus bursts outstanding at the drain
-  // point, which the interface allows. +fence_strict holds every fence to an idle AXI port instead.
-  bit fence_strict = 1'b0;
-  bit surplus_ahead = 1'b0;
-  int drain_open [$];
-
   // The first texture request after a core reset returns only once every burst taken at the AXI
   // port before it was taken has ended.
   bit reset_bursts_pending = 1'b0;
@@ -277,6 +280,7 @@
   int probes = 0;
   expect_t last_return;
   longint last_return_cycle = 0;
+  real last_return_ns = 0.0;
   bit errored_tiles [int unsigned];
 
   // Tiles and header lines whose fetch a fabric reset may have cut. These are the tiles waiting when
@@ -350,6 +354,7 @@
     // request port
     if (req_valid === 1'b1 && req_ready === 1'b1) begin
       offer_valid = 1'b0;
+      if (req_kind === 1'b0) env.reads_closed = 1'b0;
       requests_taken++;
       if (lost) requests_lost++;
       else if (!quiet) take_request(req_kind, req_data, offer.probe, offer.mark);
@@ -508,6 +513,7 @@
     last_return = entry;
     last_return.quad.error = error;
     last_return_cycle = cycle;
+    last_return_ns = $realtime;
 
     // A packet taken behind this request applies once it has returned and empties the directory, so
     // the tile is no hit after it. A fence keeps it.
@@ -515,15 +521,17 @@
   endfunction
 
   // At the drain point of a fence every texture request before it has returned on an earlier edge,
-  // and no read is outstanding at the AXI port. Bursts from before a core reset may still be
-  // outstanding while no texture request has been taken since that reset.
+  // no read is outstanding at the AXI port and no read address is offered. That includes the surplus
+  // of a tile, the rest of a tile whose lanes found an error early and, after a core reset, the bursts
+  // that the fabric finishes from before it. No read address may follow until a texture request
+  // behind the fence is taken.
   function automatic void check_drain();
     longint outstanding = arst_n === 1'b1 ? env.bursts_issued - env.bursts_ended : 0;
+    bit offered = arst_n === 1'b1 && axi_arvalid === 1'b1;
     fence_waiting = 1'b0;
     fence_drains++;
     drain_cycle = cycle;
     drain_ns = $realtime;
-    drain_outstanding = outstanding;
     drain_bursts = env.burst_log.size();
     drain_ahead = packet_ahead;
     if (verbose) $display("%0.3f ns: fence drained %0d clk edges after it was taken, %0d reads outstanding", $realtime,
@@ -531,12 +539,14 @@
     if (barrier_left > 0)
       bench_fail($sformatf("req_ready rose %0d clk edges after a fence was taken, with %0d of the %0d texture requests before it not returned",
                            cycle - fence_cycle, barrier_left, packet_ahead));
-    drain_open.delete();
-    for (int k = 0; k < env.burst_log.size(); k++)
-      if (env.burst_log[k].done == 0.0) drain_open.push_back(k);
-    if (outstanding > 0 && textures_since_reset > 0 && (fence_strict || !surplus_ahead))
+    if (outstanding > 0)
       bench_fail($sformatf("the drain point of a fence came %0d clk edges after it was taken, with reads outstanding at the AXI port: %0d",
                            cycle - fence_cycle, outstanding));
+    if (offered)
+      bench_fail($sformatf("the drain point of a fence came %0d clk edges after it was taken, with the read address %010x offered at the AXI port",
+                           cycle - fence_cycle, axi_araddr));
+    env.reads_closed = 1'b1;
+    env.closed_ns = $realtime;
   endfunction
 
   function automatic void count_lenient(int unsigned tile, int step);
@@ -927,6 +937,148 @@
       bench_fail($sformatf("whole tiles: only %0d header lines were fetched inside the window", window_lines));
     if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
       bench_fail($sformatf("whole-tile rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
+
+    // The header port's timing runs here too, since the bench list has no room for a run of its own.
+    run_header_port();
+  endtask
+
+  // A tile whose quadrants need exactly the given numbers of words, with the width codes spread at
+  // random. A sum of widths from 8 * units - 11 to 8 * units - 4 fills the last word.
+  function automatic void build_exact_tile(scene_t scene, int unsigned tile, int lengths [4]);
+    bit [63:0] header;
+    for (int q = 0; q < 4; q++) begin
+      logic [15:0][3:0] widths = '0;
+      logic [271:0][7:0] bytes;
+      int units;
+      int low = 8 * lengths[q] - 11 < 0 ? 0 : 8 * lengths[q] - 11;
+      int high = 8 * lengths[q] - 4 > 128 ? 128 : 8 * lengths[q] - 4;
+      int total = low + env.below(STREAM_DATA, high - low + 1);
+      while (total > 0) begin
+        int k = env.below(STREAM_DATA, 16);
+        if (widths[k] < 8) begin
+          widths[k] = widths[k] + 1;
+          total--;
+        end
+      end
+      random_quadrant(widths, env.draw(STREAM_DATA), bytes, units);
+      if (units != lengths[q]) bench_fail($sformatf("tile %0d quadrant %0d needs %0d words, not %0d", tile, q, units, lengths[q]));
+      for (int k = 16 * units; k < 272; k++) bytes[k] = 8'(env.draw(STREAM_DATA));
+      env.write_bytes(env.quadrant_address(scene, tile, q), bytes, 16 * lengths[q]);
+      header[8*q +: 8] = 8'(lengths[q]);
+      header[32 + 8*q +: 8] = 8'(env.draw(STREAM_DATA));
+    end
+    for (int k = 0; k < 8; k++) env.write_byte(env.header_address(scene, tile) + 40'(k), header[8*k +: 8]);
+  endfunction
+
+  // Header reads against dense jobs. Two neighbouring quadrants of each tile hold 17 words with width
+  // codes at or near 8, so their lanes need a word about every four cycles for the whole job, and the
+  // other two hold one word. Every other tile is requested, so the lookups reach a new header line every
+  // fourth tile and its words are read from staging while the lanes decode. Each tile must return its
+  // first quad exactly 64 cycles after the tile before.
+  // The memory latency is 110 ns, so that the payload words arrive only just before they are needed.
+  // A header read that takes the staging read port ahead of them then delays a lane, whereas at 100 ns
+  // or less it costs nothing. From about 114 ns the tiles are late on their own. +latency_ns=N sets
+  // another latency.
+  task automatic run_header_port();
+    scene_t scene;
+    int tiles = 320;
+    int late = 0;
+    longint longest = 64;
+    real saved_latency = env.axi_latency_ns;
+    scene.header_base = 40'h68_0000_0000;
+    scene.payload_base = 40'h78_0000_0000;
+    scene.tile_pitch = 10'd17;
+    scene.quant_mode = 2'd2;
+    for (int t = 0; t < tiles; t++) begin
+      int lengths [4] = '{1, 1, 1, 1};
+      lengths[t % 4] = 17;
+      lengths[(t + 1) % 4] = 17;
+      build_exact_tile(scene, 2 * t, lengths);
+    end
+    env.axi_latency_ns = 110.0;
+    void'($value$plusargs("latency_ns=%f", env.axi_latency_ns));
+    push_scene(scene);
+    wait_idle("header port configuration");
+    mark_cycle.delete();
+
+    for (int t = 0; t < tiles; t++) begin
+      while (request_queue.size() > 64) @(negedge clk);
+      push_quadrants(2 * t, t);
+    end
+    wait_idle("header port");
+    env.axi_latency_ns = saved_latency;
+
+    for (int t = 1; t < tiles; t++) begin
+      longint interval = mark_cycle[t] - mark_cycle[t - 1];
+      if (interval != 64) late++;
+      if (interval > longest) longest = interval;
+      if (interval != 64 && verbose) $display("header port: tile %0d returned %0d clk cycles after the one before", 2 * t, interval);
+    end
+    $display("header port: %0d tiles, %0d returned other than 64 clk cycles after the one before, up to %0d", tiles, late, longest);
+    if (late > 0)
+      bench_fail($sformatf("header port: %0d of %0d tiles returned other than 64 clk cycles after the one before, up to %0d",
+                           late, tiles - 1, longest));
+  endtask
+
+  // SLVERR on the first word of a lane's next job. In a stream of 2:1 tiles, every third tile has an
+  // SLVERR beat on the first word of one quadrant, so a lane often holds that word in its spare
+  // register while it still decodes the tile before. The tile before must decode cleanly and the
+  // errored tile must return tex_error.
+  task automatic run_error_next_job();
+    scene_t scene;
+    int tiles = 48;
+    int errors = 0;
+    scene.header_base = 40'hc0_0000_0000;
+    scene.payload_base = 40'hd0_0000_0000;
+    scene.tile_pitch = 10'd8;
+    scene.quant_mode = 2'd1;
+    for (int t = 0; t < tiles; t++) env.build_tile(scene, t, TILE_HALF);
+    push_scene(scene);
+    wait_idle("error next job configuration");
+
+    for (int t = 1; t < tiles; t += 3) begin
+      bit [39:0] base = env.quadrant_address(scene, t, t % 4);
+      env.error_windows.push_back('{base, base + 40'h10, 2'd2});
+      errors++;
+    end
+    for (int t = 0; t < tiles; t++) begin
+      while (request_queue.size() > 64) @(negedge clk);
+      push_quadrants(t);
+    end
+    wait_idle("error next job");
+    env.error_windows.delete();
+    $display("error next job: %0d tiles, %0d with an error on a quadrant's first word", tiles, errors);
+  endtask
+
+  // Extent keys that repeat. A 68-word tile, a 60-word tile and a 16-word tile, every width 0, so
+  // that the third reserves at the first one's start word, 128 words on, while the first one's later
+  // rounds are still in the ring. Releases 1.4 to 1.6 then stop returning quads, so this test is not
+  // in the bench list.
+  function automatic void build_lengths(scene_t scene, int unsigned tile, int l0, int l1, int l2, int l3);
+    bit [63:0] header;
+    int lengths [4] = '{l0, l1, l2, l3};
+    for (int q = 0; q < 4; q++) begin
+      bit [39:0] base = env.quadrant_address(scene, tile, q);
+      for (int k = 0; k < 272; k++) env.write_byte(base + 40'(k), k < 8 ? 8'd0 : 8'(env.draw(STREAM_DATA)));
+      header[8*q +: 8] = 8'(lengths[q]);
+      header[32 + 8*q +: 8] = 8'(env.draw(STREAM_DATA));
+    end
+    for (int k = 0; k < 8; k++) env.write_byte(env.header_address(scene, tile) + 40'(k), header[8*k +: 8]);
+  endfunction
+
+  task automatic run_ring_alias();
+    env.build_tile(scene_main, 3500, TILE_SURPLUS);
+    build_lengths(scene_main, 3501, 15, 15, 15, 15);
+    build_lengths(scene_main, 3502, 13, 1, 1, 1);
+    for (int k = 3503; k < 3520; k++) env.build_tile(scene_main, k, TILE_RANDOM);
+    push_scene(scene_main);
+    wait_idle("extent keys configuration");
+    for (int k = 3488; k < 3530; k += 8) push_texture(k + 7, 0, 0);
+    wait_idle("extent keys, header lines");
+    wait_cycles(600);
+    for (int k = 3500; k < 3510; k++) push_quadrants(k);
+    push_config(REGISTER_FENCE, 40'd0);
+    wait_idle("extent keys");
   endtask
 
   // Random traffic: hits, misses, hits behind misses, backpressure and configuration packets
@@ -993,6 +1145,7 @@
         recent[env.below(STREAM_TEST, 4)] = tile;
         repeat (count) push_texture(tile, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
         sent += count;
+        if (env.chance(STREAM_FENCE, TRAFFIC_FENCE_PERCENT)) push_config(REGISTER_FENCE, 40'(env.draw(STREAM_FENCE)));
       end
     end
     wait_idle("traffic");
@@ -1122,7 +1275,28 @@
 
     // fences
     for (int t = FENCE_FIRST; t < FENCE_FIRST + 56; t++) env.build_tile(scene_main, t, TILE_RANDOM);
+    build_drain_tiles();
+  endfunction
+
+  // Tiles whose lanes finish while reads of the tile are still to come: surplus tiles, and tiles of
+  // 17-unit quadrants that all their words need, made early error tiles by an error window
+  function automatic void build_drain_tiles();
     env.build_tile(scene_main, FENCE_FIRST + 56, TILE_SURPLUS);
+    env.build_tile(scene_main, DRAIN_FIRST, TILE_SURPLUS);
+    env.build_tile(scene_main, DRAIN_FIRST + 1, TILE_FULL);
+    env.build_tile(scene_main, DRAIN_FIRST + 2, TILE_SURPLUS);
+    env.build_tile(scene_main, DRAIN_FIRST + 3, TILE_FULL);
+    env.build_tile(scene_main, DRAIN_FIRST + 4, TILE_RANDOM);
+    env.build_tile(scene_main, SURPLUS_ATTRIBUTE_FIRST, TILE_SURPLUS);
+    env.build_tile(scene_main, SURPLUS_ATTRIBUTE_FIRST + 1, TILE_RANDOM);
+  endfunction
+
+  // An SLVERR on the first word of every quadrant, so that each lane finds the error at once
+  function automatic void early_errors(scene_t scene, int unsigned tile);
+    for (int q = 0; q < 4; q++) begin
+      bit [39:0] base = env.quadrant_address(scene, tile, q);
+      env.error_windows.push_back('{base, base + 40'd16, 2'd2});
+    end
   endfunction
 
   task automatic run_directed();
@@ -1317,6 +1491,8 @@
     fetch_ahead_cases();
     attribute_cases();
     fence_cases();
+    fence_drain_cases();
+    surplus_attribute_case();
   endtask
 
   // Fences (release 1.5)
@@ -1362,11 +1538,9 @@
     int unsigned kept = FENCE_FIRST;
     int unsigned valid = FENCE_FIRST + 16;
     int unsigned fresh = FENCE_FIRST + 32;
-    int unsigned surplus = FENCE_FIRST + 56;
     int drains;
     int mark;
     int start;
-    int entry;
     int fewest;
     int most;
     int fences;
@@ -1453,40 +1627,163 @@
     if (most != 0 || env.line_fetches(fresh, mark) != 0)
       bench_fail($sformatf("after a fence behind a full queue, tile %0d, decoded before the fence, had %s", fresh, tile_reads(fresh, mark)));
     probe_hit(1'b1);
+  endtask
+
+  // Fences behind tiles that return while reads of theirs are still to come (release 1.6)
 
-    // The surplus of a tile is fetched after the words that its decode reads. The memory holds the
-    // last surplus burst back 3 us, so the tile can return before it, but the fence behind the tile
-    // must wait for it.
+  task automatic fence_drain_cases();
+    int unsigned surplus = FENCE_FIRST + 56;
+    string what = "fence behind a held surplus burst";
+    int drains;
+    int mark;
+    int entry;
+
+    // The memory holds the last surplus burst of a tile back 3 us, so the tile returns long before
+    // it, and the fence behind the tile drains only after its last beat.
     env.slow_low = env.quadrant_address(env.applied, surplus, 3) + 40'd256;
     env.slow_high = env.slow_low + 40'd16;
     env.slow_ns = 3000.0;
     mark = env.burst_log.size();
     drains = fence_drains;
-    surplus_ahead = 1'b1;
     push_quadrants(surplus);
     push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
     push_texture(surplus, 2, 2);
-    await_slow_burst(mark, "fence behind a surplus", entry);
-    await_drain(drains, "fence behind a surplus");
-    if (fence_strict && (env.burst_log[entry].done == 0.0 || env.burst_log[entry].done >= drain_ns))
-      bench_fail($sformatf("fence behind a surplus: drain point at %0.3f ns, before the last surplus beat", drain_ns));
-
-    // Without +fence_strict, reads may be outstanding at the drain point only for the surplus tile,
-    // and they must still end.
-    foreach (drain_open[k]) begin
-      bit [39:0] address = env.burst_log[drain_open[k]].address;
-      if (address < env.quadrant_address(env.applied, surplus, 0) || address >= env.quadrant_address(env.applied, surplus, 3) + 40'd272)
-        bench_fail($sformatf("fence behind a surplus: a read of 0x%0h, outside the surplus tile, was outstanding at the drain point", address));
-    end
-    wait_idle("fence behind a surplus");
+    await_slow_burst(mark, what, entry);
+    await_drain(drains, what);
+    if (env.burst_log[entry].done == 0.0 || env.burst_log[entry].done >= drain_ns)
+      bench_fail($sformatf("%s: drain point at %0.3f ns, before the last surplus beat", what, drain_ns));
+    if (env.burst_log[entry].done - last_return_ns < 1000.0)
+      bench_fail($sformatf("%s: the tile returned only %0.3f ns before its last surplus beat, so the case cannot show the wait", what,
+                           env.burst_log[entry].done - last_return_ns));
+    wait_idle(what);
     while (env.burst_log[entry].done == 0.0) begin
-      if ($realtime > drain_ns + 10000.0) bench_fail("fence behind a surplus: the held surplus burst never ended");
+      if ($realtime > drain_ns + 10000.0) bench_fail({what, ": the held surplus burst never ended"});
       @(negedge clk);
     end
-    if (verbose) $display("fence behind a surplus: %0d reads outstanding at the drain point, the last surplus beat %0.3f ns after it",
-                          drain_open.size(), env.burst_log[entry].done - drain_ns);
-    surplus_ahead = 1'b0;
     env.slow_high = '0;
+
+    // A surplus tile, an early error tile, and both behind a third tile, with a slave that holds
+    // axi_arready low after every address, so that their later bursts still wait in the block when
+    // they return. No request follows the fence for 300 cycles, so that the monitor sees any read
+    // issued after the drain point.
+    env.axi_arready_hold = SLOW_ARREADY_CYCLES;
+    for (int variant = 0; variant < 3; variant++) begin
+      int unsigned tiles [$];
+      int entries [$];
+      int later = 0;
+      real returned_ns;
+      case (variant)
+        0: begin
+          what = "fence behind a surplus tile with slow arready";
+          tiles.push_back(DRAIN_FIRST);
+        end
+        1: begin
+          what = "fence behind an early error tile with slow arready";
+          tiles.push_back(DRAIN_FIRST + 1);
+          early_errors(env.applied, DRAIN_FIRST + 1);
+        end
+        default: begin
+          what = "fence behind a tile, a surplus tile and an early error tile with slow arready";
+          tiles = '{DRAIN_FIRST + 4, DRAIN_FIRST + 2, DRAIN_FIRST + 3};
+          early_errors(env.applied, DRAIN_FIRST + 3);
+        end
+      endcase
+      mark = env.burst_log.size();
+      drains = fence_drains;
+      foreach (tiles[k]) push_quadrants(tiles[k]);
+      push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
+      await_drain(drains, what);
+      returned_ns = last_return_ns;
+      wait_cycles(300);
+      env.error_windows.delete();
+
+      // every read of the tiles ended before the drain point, and some were issued after they returned
+      foreach (tiles[n]) begin
+        env.tile_entries(env.applied, tiles[n], mark, entries);
+        foreach (entries[k]) begin
+          burst_t burst = env.burst_log[entries[k]];
+          if (burst.done == 0.0 || burst.done >= drain_ns)
+            bench_fail($sformatf("%s: the read burst at %010x of tile %0d had not ended at the drain point (%0.3f ns)", what,
+                                 burst.address, tiles[n], drain_ns));
+          if (burst.issued > returned_ns) later++;
+        end
+      end
+      if (later == 0)
+        bench_fail($sformatf("%s: no read of the tiles was issued after they returned, so the case cannot show the wait", what));
+      if (verbose) $display("%s: %0d reads issued after the tiles returned, drain point %0.3f ns after the last quad", what, later,
+                            drain_ns - returned_ns);
+      if (variant == 0) probe_hit(1'b1);
+    end
+    env.axi_arready_hold = 0;
+  endtask
+
+  // AXI_ATTR behind a surplus tile, with axi_arready held low after every address (release 1.6). The
+  // tile returns while its surplus bursts still wait in the block. The packet applies only once the
+  // last of them has ended, so every read of the tile carries the old value, and the tile behind the
+  // packet reads with the new one.
+  task automatic surplus_attribute_case();
+    int unsigned surplus = SURPLUS_ATTRIBUTE_FIRST;
+    int unsigned after = SURPLUS_ATTRIBUTE_FIRST + 1;
+    string what = "AXI_ATTR behind a surplus tile";
+    bit [10:0] previous = env.attributes;
+    bit [10:0] value = ~env.attributes;
+    int entries [$];
+    int returned = quads_returned;
+    int mark = env.burst_log.size();
+    int later = 0;
+    real returned_ns;
+    real last_done = 0.0;
+    longint start = cycle;
+
+    env.axi_arready_hold = SLOW_ARREADY_CYCLES;
+    push_quadrants(surplus);
+    push_attributes(value);
+    push_quadrants(after);
+    while (quads_returned < returned + 4) begin
+      if (cycle - start > PROGRESS_CYCLES) bench_fail({what, ": the surplus tile did not return"});
+      @(negedge clk);
+    end
+    returned_ns = last_return_ns;
+    wait_idle(what);
+    env.axi_arready_hold = 0;
+
+    env.tile_entries(env.applied, surplus, mark, entries);
+    foreach (entries[k]) begin
+      burst_t burst = env.burst_log[entries[k]];
+      if (burst.attributes != previous)
+        bench_fail($sformatf("%s: the read burst at %010x of tile %0d carried AXI_ATTR %03x, expected the old value %03x", what,
+                             burst.address, surplus, burst.attributes, previous));
+      if (burst.issued > returned_ns) later++;
+      if (burst.done > last_done) last_done = burst.done;
+    end
+    if (later == 0)
+      bench_fail($sformatf("%s: no read of tile %0d was issued after it returned, so the case cannot show the wait", what, surplus));
+    if (packet_follow_ns <= last_done)
+      bench_fail($sformatf("%s: tile %0d behind the packet was taken at %0.3f ns, before the last read of tile %0d ended at %0.3f ns", what,
+                           after, packet_follow_ns, surplus, last_done));
+    env.tile_entries(env.applied, after, mark, entries);
+    if (entries.size() == 0) bench_fail($sformatf("%s: tile %0d behind the packet caused no read", what, after));
+    foreach (entries[k])
+      if (env.burst_log[entries[k]].attributes != value)
+        bench_fail($sformatf("%s: the read burst at %010x of tile %0d carried AXI_ATTR %03x, expected the new value %03x", what,
+                             env.burst_log[entries[k]].address, after, env.burst_log[entries[k]].attributes, value));
+    if (verbose) $display("%s: %0d of %0d reads of the tile issued after it returned", what, later, env.reads_with(previous, mark));
+  endtask
+
+  // The two cases above alone, each in a short run of its own
+  task automatic run_fence_drain();
+    build_drain_tiles();
+    push_scene(scene_main);
+    wait_idle("fence drain configuration");
+    fence_drain_cases();
+  endtask
+
+  task automatic run_surplus_attributes();
+    build_drain_tiles();
+    push_scene(scene_main);
+    push_attributes(11'(env.draw(STREAM_TEST)));
+    wait_idle("surplus attribute configuration");
+    surplus_attribute_case();
   endtask
 
   // Full queues with tex_ready held at 0, each followed by a hit into the empty queue
@@ -2000,6 +2297,8 @@
         bench_fail($sformatf("the header line of tiles %0d to %0d was evicted by a line of the same sets that arrived with an error, fetched%s",
                              kept, kept + 7, evicted));
     end
+
+    run_error_next_job();
   endtask
 
   // Core reset swept over the clk and aclk cycles of a fill, then checked on the next traffic
@@ -2023,6 +2322,8 @@
     // Tile 24 under the reset configuration decodes the quadrants of tile 0, whose width codes need
     // four units, from a header of its own with exactly that length, so that it fetches no surplus.
     for (int k = 0; k < 8; k++) env.write_byte(env.header_address('0, 24) + 40'(k), k < 4 ? 8'd4 : 8'(env.draw(STREAM_DATA)));
+    env.build_tile(scene_main, RESET_FENCE_FIRST + 32, TILE_SURPLUS);
+    env.build_tile(scene_main, RESET_FENCE_FIRST + 33, TILE_FULL);
     push_scene(scene_main);
     push_attributes(SWEEP_ATTRIBUTES[0]);
     wait_idle("reset sweep configuration");
@@ -2102,6 +2403,7 @@
     attribute_reset(fabric);
     if (fabric) fabric_reset_fences();
     else core_reset_fences();
+    reset_drain_case(fabric);
   endtask
 
   // First entry from since onwards of a burst that starts in the slow range, once it has been taken
@@ -2118,7 +2420,8 @@
 
   // Fences after a core reset, while the header line fetch of a lost request is held 2 us at the AXI
   // port. Tile 24 under the reset configuration is decoded first, and the request after the reset
-  // asks for it again. The directory was cleared, so it must miss and return only after that fetch.
+  // asks for it again. From release 1.6 the fence offered through the release drains only once the
+  // fabric has finished that fetch, and the directory was cleared, so tile 24 must miss.
   task automatic core_reset_fences();
     string what = "fence after a core reset";
     int drains;
@@ -2140,16 +2443,8 @@
     push_texture(24, 1, 6);
     push_config(REGISTER_FENCE, 40'(env.draw(STREAM_TEST)));
     await_drain(drains, what);
-    if (drain_outstanding == 0 || (env.burst_log[entry].done > 0.0 && env.burst_log[entry].done <= drain_ns))
-      bench_fail($sformatf("%s: the fence drained at %0.3f ns with %0d reads outstanding, so it waited for the burst from before the reset, which ended at %0.3f ns",
-                           what, drain_ns, drain_outstanding, env.burst_log[entry].done));
-    if (drain_cycle - fence_cycle != FENCE_IDLE_EDGES)
-      bench_fail($sformatf("%s: the drain point came %0d clk edges after the fence was taken, expected %0d", what, drain_cycle - fence_cycle,
-                           FENCE_IDLE_EDGES));
-    wait_sent({what, " and tile 24"});
-    if (env.burst_log[entry].done > 0.0 && env.burst_log[entry].done <= packet_follow_ns)
-      bench_fail($sformatf("%s: the burst from before the reset ended at %0.3f ns, before tile 24 was requested at %0.3f ns", what,
-                           env.burst_log[entry].done, packet_follow_ns));
+    if (env.burst_log[entry].done == 0.0 || env.burst_log[entry].done >= drain_ns)
+      bench_fail($sformatf("%s: the fence drained at %0.3f ns, before the burst from before the reset ended", what, drain_ns));
     await_drain(drains + 1, {what, " and tile 24"});
     wait_idle({what, " and tile 24"});
     env.slow_high = '0;
@@ -2158,6 +2453,75 @@
     probe_hit(1'b1);
   endtask
 
+  // A reset while a surplus tile or an early error tile still has reads to come behind the slave
+  // that holds axi_arready low after every address (release 1.6). The tile fetched second is the
+  // one with reads left, the surplus tile at the core reset and the early error tile at the fabric
+  // reset, since a tile's bursts leave with no other read between them. A fence offered through a core
+  // reset drains only once the fabric has finished every burst from before the reset. A fence taken
+  // during a fabric reset drains with every burst lost, and the surplus tile, decoded before the
+  // reset, stays valid. No request follows either fence for 300 cycles.
+  task automatic reset_drain_case(bit fabric);
+    int unsigned surplus = RESET_FENCE_FIRST + 32;
+    int unsigned faulty = RESET_FENCE_FIRST + 33;
+    string what = fabric ? "fence during a fabric reset behind reads still to come" : "fence through a core reset behind reads still to come";
+    int entries [$];
+    int drains;
+    int mark;
+    int words = 0;
+    int fewest;
+    int most;
+    longint pending;
+    real reset_ns;
+
+    push_scene(scene_main);
+    wait_idle({what, ", configuration"});
+    env.axi_arready_hold = SLOW_ARREADY_CYCLES;
+    early_errors(scene_main, faulty);
+    mark = env.burst_log.size();
+    push_quadrants(fabric ? surplus : faulty);
+    push_quadrants(fabric ? faulty : surplus);
+    wait_idle({what, ", tiles returned"});
+    pending = env.bursts_issued - env.bursts_ended;
+    reset_ns = $realtime;
+    drains = fence_drains;
+    if (fabric) pulse_fabric_reset(RESET_NS, -1, FENCE_DURING);
+    else pulse_core_reset(RESET_NS, 1'b0, 1'b1);
+    await_drain(drains, what);
+    wait_cycles(300);
+    env.error_windows.delete();
+    env.axi_arready_hold = 0;
+
+    // Reads were outstanding at the reset and words of the tiles were still to be read. After a core
+    // reset every read from before it ended before the drain point.
+    for (int n = 0; n < 2; n++) begin
+      env.tile_entries(scene_main, n == 0 ? surplus : faulty, mark, entries);
+      foreach (entries[k]) begin
+        burst_t burst = env.burst_log[entries[k]];
+        if (burst.issued < reset_ns) words += int'(burst.beats);
+        if (!fabric && (burst.done == 0.0 || burst.done >= drain_ns))
+          bench_fail($sformatf("%s: the read burst at %010x had not ended at the drain point (%0.3f ns)", what, burst.address, drain_ns));
+      end
+    end
+    if (pending == 0 || words >= 2 * 4 * 17)
+      bench_fail($sformatf("%s: %0d reads outstanding at the reset and %0d of the %0d payload words of the tiles read before it, so the case cannot show the wait",
+                           what, pending, words, 2 * 4 * 17));
+    if (verbose) $display("%s: %0d reads outstanding at the reset, %0d of %0d payload words read before it, drain point %0.3f ns after it", what,
+                          pending, words, 2 * 4 * 17, drain_ns - reset_ns);
+
+    // the tiles again, the early error tile now without errors
+    if (!fabric) push_scene(scene_main);
+    wait_idle({what, ", configuration after the reset"});
+    mark = env.burst_log.size();
+    push_quadrants(surplus);
+    push_quadrants(faulty);
+    wait_idle({what, ", tiles again"});
+    env.payload_reads(surplus, mark, fewest, most);
+    if (fabric ? most != 0 : fewest < 1)
+      bench_fail($sformatf("%s: tile %0d, decoded before the reset, had %s", what, surplus, tile_reads(surplus, mark)));
+    env.payload_reads(faulty, mark, fewest, most);
+    if (fewest < 1) bench_fail($sformatf("%s: tile %0d, an error tile before the reset, had %s", what, faulty, tile_reads(faulty, mark)));
+  endtask
+
   // Fences across a fabric reset that cuts a fill held 2 us at the AXI port: one taken during the
   // reset, which waits for the cut tile and keeps the tile decoded before, then one on the first edge
   // after a fabric reset with nothing waiting, which drains at once and keeps every tile.
@@ -2407,14 +2771,13 @@
     if (!$value$plusargs("test=%s", test)) test = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     verbose = $test$plusargs("verbose");
-    fence_strict = $test$plusargs("fence_strict");
     env.seed_random(seed);
     make_scenes();
     $display("fbcd_tb: test %s, seed %0d", test, seed);
 
     case (test)
       "workload": limit_us = 300;
-      "wholetile": limit_us = 100;
+      "wholetile": limit_us = 150;
       "cases": limit_us = 1000;
       default: limit_us = 800;
     endcase
@@ -2433,6 +2796,11 @@
       "core_reset": reset_sweep(1'b0);
       "fabric_reset": reset_sweep(1'b1);
       "resets": run_resets();
+      "fence_drain": run_fence_drain();
+      "surplus_attributes": run_surplus_attributes();
+      "header_port": run_header_port();
+      "error_next_job": run_error_next_job();
+      "ring_alias": run_ring_alias();
       default: bench_fail({"unknown test ", test});
     endcase
 
diff -ruN a/tb/fbcd_tb_pkg.sv b/tb/fbcd_tb_pkg.sv
--- a/tb/fbcd_tb_pkg.sv
+++ b/tb/fbcd_tb_pkg.sv
@@ -22,6 +22,7 @@
   localparam int STREAM_READY = 1;
   localparam int STREAM_AXI = 2;
   localparam int STREAM_DATA = 3;
+  localparam int STREAM_FENCE = 4;
 
   // AXI_ATTR: ARCACHE [3:0], ARPROT [6:4], ARQOS [10:7]
   localparam bit [10:0] AXI_ATTR_RESET = 11'h02f;
@@ -72,11 +73,11 @@
 
     // Random streams
 
-    bit [63:0] random_state [4];
+    bit [63:0] random_state [5];
 
     function void seed_random(int unsigned seed);
       /* verilator unroll_disable */
-      for (int s = 0; s < 4; s++) begin
+      for (int s = 0; s < 5; s++) begin
         random_state[s] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1) ^ 64'hBF58_476D_1CE4_E5B9 * 64'(s + 1);
         if (random_state[s] == 0) random_state[s] = 1;
       end
@@ -193,6 +194,11 @@
     longint bursts_issued = 0;
     longint bursts_ended = 0;
 
+    // Set at the drain point of a fence and cleared by the next texture request taken. Every read
+    // belongs to a texture request, so no read address may be offered in between.
+    bit reads_closed = 1'b0;
+    real closed_ns = 0.0;
+
     function void watch(bit [39:0] low, bit [39:0] high);
       watch_low = low;
       watch_high = high;
@@ -251,6 +257,18 @@
       return -1;
     endfunction
 
+    // Bursts from entry since onwards that start in the payload of a tile, 17 units a quadrant
+    function void tile_entries(scene_t scene, int unsigned tile, int since, ref int entries [$]);
+      entries.delete();
+      for (int k = since; k < burst_log.size(); k++) begin
+        bit found = 1'b0;
+        /* verilator unroll_disable */
+        for (int q = 0; q < 4; q++)
+          if (burst_log[k].address - quadrant_address(scene, tile, q) < 40'd272) found = 1'b1;
+        if (found) entries.push_back(k);
+      end
+    endfunction
+
     // Tile builder
 
     function void write_bytes(bit [39:0] base, logic [271:0][7:0] bytes, int count);
