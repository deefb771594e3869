--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -125,6 +125,9 @@
   bit    quiet [4] = '{0, 0, 0, 0};
   int    core_resets = 0;
 
+  // Slice c carries the case files of channel (c + stream_shift) mod 4
+  int    stream_shift = 0;
+
   // Frame start train per channel, one early frame start every so many words, 0 for the case lines
   int    train_period [4] = '{0, 0, 0, 0};
 
--- a/tb/channel_monitor.sv
+++ b/tb/channel_monitor.sv
@@ -56,9 +56,11 @@
   bit           alive [CANDIDATES];
   bit           following = 0;
 
-  // Load the case files of this channel
+  // Load the case files of the channel that this slice carries
   task automatic load(input string directory);
     string path;
+    int    stream;
+    stream = (CHANNEL + stream_shift) % 4;
     for (int i = 0; i < RX_DEPTH; i++)
       rx_lines[i] = {1'b1, 147'h0};
     for (int i = 0; i < EMITTED_DEPTH; i++)
@@ -68,13 +70,13 @@
     for (int i = 0; i < 16; i++)
       expect_lines[i] = {1'b1, 55'h0};
 
-    path = $sformatf("%s/rx%0d.hex", directory, CHANNEL);
+    path = $sformatf("%s/rx%0d.hex", directory, stream);
     $readmemh(path, rx_lines);
-    path = $sformatf("%s/emitted%0d.hex", directory, CHANNEL);
+    path = $sformatf("%s/emitted%0d.hex", directory, stream);
     $readmemh(path, emitted);
-    path = $sformatf("%s/latency%0d.hex", directory, CHANNEL);
+    path = $sformatf("%s/latency%0d.hex", directory, stream);
     $readmemh(path, latency_lines);
-    path = $sformatf("%s/expect%0d.hex", directory, CHANNEL);
+    path = $sformatf("%s/expect%0d.hex", directory, stream);
     $readmemh(path, expect_lines);
 
     rx_count = 0;
@@ -88,17 +90,17 @@
       latency_count++;
 
     if (rx_count == 0 || rx_count == RX_DEPTH)
-      fail($sformatf("channel %0d: %s/rx%0d.hex is empty or longer than %0d lines", CHANNEL, directory, CHANNEL, RX_DEPTH));
+      fail($sformatf("channel %0d: %s/rx%0d.hex is empty or longer than %0d lines", CHANNEL, directory, stream, RX_DEPTH));
     if (emitted_count == EMITTED_DEPTH || latency_count == LATENCY_DEPTH)
       fail($sformatf("channel %0d: expected blocks of %s exceed the bench's tables", CHANNEL, directory));
     if (emitted_count != 8 * latency_count)
       fail($sformatf("channel %0d: %0d expected blocks but %0d latency lines", CHANNEL, emitted_count, latency_count));
     for (int i = 0; i < 16; i++)
       if (expect_lines[i][55])
-        fail($sformatf("channel %0d: expect%0d.hex has fewer than 16 lines", CHANNEL, CHANNEL));
+        fail($sformatf("channel %0d: expect%0d.hex has fewer than 16 lines", CHANNEL, stream));
     if (expect_lines[15][51:0] != NOT_CHECKED && expect_lines[15][51:0] != 52'(emitted_count))
-      fail($sformatf("channel %0d: expect%0d.hex gives %0d blocks, emitted%0d.hex holds %0d", CHANNEL, CHANNEL,
-                     expect_lines[15][51:0], CHANNEL, emitted_count));
+      fail($sformatf("channel %0d: expect%0d.hex gives %0d blocks, emitted%0d.hex holds %0d", CHANNEL, stream,
+                     expect_lines[15][51:0], stream, emitted_count));
   endtask
 
   // Clear the stream state and counts for a new case
--- a/tb/dinant_dmp_tb.sv
+++ b/tb/dinant_dmp_tb.sv
@@ -1243,6 +1243,20 @@
     core_cycles(20);
     registers.read_expect(channel_address(neighbour, STATUS), 32'h4, "STATUS after CTRL was written with all ones");
 
+    // Write ones to each register in turn on every channel, and read the others at their reset values
+    for (int c = 0; c < channels_built; c++) begin
+      foreach (field_offsets[i]) begin
+        registers.write(channel_address(c, field_offsets[i]), 32'hffff_ffff);
+        foreach (field_offsets[j])
+          if (j != i)
+            registers.read_expect(channel_address(c, field_offsets[j]), field_resets[j],
+                                  $sformatf("offset 0x%03h after a write of ones to offset 0x%03h", field_offsets[j], field_offsets[i]));
+        registers.write(channel_address(c, field_offsets[i]), field_resets[i]);
+      end
+    end
+    note($sformatf("writes of ones to %0d registers on %0d channels left the other registers at their reset values",
+                   $size(field_offsets), channels_built));
+
     apply_config();
     start_traffic();
     wait_emitting(traffic_channel, 16, 2200);
@@ -1999,7 +2013,9 @@
     void'($urandom(seed));
     note($sformatf("test %s, core period %0.3f ns", test, period_ns));
 
-    // Choose the sequences of the run. Counters, disable and reg_reset also run one EVENTS sequence each.
+    // Choose the sequences of the run. Counters, disable and reg_reset also run one EVENTS sequence each. Errors
+    // runs its case once on each channel's own stream, then turned by one, two and three channels, so that every
+    // slice meets every fault of the case.
     case (test)
       "latency": begin
         sequences.push_back("latency_fill0");
@@ -2027,7 +2043,13 @@
         sequences.push_back("reg_reset");
         sequences.push_back("events_reset");
       end
-      "workload", "errors", "gmp", "row", "store", "core_reset", "events", "events_race", "events_reset":
+      "errors": begin
+        sequences.push_back("errors");
+        sequences.push_back("errors_shift1");
+        sequences.push_back("errors_shift2");
+        sequences.push_back("errors_shift3");
+      end
+      "workload", "gmp", "row", "store", "core_reset", "events", "events_race", "events_reset":
         sequences.push_back(test);
       default:
         fail($sformatf("unknown test %s", test));
@@ -2046,9 +2068,15 @@
         errors_exact[c] = 1;
         events_whole[c] = 1;
       end
+      stream_shift = 0;
       case (sequences[i])
         "workload":     run_polled(sequences[i]);
         "errors":       run_polled(sequences[i]);
+        "errors_shift1", "errors_shift2", "errors_shift3": begin
+          stream_shift = sequences[i].substr(12, 12).atoi();
+          note($sformatf("channel c carries the stream of case channel (c + %0d) mod 4", stream_shift));
+          run_polled("errors");
+        end
         "store":        run_store();
         "core_reset":   run_core_reset();
         "reg_reset":    run_reg_reset();
