--- a/tb/gldpc_engine_tb.sv
+++ b/tb/gldpc_engine_tb.sv
@@ -66,6 +66,7 @@
   int          low_ps = 445;
   int          high_ps = 444;
   int          skew_ps = 55;
+  int          test_mode_level = 0;
 
   // Case contents
   logic [65:0] in_beats[$];
@@ -105,6 +106,9 @@
   realtime     last_sof_time = -1;
   longint      frame_cycles = -1;
   int          frame_intervals = 0;
+  bit          gated_checking = 1'b0;
+  longint      gated_checks = 0;
+  realtime     rst_change_time = -1;
 
   // Reset plan
   bit          reset_armed = 1'b0;
@@ -121,9 +125,12 @@
     #1;
   endtask
 
-  // Report a wrong beat or status word, and stop at the limit
+  // Report a wrong beat or status word, and stop at the limit. In test mode the open clock gates load registers
+  // that the function holds, so the values are only counted there.
   task automatic mismatch(input string reason);
     mismatches++;
+    if (test_mode)
+      return;
     if (mismatches >= mismatch_limit)
       fail(reason);
     $display("cycle %0d: mismatch %0d: %s", cycle, mismatches, reason);
@@ -292,6 +299,42 @@
                      stat_valid));
   endtask
 
+  // Gated outputs
+
+  function automatic string gated_fault();
+    if (dec_valid === 1'b0 && dec_data !== 32'h0)
+      return $sformatf("dec_data %08h while dec_valid %b", dec_data, dec_valid);
+    if (dec_valid === 1'b0 && dec_sof !== 1'b0)
+      return $sformatf("dec_sof %b while dec_valid %b", dec_sof, dec_valid);
+    if (dec_valid === 1'b0 && dec_eof !== 1'b0)
+      return $sformatf("dec_eof %b while dec_valid %b", dec_eof, dec_valid);
+    if (stat_valid === 1'b0 && stat_word !== 32'h0)
+      return $sformatf("stat_word %08h while stat_valid %b", stat_word, stat_valid);
+    return "";
+  endfunction
+
+  task automatic check_gated(input string when);
+    string fault;
+
+    fault = gated_fault();
+    gated_checks++;
+    if (fault != "")
+      fail($sformatf("%s: %s, expected 0 while not valid", when, fault));
+  endtask
+
+  // Check both clock edges a skew after each, once rst_n has first fallen. A reset edge in the same time step
+  // may not have reached the ports yet, so the check then waits a picosecond more.
+  task automatic watch_gated_outputs();
+    forever begin
+      @(clk);
+      #(skew_ps / 1000.0);
+      if ($realtime == rst_change_time)
+        #0.001;
+      if (gated_checking)
+        check_gated(clk ? "after the rising edge" : "after the falling edge");
+    end
+  endtask
+
   task automatic take_beat();
     int frame;
     int beat;
@@ -488,6 +531,7 @@
     offset = pick(2, period_ps - skew_ps - 4);
     #(offset / 1000.0);
     rst_n = 1'b0;
+    rst_change_time = $realtime;
     resets++;
     $display("cycle %0d: %s, rst_n falls %0d ps after the edge for %0d edges, after %0d transfers, %0d beats, %0d status words",
              cycle, label, skew_ps + offset, edges, in_index, out_index, stat_index);
@@ -496,6 +540,10 @@
     // Check the asynchronous fall
     #0.001;
     check_quiet("just after rst_n fell, before any edge");
+    if (!gated_checking)
+      $display("cycle %0d: checking dec_data, dec_sof, dec_eof and stat_word at 0 while not valid", cycle);
+    gated_checking = 1'b1;
+    check_gated("just after rst_n fell, before any edge");
 
     // Hold reset
     for (int edge_count = 1; edge_count <= edges; edge_count++) begin
@@ -507,7 +555,10 @@
     offset = pick(2, period_ps - skew_ps - 4);
     #(offset / 1000.0);
     rst_n = 1'b1;
-    quiet_until = cycle + 1;
+    rst_change_time = $realtime;
+
+    // Skip the quiet edge in test mode, where the synchronizer is bypassed and llr_ready may rise at once
+    quiet_until = test_mode ? cycle : cycle + 1;
     ready_deadline = cycle + 3;
     last_progress = cycle;
     traffic_start = cycle;
@@ -652,6 +703,8 @@
     void'($value$plusargs("resets=%d", reset_count));
     void'($value$plusargs("mismatch_limit=%d", mismatch_limit));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("test_mode=%d", test_mode_level));
+    test_mode = test_mode_level != 0;
     if (test_name == "reset" && phase == "")
       phase = "random";
 
@@ -662,14 +715,18 @@
     low_ps = period_ps - high_ps;
     skew_ps = (period_ps / 16 > 2) ? period_ps / 16 : 2;
     void'($urandom(seed));
-    $display("test %s, case %s, seed %0d, period %0d ps", test_name, case_name, seed, period_ps);
+    $display("test %s, case %s, seed %0d, period %0d ps, test_mode %b", test_name, case_name, seed, period_ps,
+             test_mode);
   endtask
 
   // Summary
 
   task automatic finish_run();
-    if (mismatches > 0)
+    if (mismatches > 0 && !test_mode)
       fail($sformatf("%0d mismatching beats or status words", mismatches));
+    if (test_mode)
+      $display("summary: test mode, %0d beats or status words differ from the function and are not judged",
+               mismatches);
     if (words_checked > 0) begin
       $display("FIGURE half_iteration_cycles %0d", max_half_iteration);
       $display("FIGURE siso_latency_cycles %0d", max_siso_latency);
@@ -685,6 +742,7 @@
              test_name, case_name, cycle, transfers, idle_cycles, held_cycles);
     $display("summary: %0d beats and %0d status words checked, %0d resets including the first", beats_checked,
              words_checked, resets);
+    $display("summary: %0d checks of the gated outputs", gated_checks);
     $display("BENCH PASS");
     $finish;
   endtask
@@ -695,6 +753,7 @@
     plan_reset();
     fork
       run_clock();
+      watch_gated_outputs();
       run_watchdog(longint'(20000 + 7000 * (stat_words.size() + 1) * ((test_name == "reset") ? reset_count + 1 : 1)));
     join_none
 
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -68,6 +68,25 @@
     end
   end
 
+  // Check the gated outputs at 0 while their valid is 0. The case inequality takes X, Z and 1 alike, and an
+  // unknown valid is left to the check above.
+  task automatic check_gated(input string when);
+    if (dec_valid === 1'b0 && {dec_data, dec_sof, dec_eof} !== 34'h0) begin
+      $display("XCHECK FAIL cycle %0d, %s: dec_data %h, dec_sof %b, dec_eof %b while dec_valid %b, expected 0", cycle,
+               when, dec_data, dec_sof, dec_eof, dec_valid);
+      $fatal(1);
+    end
+    if (stat_valid === 1'b0 && stat_word !== 32'h0) begin
+      $display("XCHECK FAIL cycle %0d, %s: stat_word %h while stat_valid %b, expected 0", cycle, when, stat_word,
+               stat_valid);
+      $fatal(1);
+    end
+  endtask
+
+  always @(negedge clk)
+    if (checking)
+      check_gated("falling edge");
+
   // Count outputs
   always @(posedge clk) begin
     cycle <= cycle + 1;
@@ -95,6 +114,16 @@
 
     // Reset
     #0.2 rst_n = 1'b0;
+
+    // Check the valids and the gated outputs before any edge, since the reset gates the valids at once
+    #0.1;
+    if (dec_valid !== 1'b0 || stat_valid !== 1'b0) begin
+      $display("XCHECK FAIL just after rst_n fell: dec_valid %b, stat_valid %b, expected 0", dec_valid, stat_valid);
+      $fatal(1);
+    end
+    check_gated("just after rst_n fell");
+    $display("valids and gated outputs at 0 just after rst_n fell");
+
     repeat (4) @(posedge clk);
     checking = 1'b1;
     $display("cycle %0d: reset has acted, checking control outputs", cycle);
