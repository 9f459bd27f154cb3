diff -ruN a/tb/fbcd_tb.sv b/tb/fbcd_tb.sv
--- a/tb/fbcd_tb.sv
+++ b/tb/fbcd_tb.sv
@@ -1,6 +1,11 @@
 // FBCD top-level testbench
 `timescale 1ns / 1ps
-module fbcd_tb;
+module fbcd_tb #(
+  // Decoder lanes of the design under test, 3 to 5. The bench never sets the
+  // design's parameter, so a run at 3 or 5 lanes builds a copy of the RTL
+  // with that default and sets this one to match.
+  parameter int NUM_DECODERS = 4
+);
 
   import fbcd_tb_pkg::*;
   import fbcd_ref_pkg::*;
@@ -847,6 +852,15 @@
                      grouped(longint'(DECODE_PIXELS_PER_CYCLE * core_mhz)), grouped(longint'(core_mhz)));
   endfunction
 
+  // The specification gives the decode rate for four decoders only, so the rate checks are left out
+  // at three or five.
+  function automatic bit four_lanes(string what);
+    if (NUM_DECODERS != 4)
+      $display("%s: not checked, since the specification gives the rate for four decoders and the design has %0d",
+               what, NUM_DECODERS);
+    return NUM_DECODERS == 4;
+  endfunction
+
   // thousands separated by commas
   function automatic string grouped(longint value);
     string text = $sformatf("%0d", value);
@@ -874,7 +888,7 @@
     $display("workload: tiles %0d to %0d returned their first quad %0.0f clk cycles apart", first, last, cycles);
     rate = pixels * core_mhz / cycles;
     $display("FIGURE decode_mpixel_per_s %0.1f", rate);
-    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
+    if (four_lanes("workload rate") && rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
       bench_fail($sformatf("decode rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
   endtask
 
@@ -935,7 +949,7 @@
       bench_fail($sformatf("whole tiles: the halves of the window took %0.0f and %0.0f cycles, so the window is not in a steady state", early, late));
     if (window_lines < 8)
       bench_fail($sformatf("whole tiles: only %0d header lines were fetched inside the window", window_lines));
-    if (rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
+    if (four_lanes("whole-tile rate") && rate < DECODE_PIXELS_PER_CYCLE * core_mhz)
       bench_fail($sformatf("whole-tile rate %0.1f Mpixel/s is below the %s", rate, rate_bound()));
 
     // The header port's timing runs here too, since the bench list has no room for a run of its own.
@@ -1015,7 +1029,7 @@
       if (interval != 64 && verbose) $display("header port: tile %0d returned %0d clk cycles after the one before", 2 * t, interval);
     end
     $display("header port: %0d tiles, %0d returned other than 64 clk cycles after the one before, up to %0d", tiles, late, longest);
-    if (late > 0)
+    if (four_lanes("header port spacing") && late > 0)
       bench_fail($sformatf("header port: %0d of %0d tiles returned other than 64 clk cycles after the one before, up to %0d",
                            late, tiles - 1, longest));
   endtask
@@ -1052,8 +1066,7 @@
 
   // Extent keys that repeat. A 68-word tile, a 60-word tile and a 16-word tile, every width 0, so
   // that the third reserves at the first one's start word, 128 words on, while the first one's later
-  // rounds are still in the ring. Releases 1.4 to 1.6 then stop returning quads, so this test is not
-  // in the bench list.
+  // rounds are still in the ring. Releases 1.4 to 1.6 then stop returning quads.
   function automatic void build_lengths(scene_t scene, int unsigned tile, int l0, int l1, int l2, int l3);
     bit [63:0] header;
     int lengths [4] = '{l0, l1, l2, l3};
@@ -1081,6 +1094,76 @@
     wait_idle("extent keys");
   endtask
 
+  // Extent keys that repeat, with every width code needed. Tiles X (lengths 12, 16, 17 and 15, 60
+  // words) and Y (four quadrants of 17, 68 words) fill the 128-word ring, so Z (2, 5, 14 and 14)
+  // reserves its first word 128 words after X's while X's chunk rounds 3 and 4 are still in the ring.
+  // Two warm tiles bring the three tiles' header line and the line after it into the cache first, so
+  // that no header line takes ring words between them. All twelve quads must return in order.
+  task automatic run_ring_keys();
+    scene_t scene;
+    int unsigned line_first = 8 * 37;
+    int unsigned first = line_first + 2;
+    int lengths [3][4] = '{'{12, 16, 17, 15}, '{17, 17, 17, 17}, '{2, 5, 14, 14}};
+    int mark;
+    scene.header_base = 40'h88_0000_0000;
+    scene.payload_base = 40'h98_0000_0000;
+    scene.tile_pitch = 10'd17;
+    scene.quant_mode = 2'(env.below(STREAM_TEST, 4));
+    env.build_tile(scene, line_first, TILE_RANDOM);
+    env.build_tile(scene, line_first + 7, TILE_RANDOM);
+    for (int t = 0; t < 3; t++) build_exact_tile(scene, first + t, lengths[t]);
+    for (int t = line_first + 8; t < line_first + 16; t++) env.build_tile(scene, t, TILE_RANDOM);
+    push_scene(scene);
+    push_attributes(11'(env.draw(STREAM_TEST)));
+    wait_idle("extent keys with needed words, configuration");
+
+    // The second warm tile hits the line that the first one fetched, and fetches the next line ahead.
+    push_texture(line_first, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
+    wait_idle("extent keys with needed words, first warm tile");
+    push_texture(line_first + 7, env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
+    wait_idle("extent keys with needed words, second warm tile");
+    wait_cycles(600);
+    if (env.line_fetches(line_first + 8, 0) == 0)
+      bench_fail($sformatf("extent keys with needed words: the header line of tile %0d was not fetched ahead by the warm tiles", line_first + 8));
+
+    mark = env.burst_log.size();
+    for (int t = 0; t < 3; t++) push_quadrants(first + t);
+    wait_idle("extent keys with needed words");
+    for (int k = mark; k < env.burst_log.size(); k++)
+      if (env.burst_log[k].address - scene.header_base < 40'h10_0000)
+        bench_fail($sformatf("extent keys with needed words: the header line at %010x was read between the tiles",
+                             env.burst_log[k].address));
+
+    // A ring whose head is held by a miscounted extent still lets the three tiles return, so the
+    // eight tiles of the next line follow, which need the whole ring again.
+    for (int t = line_first + 8; t < line_first + 16; t++) push_quadrants(t);
+    wait_idle("extent keys with needed words, tiles behind");
+  endtask
+
+  // Tiles that no later tile follows, for three to five lanes. Twelve 2:1 tiles in different header
+  // lines, one quad of each, and each request offered only once the quad before it has returned, so
+  // that every tile's jobs meet idle lanes and nothing behind them fills the row.
+  task automatic run_lane_tail();
+    scene_t scene;
+    int unsigned tiles [12];
+    scene.header_base = 40'ha8_0000_0000;
+    scene.payload_base = 40'hb8_0000_0000;
+    scene.tile_pitch = 10'd8;
+    scene.quant_mode = 2'(env.below(STREAM_TEST, 4));
+    foreach (tiles[t]) begin
+      tiles[t] = 8 * t + env.below(STREAM_TEST, 8);
+      env.build_tile(scene, tiles[t], TILE_HALF);
+    end
+    push_scene(scene);
+    push_attributes(11'(env.draw(STREAM_TEST)));
+    wait_idle("lane tail configuration");
+    foreach (tiles[t]) begin
+      push_texture(tiles[t], env.below(STREAM_TEST, 8), env.below(STREAM_TEST, 8));
+      wait_idle("lane tail");
+    end
+    $display("lane tail: 12 tiles returned one after another with %0d decoders", NUM_DECODERS);
+  endtask
+
   // Random traffic: hits, misses, hits behind misses, backpressure and configuration packets
 
   task automatic run_traffic(bit stress);
@@ -1493,6 +1576,10 @@
     fence_cases();
     fence_drain_cases();
     surplus_attribute_case();
+
+    // Extent keys that repeat, here since the bench list has no room for a run of their own
+    run_ring_keys();
+    run_ring_alias();
   endtask
 
   // Fences (release 1.5)
@@ -1631,6 +1718,14 @@
 
   // Fences behind tiles that return while reads of theirs are still to come (release 1.6)
 
+  // These cases are laid out for four decoders. With three or five a tile's jobs take more than one
+  // round, so its reads may all be issued before it returns. The drain checks still apply.
+  function automatic void case_premise(bit holds, string message);
+    if (holds) return;
+    if (NUM_DECODERS == 4) bench_fail(message);
+    else $display("%s, which is not checked with %0d decoders", message, NUM_DECODERS);
+  endfunction
+
   task automatic fence_drain_cases();
     int unsigned surplus = FENCE_FIRST + 56;
     string what = "fence behind a held surplus burst";
@@ -1652,8 +1747,8 @@
     await_drain(drains, what);
     if (env.burst_log[entry].done == 0.0 || env.burst_log[entry].done >= drain_ns)
       bench_fail($sformatf("%s: drain point at %0.3f ns, before the last surplus beat", what, drain_ns));
-    if (env.burst_log[entry].done - last_return_ns < 1000.0)
-      bench_fail($sformatf("%s: the tile returned only %0.3f ns before its last surplus beat, so the case cannot show the wait", what,
+    case_premise(env.burst_log[entry].done - last_return_ns >= 1000.0,
+                 $sformatf("%s: the tile returned only %0.3f ns before its last surplus beat, so the case cannot show the wait", what,
                            env.burst_log[entry].done - last_return_ns));
     wait_idle(what);
     while (env.burst_log[entry].done == 0.0) begin
@@ -1708,8 +1803,7 @@
           if (burst.issued > returned_ns) later++;
         end
       end
-      if (later == 0)
-        bench_fail($sformatf("%s: no read of the tiles was issued after they returned, so the case cannot show the wait", what));
+      case_premise(later > 0, $sformatf("%s: no read of the tiles was issued after they returned, so the case cannot show the wait", what));
       if (verbose) $display("%s: %0d reads issued after the tiles returned, drain point %0.3f ns after the last quad", what, later,
                             drain_ns - returned_ns);
       if (variant == 0) probe_hit(1'b1);
@@ -1756,8 +1850,7 @@
       if (burst.issued > returned_ns) later++;
       if (burst.done > last_done) last_done = burst.done;
     end
-    if (later == 0)
-      bench_fail($sformatf("%s: no read of tile %0d was issued after it returned, so the case cannot show the wait", what, surplus));
+    case_premise(later > 0, $sformatf("%s: no read of tile %0d was issued after it returned, so the case cannot show the wait", what, surplus));
     if (packet_follow_ns <= last_done)
       bench_fail($sformatf("%s: tile %0d behind the packet was taken at %0.3f ns, before the last read of tile %0d ended at %0.3f ns", what,
                            after, packet_follow_ns, surplus, last_done));
@@ -2502,8 +2595,8 @@
           bench_fail($sformatf("%s: the read burst at %010x had not ended at the drain point (%0.3f ns)", what, burst.address, drain_ns));
       end
     end
-    if (pending == 0 || words >= 2 * 4 * 17)
-      bench_fail($sformatf("%s: %0d reads outstanding at the reset and %0d of the %0d payload words of the tiles read before it, so the case cannot show the wait",
+    case_premise(pending > 0 && words < 2 * 4 * 17,
+                 $sformatf("%s: %0d reads outstanding at the reset and %0d of the %0d payload words of the tiles read before it, so the case cannot show the wait",
                            what, pending, words, 2 * 4 * 17));
     if (verbose) $display("%s: %0d reads outstanding at the reset, %0d of %0d payload words read before it, drain point %0.3f ns after it", what,
                           pending, words, 2 * 4 * 17, drain_ns - reset_ns);
@@ -2773,7 +2866,7 @@
     verbose = $test$plusargs("verbose");
     env.seed_random(seed);
     make_scenes();
-    $display("fbcd_tb: test %s, seed %0d", test, seed);
+    $display("fbcd_tb: test %s, seed %0d, %0d decoders", test, seed, NUM_DECODERS);
 
     case (test)
       "workload": limit_us = 300;
@@ -2801,6 +2894,8 @@
       "header_port": run_header_port();
       "error_next_job": run_error_next_job();
       "ring_alias": run_ring_alias();
+      "ring_keys": run_ring_keys();
+      "lane_tail": run_lane_tail();
       default: bench_fail({"unknown test ", test});
     endcase
 
