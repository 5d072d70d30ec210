--- a/rtl/hsr_top.sv
+++ b/rtl/hsr_top.sv
@@ -108,10 +108,12 @@
   logic [PARTITIONS-1:0] mbist_done_return;
   logic [PARTITIONS-1:0] mbist_fail_return;
 
+  // The start is judged against the mode pin as sampled with it, which is the sample that
+  // reaches the partitions beside the start, so that every partition runs or none does.
   hsr_mbist_control u_mbist_control (
     .clk                  (clk),
     .rst_n                (core_rst_n),
-    .mbist_mode           (mbist_mode_q),
+    .mbist_mode           (mbist_mode),
     .mbist_start          (mbist_start),
     .partition_mbist_start(partition_mbist_start_all),
     .partition_mbist_done (mbist_done_return),
