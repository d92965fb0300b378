--- a/tb/onega_cs_tb.sv
+++ b/tb/onega_cs_tb.sv
@@ -81,6 +81,7 @@
   // RUN SETTINGS
   string       test_name = "workload";
   string       case_dir = "tests/cases";
+  string       follow_name = "";               // case run after the test's own, behind a counter clear
   int unsigned seed = 0;
   real         period_ns = 1.111;
   real         clk_high_ns = 0.5;
@@ -1038,6 +1039,24 @@
     wait_outputs(0);
     check_counters(0);
     if (exercise_registers) clear_counters();
+    if (follow_name != "") run_follow_case();
+  endtask
+
+  // FOLLOW-ON CASE
+  // The density intake stays synchronized from the first case, so the second must open with band 0.
+  task automatic run_follow_case();
+    clear_counters();
+    out_slot = 1;
+    out_index = 0;
+    out_event = 0;
+    take_event = 0;
+    take_word = 0;
+    fork
+      drive_candidates(1, 1'b0);
+      drive_densities(1);
+    join
+    wait_outputs(1);
+    check_counters(1);
   endtask
 
   // SETUP
@@ -1046,6 +1065,7 @@
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("then=%s", follow_name));
     if (period_ns < 0.1 || period_ns > 100.0) fail($sformatf("period_ns %f out of range", period_ns));
     for (int stream = 0; stream < 4; stream++) random_state[stream] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + stream + 1);
 
@@ -1055,7 +1075,7 @@
       "stalls":           begin case_name[0] = "workload"; stall_outputs = 1'b1; end
       "overflow", "empty", "rho_slip", "clustered", "repeat_positions": ;
       "edges":            gap_inputs = 1'b1;
-      "dense_conflicts":  pace_events = 1'b1;
+      "dense_conflicts", "rotation": pace_events = 1'b1;
       "reset_core":       begin case_name[0] = "reset_pre"; case_name[1] = "reset_post"; reset_core_test = 1'b1; end
       "reset_reg":        begin case_name[0] = "workload"; reset_reg_test = 1'b1; end
       "registers":        begin case_name[0] = "area_change"; exercise_registers = 1'b1; end
@@ -1064,6 +1084,14 @@
 
     load_case(0);
     if (reset_core_test) load_case(1);
+    if (follow_name != "") begin
+      if (reset_core_test) fail("reset_core takes no case after its own");
+      case_name[1] = follow_name;
+      load_case(1);
+      if (event_count[1] == 0 || set_count[1] == 0) fail($sformatf("case %s has no event or no density set", follow_name));
+      if (rho_mem[MAX_WORDS][18:16] != 3'd0 || count(1, COUNT_RHO_DROPPED) != 0)
+        fail($sformatf("case %s must open with a band 0 word and drop no density word", follow_name));
+    end
     if (event_count[0] == 0 || set_count[0] == 0) fail($sformatf("case %s has no event or no density set", case_name[0]));
 
     if (measure_figures && event_count[0] < 4) fail("the workload needs at least four events to measure the interval");
