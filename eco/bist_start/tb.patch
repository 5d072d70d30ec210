--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -1425,6 +1425,58 @@
     if (mbist_fail) fail("BIST reports a failure");
   endtask
 
+  // A start sampled in the cycle that mbist_mode falls is no start, and one sampled in the
+  // cycle that it rises runs.
+  task automatic mbist_mode_edges();
+    int waited;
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
   task automatic test_mbist();
     power_up();
     random_traffic();
@@ -1447,6 +1499,7 @@
     random_traffic();
     clocks(600);
     finish_traffic();
+    mbist_mode_edges();
   endtask
 
   task automatic test_virus();
