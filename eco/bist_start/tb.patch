--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -1449,6 +1449,59 @@
     finish_traffic();
   endtask
 
+  // A start sampled in the cycle that mbist_mode falls is no start, and one sampled in the
+  // cycle that it rises runs.
+  task automatic test_mbist_mode_edges();
+    int waited;
+    power_up();
+    mbist_mode = 1'b1;
+    clocks(4);
+    run_bist("");
+
+    mbist_mode = 1'b0;
+    mbist_start = 1'b1;
+    clocks(1);
+    mbist_start = 1'b0;
+    for (waited = 0; waited < 3000; waited++) begin
+      if (!mbist_done || mbist_fail) begin
+        fail($sformatf("a start with mbist_mode falling changed mbist_done/mbist_fail to %b/%b after %0d cycles",
+                       mbist_done, mbist_fail, waited + 1));
+        break;
+      end
+      clocks(1);
+    end
+    mbist_mode = 1'b1;
+    clocks(4);
+    run_bist("");
+
+    mbist_mode = 1'b0;
+    clocks(4);
+    core_reset();
+    wait_ready();
+    clocks(20);
+    if (mbist_done || mbist_fail) fail("mbist_done or mbist_fail high after the core reset");
+    mbist_mode = 1'b1;
+    mbist_start = 1'b1;
+    clocks(1);
+    mbist_start = 1'b0;
+    waited = 1;
+    while (!mbist_done && waited < BIST_LIMIT) begin
+      clocks(1);
+      waited++;
+    end
+    $display("BIST with mbist_mode rising: done after %0d cycles, fail %0d", waited, mbist_fail);
+    if (!mbist_done) fail($sformatf("a start with mbist_mode rising gave no run in %0d cycles", waited));
+    if (mbist_fail) fail("BIST reports a failure");
+
+    mbist_mode = 1'b0;
+    clocks(4);
+    core_reset();
+    wait_ready();
+    random_traffic();
+    clocks(300);
+    finish_traffic();
+  endtask
+
   task automatic test_virus();
     test_mode = 1'b1;
     mbist_mode = 1'b1;
@@ -1620,6 +1673,7 @@
       end
       "resets": test_resets();
       "mbist": test_mbist();
+      "mbist_mode_edges": test_mbist_mode_edges();
       "virus": test_virus();
       "random": test_random();
       "counter_clear": test_counter_clear();
