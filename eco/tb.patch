diff -ruN a/tb/ps_framer_tb.sv b/tb/ps_framer_tb.sv
--- a/tb/ps_framer_tb.sv
+++ b/tb/ps_framer_tb.sv
@@ -183,6 +183,11 @@
   longint symbols_checked = 0;
   event superframe_started;
 
+  // Pilots, judged one polarization at a time
+  int pilots_checked = 0;
+  int pilot_pair_cycles = 0;  // cycles that carry two pilots
+  int pilots_unlike = 0;      // pilots whose X signs differ from their Y signs
+
   // Throughput window, in order of superframes started
   int     measure_first = 0;
   int     measure_last = 0;
@@ -678,12 +683,35 @@
     return $sformatf("data %0d", index);
   endfunction
 
+  // Sign bits are named in the order XI XQ and YI YQ, from label bits 2, 5, 8 and 11.
+  function automatic void check_pilot(int slot, int position, label_t seen);
+    localparam label_t AMPLITUDES = 12'h6db;
+    label_t expected;
+    int     pilot;
+    string  where;
+    pilot = position / run_superframe.settings.period;
+    expected = pilot_label(run_superframe.pilot_signs[pilot]);
+    where = $sformatf("%s pilot %0d (cycle %0d slot %0d)", run_superframe.describe(), pilot, run_cycle, slot);
+    if ({seen[2], seen[5]} !== {expected[2], expected[5]})
+      fail($sformatf("%s polarization X: XI XQ expected %0b %0b, seen %0b %0b", where,
+                     expected[2], expected[5], seen[2], seen[5]));
+    if ({seen[8], seen[11]} !== {expected[8], expected[11]})
+      fail($sformatf("%s polarization Y: YI YQ expected %0b %0b, seen %0b %0b", where,
+                     expected[8], expected[11], seen[8], seen[11]));
+    if ((seen & AMPLITUDES) !== AMPLITUDES)
+      fail($sformatf("%s: amplitudes not 3 in every dimension, tx_data %03h", where, seen));
+    pilots_checked++;
+    if ({expected[2], expected[5]} != {expected[8], expected[11]}) pilots_unlike++;
+  endfunction
+
   function automatic void compare_cycle();
     label_t expected;
     label_t seen;
     bit     known;
     int     position;
     int     index;
+    int     pilots;
+    pilots = 0;
     for (int slot = 0; slot < CYCLE_SLOTS; slot++) begin
       position = CYCLE_SLOTS * run_cycle + slot;
       expected = run_superframe.position_label(position, known);
@@ -692,12 +720,16 @@
       if (!known) begin
         fail($sformatf("%s cycle %0d slot %0d: data symbol %0d sent before the host delivered it",
                        run_superframe.describe(), run_cycle, slot, index));
+      end else if (index == -1) begin
+        check_pilot(slot, position, seen);
+        pilots++;
       end else if (seen !== expected) begin
         fail($sformatf("%s cycle %0d slot %0d position %0d (%s): tx_data %03h, expected %03h",
                        run_superframe.describe(), run_cycle, slot, position, position_kind(index), seen, expected));
       end
     end
     symbols_checked += CYCLE_SLOTS;
+    if (pilots == 2) pilot_pair_cycles++;
   endfunction
 
   // An underflow cut must fall on the first cycle that needs a symbol the buffer cannot hold yet.
@@ -1177,15 +1209,8 @@
   `include "ps_framer_tests.svh"
 
   // TEST SELECTION
-  initial begin
-    int seed;
-    void'($value$plusargs("test=%s", test_name));
-    verbose = $test$plusargs("verbose");
-    foreach (test_name[index]) rng_state = (rng_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01b3;
-    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
-    if (rng_state == 0) rng_state = 64'h9e37_79b9_7f4a_7c15;
-    repeat (4) void'(random32());
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "config": test_config();
       "edges": test_edges();
@@ -1196,9 +1221,27 @@
       "core_reset": test_core_reset();
       "reset_sweep": test_reset_sweep();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "pilot": test_pilot();
+      default: fail($sformatf("unknown test %s", name));
     endcase
     finish_test();
+  endtask
+
+  // With +then=NAME a second test follows in the same run, from the idle state that the first leaves.
+  initial begin
+    int seed;
+    string second_test;
+    void'($value$plusargs("test=%s", test_name));
+    verbose = $test$plusargs("verbose");
+    foreach (test_name[index]) rng_state = (rng_state ^ 64'(test_name[index])) * 64'h0000_0100_0000_01b3;
+    if ($value$plusargs("seed=%d", seed)) rng_state = rng_state ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
+    if (rng_state == 0) rng_state = 64'h9e37_79b9_7f4a_7c15;
+    repeat (4) void'(random32());
+    run_test(test_name);
+    if ($value$plusargs("then=%s", second_test)) begin
+      test_name = {test_name, " then ", second_test};
+      run_test(second_test);
+    end
     finish_run();
   end
 
diff -ruN a/tb/ps_framer_tests.svh b/tb/ps_framer_tests.svh
--- a/tb/ps_framer_tests.svh
+++ b/tb/ps_framer_tests.svh
@@ -736,3 +736,50 @@
   stream_superframes(1, 1000, 4096);
   wait_sent(20000.0);
 endtask
+
+// PILOT SIGNS
+// Two superframes for each seed and period, so that each one reloads the seed. Periods under 16 put
+// two pilots in some cycles (every cycle at P = 8). As the second test of a run, it starts from the
+// idle state that the first test leaves.
+task automatic test_pilot();
+  frame_config_t settings;
+  int frames[7] = '{1, 1, 1, 2, 1, 1, 2};
+  int periods[7] = '{8, 9, 15, 16, 17, 100, 1024};
+  logic [14:0] seeds[7] = '{15'h0001, 15'h7fff, 15'h4000, 15'h0000, 15'h0000, 15'h0000, 15'h0000};  // 0 keeps the random seed
+  int emitted;
+  int checked;
+  int pairs;
+  int unlike;
+  int finished;
+  int cut;
+  watchdog_ns = $realtime + 40000.0;
+  if ($realtime == 0) startup();
+  checked = pilots_checked;
+  pairs = pilot_pair_cycles;
+  unlike = pilots_unlike;
+  finished = superframes_finished;
+  cut = superframes_cut;
+  gap_chance = 0;
+  auto_sync = 1;
+  auto_lead = 2;
+  emitted = 0;
+  for (int step = 0; step < 7; step++) begin
+    settings = random_config(frames[step], periods[step]);
+    if (seeds[step] != 0) settings.seed = seeds[step];
+    push_config(settings);
+    stream_superframes(2, 1000, 4096);
+    emitted += 2 * ((superframe_positions(frames[step], periods[step]) + periods[step] - 1) / periods[step]);
+  end
+  wait_sent(20000.0);
+  checked = pilots_checked - checked;
+  pairs = pilot_pair_cycles - pairs;
+  unlike = pilots_unlike - unlike;
+  finished = superframes_finished - finished;
+  cut = superframes_cut - cut;
+  $display("pilot: %0d of %0d pilots checked in %0d superframes, %0d cycles with two pilots, %0d pilots with X signs unlike Y",
+           checked, emitted, finished, pairs, unlike);
+  if (finished != 14 || cut > 0) fail($sformatf("bench: %0d superframes finished and %0d cut, 14 were sent", finished, cut));
+  if (checked != emitted) fail($sformatf("bench: %0d pilots checked, %0d emitted", checked, emitted));
+  if (pairs == 0) fail("bench: no cycle carried two pilots");
+  if (unlike == 0) fail("bench: no pilot had X signs unlike its Y signs, so the polarizations were not told apart");
+endtask
diff -ruN a/tb/psf_model_tb.sv b/tb/psf_model_tb.sv
--- a/tb/psf_model_tb.sv
+++ b/tb/psf_model_tb.sv
@@ -97,7 +97,8 @@
     superframe.data.push_back(12'h123);
     label = superframe.position_label(24, known);
     check(known && label == pilot_label({emitted[15], emitted[14], emitted[13], emitted[12]}), "pilot label at position 24");
-    check(pilot_label(4'b0101) == 12'b011_111_011_111, "pilot label layout");
+    check(pilot_label(4'b1001) == 12'b011_111_111_011, "pilot label layout, YI and XQ");
+    check(pilot_label(4'b0110) == 12'b111_011_011_111, "pilot label layout, YQ and XI");
     label = superframe.position_label(1, known);
     check(known && label == 12'h123, "first data symbol at position 1");
     void'(superframe.position_label(2, known));
