--- a/model/hsr_model.sv
+++ b/model/hsr_model.sv
@@ -58,6 +58,8 @@
   class register_map;
     bit [15:0] seed;
     bit [15:0] timeout;
+    longint unsigned cleared_low[2];   // bench count at the last clear of HIT_COUNT and WARP_COUNT, earliest
+    longint unsigned cleared_high[2];  // and latest
 
     function new();
       reset();
@@ -66,6 +68,8 @@
     function void reset();
       seed = 16'd0;
       timeout = 16'd1024;
+      cleared_low = '{0, 0};
+      cleared_high = '{0, 0};
     endfunction
 
     function void write(bit [3:0] address, bit [31:0] data);
@@ -80,6 +84,33 @@
       return address == 4'h4 || address == 4'h5;
     endfunction
 
+    // COUNTER CLEAR
+    // A write to a counter clears it in the core cycle in which the write is performed. The bench
+    // places that cycle only between its request and its ack, so a clear is held as the range of the
+    // bench's counts over those cycles until an idle read fixes it.
+    function void clear_counter(bit [3:0] address, longint unsigned low, longint unsigned high);
+      int index;
+      index = int'(address) - 4;
+      cleared_low[index] = low;
+      cleared_high[index] = high;
+    endfunction
+
+    // Range of a counter read while the bench counted from low to high
+    function void counter_range(bit [3:0] address, longint unsigned low, longint unsigned high,
+                                output longint unsigned want_low, output longint unsigned want_high);
+      int index;
+      index = int'(address) - 4;
+      want_low = (low > cleared_high[index]) ? low - cleared_high[index] : 0;
+      want_high = (high > cleared_low[index]) ? high - cleared_low[index] : 0;
+    endfunction
+
+    function void counter_settled(bit [3:0] address, longint unsigned count, longint unsigned value);
+      int index;
+      index = int'(address) - 4;
+      cleared_low[index] = count - value;
+      cleared_high[index] = count - value;
+    endfunction
+
     // Expected read of a register other than a counter. STATUS takes its BIST bits from the pins.
     function bit [31:0] expected(bit [3:0] address, bit mbist_done, bit mbist_fail);
       case (address)
