--- a/rtl/hsr_register_block.sv
+++ b/rtl/hsr_register_block.sv
@@ -150,12 +150,26 @@
     end
   end
 
+  // A write to a counter clears it, whatever the data, and the events of the
+  // cycle that performs the write are not counted.
+  logic hit_count_clear;
+  logic warp_count_clear;
+
+  assign hit_count_clear = access && req_write && req_addr == REG_HIT_COUNT;
+  assign warp_count_clear = access && req_write && req_addr == REG_WARP_COUNT;
+
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || hit_count_clear) begin
       hit_count <= '0;
-      warp_count <= '0;
     end else begin
       hit_count <= hit_count + 32'(hits_taken);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || warp_count_clear) begin
+      warp_count <= '0;
+    end else begin
       warp_count <= warp_count + 32'(warps_sent);
     end
   end
