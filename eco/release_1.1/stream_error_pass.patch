--- a/rtl/result_stage.sv
+++ b/rtl/result_stage.sv
@@ -131,7 +131,7 @@
 
     // tests and result word
     assign saturated = sum_4 == 20'hfffff;
-    assign passes = ~error[4] & configuration_valid;
+    assign passes = ~error[4] & ~stream_error & configuration_valid;
     assign absolute_pass = passes & ~saturated & (sum_4 <= absolute_threshold);
     assign relative_pass = passes & ({sum_4, 8'd0} <= {4'd0, product_4});
 
--- a/tb/isolation_unit_tb.sv
+++ b/tb/isolation_unit_tb.sv
@@ -195,6 +195,8 @@
     int saturated_seen = 0;
     int absolute_seen = 0;
     int relative_seen = 0;
+    int stream_error_seen = 0;
+    int stream_error_events = 0;
 
     // ring side model
     longint ring_cycle = 0;
@@ -340,8 +342,8 @@
         saturated = sum == SUM_LIMIT;
         absolute = longint'(config_word[51:32]);
         relative = longint'(config_word[59:52]);
-        absolute_pass = use_config && !seed_error && !saturated && sum <= absolute;
-        relative_pass = use_config && !seed_error && sum * 256 <= relative * longint'(seed[15:0]);
+        absolute_pass = use_config && !seed_error && !stream_error && !saturated && sum <= absolute;
+        relative_pass = use_config && !seed_error && !stream_error && sum * 256 <= relative * longint'(seed[15:0]);
         return {!use_config, seed_error, stream_error, overflow, event_number, seed[15:0], seed[19:16],
                 seed[23:20], seed[27:24], saturated, absolute_pass && relative_pass, relative_pass,
                 absolute_pass, sum[19:0]};
@@ -379,6 +381,16 @@
         copies.push_back(entry);
     endfunction
 
+    // the seeds of a broken event must be ones that a clean event would report isolated
+    function automatic void check_would_pass(int slot, int k, bit overflow);
+        logic [63:0] clean;
+        for (int i = 0; i < candidate_count; i++) begin
+            clean = result_word(rec_seeds[slot][k], rec_event[slot], overflow, 1'b0, candidate_valid[i], candidate_value[i]);
+            if (!clean[22]) fail($sformatf("bench plan: seed %0d of event %0d would fail a test without the stream error",
+                                           k, rec_id[slot]));
+        end
+    endfunction
+
     // expected results of the event in a slot, from cycle 16 of its processing frame
     function automatic void schedule_results(int slot);
         int count;
@@ -401,12 +413,13 @@
                                            candidate_valid[i], candidate_value[i]);
                 end
             end
+            if (test_name == "stream_error_pass" && rec_stream_error[slot]) check_would_pass(slot, k, overflow);
             entry.cycle = cycle - CONFIG_CYCLE + RESULT_CYCLE + ROUND_CYCLES * (k / ENGINES) + (k % ENGINES);
             entry.word0 = words[0];
             entry.word1 = words[1];
             entry.word2 = words[2];
             entry.candidates = candidate_count;
-            entry.mask = rec_stream_error[slot] ? ~64'hff_ffff : ~64'h0;
+            entry.mask = rec_stream_error[slot] ? ~64'h8f_ffff : ~64'h0;
             entry.event_id = rec_id[slot];
             entry.seed_number = k;
             entry.seed = rec_seeds[slot][k];
@@ -566,6 +579,7 @@
         saturated_seen += int'(result_data[23]);
         absolute_seen += int'(result_data[20]);
         relative_seen += int'(result_data[21]);
+        stream_error_seen += int'(result_data[61]);
     endfunction
 
     function automatic void check_core_outputs();
@@ -1087,9 +1101,12 @@
                 if (event_seen[id] < fewest) fewest = event_seen[id];
             end
         end
-        $display("checked %0d results of %0d events: %0d isolated, %0d absolute, %0d relative, %0d saturated",
-                 results_checked, events, isolated_seen, absolute_seen, relative_seen, saturated_seen);
+        $display("checked %0d results of %0d events: %0d isolated, %0d absolute, %0d relative, %0d saturated, %0d with stream_error",
+                 results_checked, events, isolated_seen, absolute_seen, relative_seen, saturated_seen, stream_error_seen);
         if (results_checked == 0) fail("no result was checked");
+        if (test_name == "stream_error_pass" && stream_error_seen != SEEDS * stream_error_events) begin
+            fail($sformatf("%0d results with stream_error, expected %0d", stream_error_seen, SEEDS * stream_error_events));
+        end
         if (figures) begin
             if (events < 8) fail("workload checked fewer than eight events");
             $display("FIGURE frame_latency_cycles %0d", latency);
@@ -1111,6 +1128,8 @@
     localparam int ERROR_LONG = 6;
     localparam int ERROR_LAST = 7;
     localparam int ERROR_LATE_FIRST = 8;
+    localparam int ERROR_EARLY_LAST = 9;
+    localparam int ERROR_NO_LAST = 10;
 
     logic [59:0] configs [6];
     int segment_frames = 0;
@@ -1180,6 +1199,8 @@
                 front_queue[front_base + BEATS - 1].last = 1'b0;
             end
             ERROR_LATE_FIRST: for (int b = 0; b < beat_count; b++) front_queue[front_base + b].cycle += 2;
+            ERROR_EARLY_LAST: front_queue[front_base + 100].last = 1'b1;
+            ERROR_NO_LAST: back_queue[back_base + BEATS - 1].last = 1'b0;
             default: ;
         endcase
     endfunction
@@ -1325,6 +1346,12 @@
                 segment_frames = 16;
                 start = start_up(configs[0]);
             end
+            "stream_error_pass": begin
+                configs[0] = make_config({2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3},
+                                         {2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1}, 20'd60000, 8'd200);
+                segment_frames = 15;
+                start = start_up(configs[0]);
+            end
             "random": begin
                 segment_frames = 14;
                 start = start_up(random_config());
@@ -1480,6 +1507,29 @@
         if (f == 12) plan_beats = 1'b0;
     endfunction
 
+    // sparse cells and seeds of high energy, so that every seed passes both tests unless its event is broken
+    function automatic void frame_stream_error_pass(int f);
+        int errors [15];
+
+        // event 1 is processed before the configuration is applied, so the first broken event is event 2
+        errors = '{ERROR_NONE, ERROR_NONE, ERROR_FRONT_FIRST, ERROR_BOTH_FIRST, ERROR_NONE, ERROR_LATE_FIRST,
+                   ERROR_EARLY_FIRST, ERROR_NUMBERS, ERROR_NONE, ERROR_SHORT, ERROR_LONG, ERROR_EARLY_LAST,
+                   ERROR_NO_LAST, ERROR_NONE, ERROR_NONE};
+        plan_energy = ENERGY_SPARSE;
+        plan_number = 8'(11 * f + 5);
+        plan_error = errors[f];
+        if (f == 5 || f == 9) plan_front_pace = PACE_EVEN;
+        if (f == 10) plan_back_pace = PACE_EVEN;
+
+        // a frame without any beat
+        if (f == 13) plan_beats = 1'b0;
+        if (plan_error != ERROR_NONE || !plan_beats) stream_error_events++;
+
+        plan_seed_count = 0;
+        choose_cycles(0, FRAME - 1, SEEDS, 0);
+        for (int i = 0; i < SEEDS; i++) extra_seed(chosen[i], make_seed(random_below(12), random_range(3, 12), i, random_range(50000, 65535)));
+    endfunction
+
     function automatic void frame_random(int f);
         int kind;
         int count;
@@ -1535,6 +1585,7 @@
             end
             "ring_load": frame_ring_load(f, start);
             "stream_errors": frame_stream_errors(f);
+            "stream_error_pass": frame_stream_error_pass(f);
             "random": frame_random(f);
             default: ;
         endcase
--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=seeds", "+test=paced", "+test=sums", "+test=core_reset", "+test=ring_reset", "+test=ring_load", "+test=stream_errors", "+test=random +seed=1", "+test=random +seed=2"]
+    "plusargs": ["+test=workload", "+test=seeds", "+test=paced", "+test=sums", "+test=core_reset", "+test=ring_reset", "+test=ring_load", "+test=stream_errors", "+test=stream_error_pass", "+test=random +seed=1", "+test=random +seed=2"]
   },
   "spec": "doc/specification.rst",
   "model": "model/isolation_model.py",
