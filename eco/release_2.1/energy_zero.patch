diff --git a/design.json b/design.json
index 9551ad2..7703314 100644
--- a/design.json
+++ b/design.json
@@ -30,7 +30,7 @@
     "inc": [],
     "data": [],
     "seconds": 40,
-    "plusargs": ["+test=workload", "+test=seeds", "+test=paced", "+test=sums", "+test=core_reset", "+test=ring_reset", "+test=ring_load", "+test=stream_errors", "+test=stream_error_pass", "+test=random +seed=1", "+test=random +seed=2"]
+    "plusargs": ["+test=workload", "+test=seeds", "+test=paced", "+test=sums", "+test=core_reset", "+test=ring_reset", "+test=ring_load", "+test=stream_errors", "+test=stream_error_pass", "+test=zero_energy", "+test=random +seed=1", "+test=random +seed=2"]
   },
   "spec": "doc/specification.rst",
   "model": "model/isolation_model.py",
diff --git a/model/isolation_model.py b/model/isolation_model.py
index 4ad1765..fe964c7 100644
--- a/model/isolation_model.py
+++ b/model/isolation_model.py
@@ -239,7 +239,7 @@ def event_results(cells, seeds, configuration: Optional[Configuration], event_nu
 
         if not (result.seed_error or result.no_configuration or result.stream_error):
             result.absolute_pass = result.sum <= in_use.absolute and not result.saturated
-            result.relative_pass = result.sum * 256 <= in_use.relative * seed.energy
+            result.relative_pass = seed.energy != 0 and result.sum * 256 <= in_use.relative * seed.energy
 
         results.append((result_cycle(number, engines), result))
     return results
diff --git a/model/test_isolation_model.py b/model/test_isolation_model.py
index 072e083..56f783e 100644
--- a/model/test_isolation_model.py
+++ b/model/test_isolation_model.py
@@ -153,8 +153,43 @@ def test_relative_threshold_at_equality():
 
 
 def test_zero_sum_passes_with_zero_thresholds():
-    result = single(empty_cells(), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
+    result = single(empty_cells(), Seed.make(1, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
     assert result.absolute_pass and result.relative_pass and result.isolated
+    result = single(empty_cells(), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
+    assert result.absolute_pass
+    assert not result.relative_pass and not result.isolated
+
+
+# zero cluster energy
+
+def test_zero_energy_fails_relative_with_zero_sum():
+    result = single(empty_cells(), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=SUM_MAX - 1, relative=255))
+    assert result.sum == 0
+    assert result.absolute_pass
+    assert not result.relative_pass and not result.isolated
+    assert result.word() >> 20 & 0x7 == 0x1
+
+
+def test_zero_energy_fails_relative_with_sum_above_zero():
+    result = single(window_cells(5, 7), Seed.make(0, 7, 5, 0), configuration(3, 0, absolute=SUM_MAX - 1, relative=255))
+    assert result.sum == 28 * GROUPS
+    assert result.absolute_pass
+    assert not result.relative_pass and not result.isolated
+
+
+def test_smallest_and_top_bit_energies_pass_with_zero_sum():
+    for energy in (1, 0x8000):
+        result = single(empty_cells(), Seed.make(energy, 7, 5, 0), configuration(3, 0, absolute=0, relative=0))
+        assert result.sum == 0
+        assert result.absolute_pass and result.relative_pass and result.isolated, energy
+
+
+def test_zero_energy_in_alternate_slots():
+    energies = [0, 0x8000, 0, 1, 0, 0xFFFF, 0, 2]
+    seeds = [Seed.make(energy, 7, 5, number) for number, energy in enumerate(energies)]
+    results = event_results(empty_cells(), seeds, configuration(3, 0, relative=0), 12)
+    assert [result.relative_pass for cycle, result in results] == [energy != 0 for energy in energies]
+    assert [result.isolated for cycle, result in results] == [energy != 0 for energy in energies]
 
 
 # flags
diff --git a/rtl/result_stage.sv b/rtl/result_stage.sv
index 5cdddf6..5b5078f 100644
--- a/rtl/result_stage.sv
+++ b/rtl/result_stage.sv
@@ -40,6 +40,7 @@ module result_stage #(
     logic                  saturated;
     logic                  absolute_pass;
     logic                  relative_pass;
+    logic                  energy_zero_4;
     logic                  passes;
     logic [63:0]           word;
 
@@ -96,6 +97,12 @@ module result_stage #(
         end
     end
 
+    // from release 2.1 a seed of zero cluster energy fails the relative test;
+    // the zero detect is registered beside seed_field[4], off the compare path
+    always_ff @(posedge result_clk) begin
+        energy_zero_4 <= seed_field[3][15:0] == 16'd0;
+    end
+
     // relative limit, one adder per stage
     always_ff @(posedge result_clk) begin
         for (int i = 0; i < 4; i++) begin
@@ -133,7 +140,7 @@ module result_stage #(
     assign saturated = sum_4 == 20'hfffff;
     assign passes = ~error[4] & ~stream_error & configuration_valid;
     assign absolute_pass = passes & ~saturated & (sum_4 <= absolute_threshold);
-    assign relative_pass = passes & ({sum_4, 8'd0} <= {4'd0, product_4});
+    assign relative_pass = passes & ~energy_zero_4 & ({sum_4, 8'd0} <= {4'd0, product_4});
 
     assign word = {~configuration_valid, error[4], stream_error, read_overflow, event_number, seed_field[4][15:0], seed_field[4][19:16], seed_field[4][23:20], seed_field[4][27:24], saturated, absolute_pass & relative_pass, relative_pass, absolute_pass, sum_4};
 
diff --git a/tb/isolation_unit_tb.sv b/tb/isolation_unit_tb.sv
index e2e0d14..951981f 100644
--- a/tb/isolation_unit_tb.sv
+++ b/tb/isolation_unit_tb.sv
@@ -198,6 +198,16 @@ module isolation_unit_tb;
     int stream_error_seen = 0;
     int stream_error_events = 0;
 
+    // zero energy cases, counted from the expected word of each checked result
+    localparam int ENERGY_CASES = 6;
+    string energy_case_names [ENERGY_CASES] = '{"energy 0 with sum 0", "energy 0 with sum above 0",
+                                                "energy 1 with sum 0", "energy 0x8000 with sum 0",
+                                                "energy 0 right after a nonzero energy", "nonzero energy right after energy 0"};
+    int energy_case_seen [ENERGY_CASES] = '{default: 0};
+    longint previous_result_cycle = -2;
+    int previous_result_event = -1;
+    logic [63:0] previous_result_word = '0;
+
     // ring side model
     longint ring_cycle = 0;
     longint ring_reset_assert = 0;
@@ -343,7 +353,8 @@ module isolation_unit_tb;
         absolute = longint'(config_word[51:32]);
         relative = longint'(config_word[59:52]);
         absolute_pass = use_config && !seed_error && !stream_error && !saturated && sum <= absolute;
-        relative_pass = use_config && !seed_error && !stream_error && sum * 256 <= relative * longint'(seed[15:0]);
+        relative_pass = use_config && !seed_error && !stream_error && seed[15:0] != 16'd0
+                        && sum * 256 <= relative * longint'(seed[15:0]);
         return {!use_config, seed_error, stream_error, overflow, event_number, seed[15:0], seed[19:16],
                 seed[23:20], seed[27:24], saturated, absolute_pass && relative_pass, relative_pass,
                 absolute_pass, sum[19:0]};
@@ -552,10 +563,35 @@ module isolation_unit_tb;
                          entry.seed_number, entry.seed, entry.seed[23:20], entry.seed[19:16], entry.seed[15:0]);
     endfunction
 
+    // pairs count only for results of one event in consecutive cycles, both with a sum of 0
+    function automatic void count_energy_cases(logic [63:0] word, int event_id);
+        bit clean;
+        bit zero_sum;
+        bit zero_energy;
+        bit pair;
+        clean = word[63:61] == 3'd0;
+        zero_sum = word[19:0] == 20'd0;
+        zero_energy = word[51:36] == 16'd0;
+        pair = previous_result_cycle == cycle - 1 && previous_result_event == event_id
+               && previous_result_word[63:61] == 3'd0 && previous_result_word[19:0] == 20'd0;
+        if (clean) begin
+            if (zero_energy && zero_sum) energy_case_seen[0]++;
+            if (zero_energy && !zero_sum) energy_case_seen[1]++;
+            if (word[51:36] == 16'd1 && zero_sum) energy_case_seen[2]++;
+            if (word[51:36] == 16'h8000 && zero_sum) energy_case_seen[3]++;
+            if (pair && zero_sum && zero_energy && previous_result_word[51:36] != 16'd0) energy_case_seen[4]++;
+            if (pair && zero_sum && !zero_energy && previous_result_word[51:36] == 16'd0) energy_case_seen[5]++;
+        end
+        previous_result_cycle = cycle;
+        previous_result_event = event_id;
+        previous_result_word = word;
+    endfunction
+
     function automatic void compare_result(expect_t entry);
         int lock;
         int match;
         logic [63:0] got;
+        logic [63:0] expected;
         logic [63:0] words [3];
         got = result_data & entry.mask;
         words[0] = entry.word0;
@@ -571,6 +607,10 @@ module isolation_unit_tb;
                            result_data, (entry.word0 ^ result_data) & entry.mask));
         end else begin
             event_lock[entry.event_id] = lock & match;
+            for (int i = entry.candidates - 1; i >= 0; i--) begin
+                if (match[i]) expected = words[i];
+            end
+            count_energy_cases(expected, entry.event_id);
         end
         event_seen[entry.event_id]++;
         event_last[entry.event_id] = cycle;
@@ -1107,6 +1147,12 @@ module isolation_unit_tb;
         if (test_name == "stream_error_pass" && stream_error_seen != SEEDS * stream_error_events) begin
             fail($sformatf("%0d results with stream_error, expected %0d", stream_error_seen, SEEDS * stream_error_events));
         end
+        if (test_name == "zero_energy") begin
+            for (int i = 0; i < ENERGY_CASES; i++) begin
+                $display("case %s: %0d results", energy_case_names[i], energy_case_seen[i]);
+                if (energy_case_seen[i] == 0) fail($sformatf("no result of the case %s", energy_case_names[i]));
+            end
+        end
         if (figures) begin
             if (events < 8) fail("workload checked fewer than eight events");
             $display("FIGURE frame_latency_cycles %0d", latency);
@@ -1139,6 +1185,7 @@ module isolation_unit_tb;
     int plan_patterns = -1;
     bit plan_late_rings = 1'b0;
     bit plan_quiet_rows = 1'b0;
+    int plan_empty_rings = 0;
     int plan_front_pace = PACE_RANDOM;
     int plan_back_pace = PACE_RANDOM;
     logic [7:0] plan_number = '0;
@@ -1156,6 +1203,7 @@ module isolation_unit_tb;
         plan_patterns = -1;
         plan_late_rings = 1'b0;
         plan_quiet_rows = 1'b0;
+        plan_empty_rings = 0;
         plan_front_pace = PACE_RANDOM;
         plan_back_pace = PACE_RANDOM;
         plan_number = 8'(f);
@@ -1232,6 +1280,10 @@ module isolation_unit_tb;
                         for (int c = 0; c < column_count; c++)
                             gen_cells[g][r][c] = 16'(random_below(64));
             end
+            for (int g = 0; g < group_count; g++)
+                for (int r = 0; r < plan_empty_rings; r++)
+                    for (int c = 0; c < column_count; c++)
+                        gen_cells[g][r][c] = 16'd0;
             if (plan_tune >= 0) tune_four(configs[plan_tune]);
             plan_frame(base, plan_number, plan_front_pace, plan_back_pace);
             inject_error(base);
@@ -1352,6 +1404,12 @@ module isolation_unit_tb;
                 segment_frames = 15;
                 start = start_up(configs[0]);
             end
+            "zero_energy": begin
+                configs[0] = make_config(16'hffff, 16'h0000, 20'd900000, 8'd255);
+                configs[1] = make_config(16'hffff, {2'd1, 2'd0, 2'd1, 2'd0, 2'd0, 2'd1, 2'd0, 2'd1}, 20'd900000, 8'd0);
+                segment_frames = 14;
+                start = start_up(configs[0]);
+            end
             "random": begin
                 segment_frames = 14;
                 start = start_up(random_config());
@@ -1530,6 +1588,32 @@ module isolation_unit_tb;
         for (int i = 0; i < SEEDS; i++) extra_seed(chosen[i], make_seed(random_below(12), random_range(3, 12), i, random_range(50000, 65535)));
     endfunction
 
+    // rings 0 to 5 are left empty, so that a seed in rings 0 to 2 has a sum of 0 and one in rings 9 to 11 a sum above 0,
+    // and zero and nonzero energies alternate in seed order and therefore in the result slots of each round
+    function automatic void frame_zero_energy(int f);
+        bit zero;
+        int ring;
+        int energy;
+        plan_number = 8'(13 * f + 7);
+        plan_empty_rings = 6;
+        plan_seed_count = 0;
+
+        // relative threshold 0 from about frame 9 on
+        if (f == 6) begin
+            ring_shift_in(configs[1], 0.0);
+            ring_push(0.0, 1'b0, 1'b0, 1'b1, -1);
+        end
+
+        // walking one in the nonzero energies, one zero energy seed of each event in rings 9 to 11
+        choose_cycles(0, FRAME - 1, SEEDS, 0);
+        for (int i = 0; i < SEEDS; i++) begin
+            zero = (i + f) % 2 == 0;
+            energy = zero ? 0 : 1 << ((6 * f + i / 2) % 16);
+            ring = (i == 10 + f % 2) ? random_range(9, 11) : random_below(3);
+            extra_seed(chosen[i], make_seed(ring, random_range(3, 12), i, energy));
+        end
+    endfunction
+
     function automatic void frame_random(int f);
         int kind;
         int count;
@@ -1586,6 +1670,7 @@ module isolation_unit_tb;
             "ring_load": frame_ring_load(f, start);
             "stream_errors": frame_stream_errors(f);
             "stream_error_pass": frame_stream_error_pass(f);
+            "zero_energy": frame_zero_energy(f);
             "random": frame_random(f);
             default: ;
         endcase
