diff --git a/tb/isar_echo_tb.sv b/tb/isar_echo_tb.sv
index c0ba35b..a35f499 100644
--- a/tb/isar_echo_tb.sv
+++ b/tb/isar_echo_tb.sv
@@ -15,6 +15,7 @@ module isar_echo_tb;
   localparam int FAIL_GRACE = 600;         // core cycles of further checking after an error
   localparam int PRINT_LIMIT = 8;
   localparam int QUEUE_DEPTH = 64;
+  localparam int ZERO_RANGES = 8;
   localparam int FIGURE_DEPTH = 4096;
   localparam int SUSTAIN_SLACK = 500;      // core cycles after a mark for the next transfer
   localparam real LINK_PERIOD = 16.0;
@@ -73,6 +74,7 @@ module isar_echo_tb;
 
   // RUN STATE
   string test_name = "";
+  string cases_folder = "tests/cases";
   string case_folder = "";
   int seed = 1;
   bit stall_run = 1'b0;
@@ -89,6 +91,12 @@ module isar_echo_tb;
   int expected_echoes = 0;
   int expected_replies = 0;
 
+  // Echoes that op 10 declares zero have no lines in echo.hex.
+  int zero_first [0:ZERO_RANGES-1];
+  int zero_count [0:ZERO_RANGES-1];
+  int zero_ranges = 0;
+  int listed_echoes = 0;
+
   int error_count = 0;
   string first_error = "";
   int grace_cycles = 0;
@@ -166,6 +174,52 @@ module isar_echo_tb;
     return 1'b0;
   endfunction
 
+  // Repeated blocks (op 9) are checked and zero echoes (op 10) collected before the run.
+  task automatic check_script();
+    int block;
+    int zero_total;
+    zero_total = 0;
+    for (int i = 0; i + 1 < script_lines; i++) begin
+      if (script[i][63:60] == 4'd9) begin
+        block = int'(script[i][59:44]);
+        if (block < 1 || i + block >= script_lines - 1)
+          fail_now($sformatf("script line %0d: repeated block runs past the end", i));
+        for (int j = i + 1; j <= i + block; j++)
+          if (script[j][63:60] inside {4'd9, 4'd10, 4'd15})
+            fail_now($sformatf("script line %0d: op %0d inside a repeated block", j, script[j][63:60]));
+        if (script[i + block][63:60] == 4'd7)
+          fail_now($sformatf("script line %0d: repeated block ends with op 7", i + block));
+      end
+      if (script[i][63:60] == 4'd10) begin
+        if (zero_ranges == ZERO_RANGES)
+          fail_now($sformatf("script line %0d: more than %0d ranges of zero echoes", i, ZERO_RANGES));
+        zero_first[zero_ranges] = int'(script[i][31:0]);
+        zero_count[zero_ranges] = int'(script[i][59:44]);
+        if (zero_count[zero_ranges] < 1 || zero_first[zero_ranges] + zero_count[zero_ranges] > expected_echoes
+            || (zero_ranges > 0 && zero_first[zero_ranges] < zero_first[zero_ranges - 1] + zero_count[zero_ranges - 1]))
+          fail_now($sformatf("script line %0d: zero echoes %0d to %0d out of order or past echo %0d", i,
+                             zero_first[zero_ranges], zero_first[zero_ranges] + zero_count[zero_ranges] - 1,
+                             expected_echoes - 1));
+        zero_total += zero_count[zero_ranges];
+        zero_ranges++;
+      end
+    end
+    listed_echoes = expected_echoes - zero_total;
+  endtask
+
+  // index of an echo in echo.hex, or -1 for a zero echo
+  function automatic int listed_index(input int echo);
+    int skipped;
+    skipped = 0;
+    for (int r = 0; r < zero_ranges; r++) begin
+      if (echo >= zero_first[r] && echo < zero_first[r] + zero_count[r])
+        return -1;
+      if (echo >= zero_first[r] + zero_count[r])
+        skipped += zero_count[r];
+    end
+    return echo - skipped;
+  endfunction
+
   task automatic load_case();
     string path;
 
@@ -185,8 +239,8 @@ module isar_echo_tb;
     expected_replies = int'(counts[2][31:0]);
     if (script_lines < 1 || script_lines > SCRIPT_DEPTH)
       fail_now($sformatf("script of %0d lines, the bench holds 1 to %0d", script_lines, SCRIPT_DEPTH));
-    if (expected_echoes < 0 || expected_echoes > ECHO_DEPTH / ECHO_SAMPLES)
-      fail_now($sformatf("%0d echoes expected, the bench holds %0d", expected_echoes, ECHO_DEPTH / ECHO_SAMPLES));
+    if (expected_echoes < 0)
+      fail_now($sformatf("%0d echoes expected", expected_echoes));
     if (expected_replies < 0 || expected_replies > REPLY_DEPTH)
       fail_now($sformatf("%0d reply words expected, the bench holds %0d", expected_replies, REPLY_DEPTH));
 
@@ -203,20 +257,23 @@ module isar_echo_tb;
       fail_now($sformatf("%0s has more than %0d lines", path, script_lines));
     if (script[script_lines - 1][63:60] !== 4'hF)
       fail_now($sformatf("%0s does not end with op 15", path));
+    check_script();
+    if (listed_echoes < 0 || listed_echoes > ECHO_DEPTH / ECHO_SAMPLES)
+      fail_now($sformatf("%0d echoes listed in echo.hex, the bench holds %0d", listed_echoes, ECHO_DEPTH / ECHO_SAMPLES));
 
     // echo samples
     for (int i = 0; i < ECHO_DEPTH; i++)
       echo_expected[i] = WORD_UNSET;
-    if (expected_echoes > 0) begin
+    if (listed_echoes > 0) begin
       path = {case_folder, "/echo.hex"};
       if (!file_readable(path))
         fail_now($sformatf("cannot read %0s", path));
       $readmemh(path, echo_expected);
-      if (echo_expected[expected_echoes * ECHO_SAMPLES - 1] === WORD_UNSET)
-        fail_now($sformatf("%0s has fewer than %0d samples", path, expected_echoes * ECHO_SAMPLES));
-      if (expected_echoes * ECHO_SAMPLES < ECHO_DEPTH
-          && echo_expected[expected_echoes * ECHO_SAMPLES] !== WORD_UNSET)
-        fail_now($sformatf("%0s has more than %0d samples", path, expected_echoes * ECHO_SAMPLES));
+      if (echo_expected[listed_echoes * ECHO_SAMPLES - 1] === WORD_UNSET)
+        fail_now($sformatf("%0s has fewer than %0d samples", path, listed_echoes * ECHO_SAMPLES));
+      if (listed_echoes * ECHO_SAMPLES < ECHO_DEPTH
+          && echo_expected[listed_echoes * ECHO_SAMPLES] !== WORD_UNSET)
+        fail_now($sformatf("%0s has more than %0d samples", path, listed_echoes * ECHO_SAMPLES));
     end
 
     // reply words
@@ -434,9 +491,15 @@ module isar_echo_tb;
     int arg;
     int line;
     bit ended;
+    int block_start;
+    int block_end;
+    int repeats_left;
 
     line = 0;
     ended = 1'b0;
+    block_start = 0;
+    block_end = 0;
+    repeats_left = 0;
     while (!ended && line < script_lines) begin
       entry = script[line];
       op = entry[63:60];
@@ -474,10 +537,23 @@ module isar_echo_tb;
           offer_word(line, entry[32], entry[31:0], entry[40]);
         end
         4'd8: reset_in_pulse(line, arg, int'(entry[31:0]));
+        4'd9: begin
+          block_start = line + 1;
+          block_end = line + arg;
+          repeats_left = int'(entry[31:0]);
+          if (repeats_left == 0)
+            line = block_end;
+        end
+        4'd10: ;
         4'd15: ended = 1'b1;
         default: fail_now($sformatf("script line %0d: unknown op %0d", line, op));
       endcase
       line++;
+      if (repeats_left > 0 && line > block_end) begin
+        repeats_left--;
+        if (repeats_left > 0)
+          line = block_start;
+      end
     end
     if (!ended)
       fail_now("script ran out without op 15");
@@ -555,6 +631,7 @@ module isar_echo_tb;
   // ECHO CHECKER
   bit echo_active = 1'b0;
   int echo_index = 0;
+  int echo_listed = 0;
   int echo_sample = 0;
   int echo_differences = 0;
   int echoes_started = 0;
@@ -587,6 +664,7 @@ module isar_echo_tb;
     int crossing;
 
     echo_index = echoes_started;
+    echo_listed = listed_index(echo_index);
     echoes_started++;
     echo_active = 1'b1;
     echo_sample = 0;
@@ -631,7 +709,7 @@ module isar_echo_tb;
   task automatic check_sample();
     logic [31:0] expected;
     if (echo_index < expected_echoes) begin
-      expected = echo_expected[echo_index * ECHO_SAMPLES + echo_sample][31:0];
+      expected = echo_listed < 0 ? 32'h0 : echo_expected[echo_listed * ECHO_SAMPLES + echo_sample][31:0];
       if (echo_data !== expected) begin
         echo_differences++;
         report_error($sformatf("echo %0d sample %0d: expected %08h, got %08h",
@@ -745,10 +823,12 @@ module isar_echo_tb;
       stall_state = 32'h1;
     stall_run = name_contains(test_name, "stall");
     workload_run = (test_name == "workload");
-    case_folder = {"tests/cases/", test_name};
+    void'($value$plusargs("cases=%s", cases_folder));
+    case_folder = {cases_folder, "/", test_name};
     load_case();
-    $display("run %0s: core period %0.3f ns, %0d script lines, %0d echoes, %0d reply words%0s%0s",
-             test_name, core_period, script_lines, expected_echoes, expected_replies,
+    $display("run %0s from %0s: core period %0.3f ns, %0d script lines, %0d echoes (%0d zero), %0d reply words%0s%0s",
+             test_name, cases_folder, core_period, script_lines, expected_echoes, expected_echoes - listed_echoes,
+             expected_replies,
              stall_run ? $sformatf(", reply stalls from seed %0d", seed) : "",
              raw_resets ? ", test mode" : "");
 
