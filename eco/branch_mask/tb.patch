diff --git a/tb/demod_tb.sv b/tb/demod_tb.sv
index a5ad305..ce3369f 100644
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -20,6 +20,9 @@ module demod_tb;
   localparam int TailCycles = 600;
   localparam int WatchdogCycles = 2500;
 
+  // between two cases of a run every reset is held low this many sample cycles
+  localparam int RestartCycles = 16;
+
   // a stall event longer than the budget may cut the frame it lands in
   localparam int StallBudget = 290;
   localparam int AckTimeout = 1000;
@@ -107,6 +110,9 @@ module demod_tb;
   int unsigned expect_count;
   int unsigned error_count;
 
+  string run_name = "";
+  string case_names [$];
+  int unsigned case_index = 0;
   string test_name = "";
   string case_folder = "tests/cases";
   real core_period = 0.943;
@@ -126,6 +132,7 @@ module demod_tb;
 
   int unsigned failures = 0;
   int unsigned mismatches = 0;
+  bit case_reported = 1'b0;
 
   task automatic fail(input string message, input bit shown = 1'b0);
     failures++;
@@ -204,6 +211,23 @@ module demod_tb;
     end
   endtask
 
+  task automatic split_cases();
+    int unsigned first;
+
+    first = 0;
+    for (int index = 0; index <= run_name.len(); index++) begin
+      if (index == run_name.len() || run_name[index] == ",") begin
+        if (index == first) begin
+          fail($sformatf("empty case name in +test=%s", run_name));
+          return;
+        end
+        case_names.push_back(run_name.substr(first, index - 1));
+        first = index + 1;
+      end
+    end
+    test_name = case_names[0];
+  endtask
+
   // run length and watchdog bound from the stimulus
   task automatic plan_run();
     int unsigned stall_total;
@@ -347,8 +371,10 @@ module demod_tb;
   endtask
 
   initial begin
-    if (!$value$plusargs("test=%s", test_name)) begin
+    if (!$value$plusargs("test=%s", run_name)) begin
       fail("no +test=NAME given");
+    end else begin
+      split_cases();
     end
     void'($value$plusargs("cases=%s", case_folder));
     if ($value$plusargs("seed=%d", seed) && seed != 0) begin
@@ -402,7 +428,13 @@ module demod_tb;
       end
 
       if (cycle >= last_activity + TailCycles && run_complete()) begin
-        finish_run("");
+        report_case();
+        if (failures != 0 || case_index + 1 == case_names.size()) begin
+          finish_run("");
+        end else begin
+          restart_case();
+          continue;
+        end
       end
 
       @(posedge clk_sample);
@@ -641,12 +673,15 @@ module demod_tb;
   endtask
 
   initial begin
-    wait (sample_released);
     forever begin
       @(posedge clk_sample);
-      sample_edges++;
-      if (sample_edges > 2) begin
-        watch_reports();
+      if (!sample_released) begin
+        sample_edges = 0;
+      end else begin
+        sample_edges++;
+        if (sample_edges > 2) begin
+          watch_reports();
+        end
       end
     end
   end
@@ -787,6 +822,89 @@ module demod_tb;
     end
   end
 
+  // The next case starts from its cycle 0 as after power-up. Its files are read while every domain
+  // is in reset, and the domains are released in the order and after the edges of power-up.
+  task automatic restart_case();
+    $display("NOTE %0t ps: case %s done, all resets low for case %s", $time, test_name, case_names[case_index + 1]);
+    rst_core_n = 1'b0;
+    rst_sample_n = 1'b0;
+    rst_reg_n = 1'b0;
+    core_released = 1'b0;
+    sample_released = 1'b0;
+    reg_released = 1'b0;
+    stimulus_started = 1'b0;
+    case_ready = 1'b0;
+    repeat (RestartCycles) @(posedge clk_sample);
+
+    case_index++;
+    test_name = case_names[case_index];
+    clear_case();
+    load_cases();
+    if (failures == 0) begin
+      plan_run();
+    end
+    if (failures != 0) begin
+      finish_run("the case could not be loaded");
+      return;
+    end
+    case_ready = 1'b1;
+
+    fork
+      begin
+        repeat (8) @(posedge clk_sample);
+        #(SampleDrive);
+        rst_sample_n = 1'b1;
+        sample_released = 1'b1;
+      end
+      begin
+        repeat (16) @(posedge clk_core);
+        #(CoreDrive);
+        core_cycle = 0;
+        rst_core_n = 1'b1;
+        core_released = 1'b1;
+      end
+      begin
+        repeat (4) @(posedge clk_reg);
+        #(RegDrive);
+        rst_reg_n = 1'b1;
+        reg_released = 1'b1;
+      end
+    join
+    repeat (LeadCycles) @(posedge clk_sample);
+    sample_edge_time = $realtime;
+    cycle = 0;
+    stimulus_started = 1'b1;
+  endtask
+
+  // checking state of the finished case
+  task automatic clear_case();
+    event_index = 0;
+    access_queue.delete();
+    core_reset_request = 0;
+    reg_reset_request = 0;
+    stall_request = 0;
+    sample_reset_left = 0;
+    timed_reset_armed = 1'b0;
+
+    foreach (cut_allowed[index]) cut_allowed[index] = 1'b0;
+    expect_index = 0;
+    frames_cut = 0;
+    frame_run = 0;
+    frame_ready_high = 1'b0;
+    ready_low_cycles = 0;
+    stall_left = 0;
+    random_low_left = 0;
+    random_tokens = 0;
+    random_state = seed == 0 ? 32'h1 : seed;
+
+    error_index = 0;
+    shown_report = '0;
+    accesses_done = 0;
+    accesses_dropped = 0;
+    mismatches = 0;
+    case_reported = 1'b0;
+  endtask
+
   // end of run
   function automatic bit run_complete();
     return event_index == event_count && access_queue.size() == 0 && requester == Idle && reg_reset_left == 0
@@ -804,15 +922,12 @@ module demod_tb;
     return error_index == error_count;
   endfunction
 
-  task automatic finish_run(input string reason);
-    if (finished) begin
+  task automatic report_case();
+    if (case_reported) begin
       return;
     end
-    finished = 1'b1;
+    case_reported = 1'b1;
 
-    if (reason != "") begin
-      fail(reason, 1'b1);
-    end
     if (case_ready) begin
       if (!expect_done()) begin
         mismatches++;
@@ -831,7 +946,22 @@ module demod_tb;
                test_name, expect_index, frames_cut, error_index, accesses_done, accesses_dropped);
       $display("run %s: %0d core cycles, out_ready low in %0d", test_name, core_cycle, ready_low_cycles);
     end
+  endtask
 
+  task automatic finish_run(input string reason);
+    if (finished) begin
+      return;
+    end
+    finished = 1'b1;
+
+    if (reason != "") begin
+      fail(reason, 1'b1);
+    end
+    report_case();
+
+    if (failures != 0 && case_names.size() > 1) begin
+      $display("ERROR case %s failed, case %0d of %0d in the run", test_name, case_index + 1, case_names.size());
+    end
     if (failures > ReportLimit) begin
       $display("ERROR %0d failures in all, %0d of them data mismatches, the first %0d shown", failures, mismatches,
                ReportLimit);
@@ -851,11 +981,22 @@ module demod_tb;
 
   // watchdog
   initial begin
+    int unsigned watched;
+
     wait (loaded);
-    wait (stimulus_started);
-    #(watchdog_cycles * SamplePeriod);
-    finish_run($sformatf("watchdog: run %s not complete %0d sample cycles after the stimulus began", test_name,
-                         watchdog_cycles));
+    forever begin
+      wait (stimulus_started);
+      watched = case_index;
+      fork
+        begin
+          #(watchdog_cycles * SamplePeriod);
+          finish_run($sformatf("watchdog: run %s not complete %0d sample cycles after the stimulus began", test_name,
+                               watchdog_cycles));
+        end
+        wait (case_index != watched);
+      join_any
+      disable fork;
+    end
   end
 
 endmodule
