--- a/tb/hsr_tb.sv
+++ b/tb/hsr_tb.sv
@@ -437,11 +437,21 @@
     completed = 1'b1;
   endtask
 
+  // The bench's count of hits or warps at a cycle of the last 256
+  function automatic longint unsigned counted(logic [3:0] address, longint at);
+    if (at < 1) return 0;
+    return (address == 4'h4) ? hit_history[at % 256] : warp_history[at % 256];
+  endfunction
+
   task automatic write_register(logic [3:0] address, logic [31:0] data);
     logic [31:0] ignored;
     bit completed;
     reg_access(1'b1, address, data, ignored, completed);
     if (completed) registers.write(address, data);
+    if (completed && registers.is_counter(address)) begin
+      registers.clear_counter(address, counted(address, longint'(reg_req_cycle) - COUNT_LAG),
+                              counted(address, longint'(reg_ack_cycle)));
+    end
   endtask
 
   task automatic read_register(logic [3:0] address, output logic [31:0] data);
@@ -450,7 +460,12 @@
     if (!completed) fail($sformatf("read of %s did not complete", register_map::name(address)));
   endtask
 
-  // A count read in traffic lies between the bench's count a little before the request and its count at the ack.
+  // A count read in traffic lies between the bench's count a little before the request and its count at the ack,
+  // less its count at the last clear. An idle read is exact and fixes a clear that was made in traffic.
+  longint unsigned counter_low = 0;
+  longint unsigned counter_high = 0;
+  logic [31:0] counter_value = 32'd0;
+
   task automatic check_register(logic [3:0] address, bit idle = 1'b1);
     logic [31:0] value;
     logic [31:0] want;
@@ -462,15 +477,16 @@
         low = (address == 4'h4) ? hits_since_reset : warps_since_reset;
         high = low;
       end else begin
-        low = 0;
-        if (reg_req_cycle > COUNT_LAG) begin
-          low = (address == 4'h4) ? hit_history[(reg_req_cycle - COUNT_LAG) % 256]
-                                  : warp_history[(reg_req_cycle - COUNT_LAG) % 256];
-        end
-        high = (address == 4'h4) ? hit_history[reg_ack_cycle % 256] : warp_history[reg_ack_cycle % 256];
+        low = counted(address, longint'(reg_req_cycle) - COUNT_LAG);
+        high = counted(address, longint'(reg_ack_cycle));
       end
-      if (value < 32'(low) || value > 32'(high)) begin
-        fail($sformatf("%s reads %0d, bench counts %0d to %0d", register_map::name(address), value, low, high));
+      registers.counter_range(address, low, high, counter_low, counter_high);
+      counter_value = value;
+      if (value < 32'(counter_low) || value > 32'(counter_high)) begin
+        fail($sformatf("%s reads %0d, bench counts %0d to %0d", register_map::name(address), value, counter_low,
+                       counter_high));
+      end else if (idle) begin
+        registers.counter_settled(address, low, value);
       end
     end else begin
       want = registers.expected(address, mbist_done, mbist_fail);
@@ -1440,6 +1456,126 @@
     run_bist("virus");
   endtask
 
+  // COUNTER CLEAR
+  // The write data must not matter, and a counter must reach the clear with counts in it.
+  task automatic clear_idle(logic [3:0] address, logic [31:0] data);
+    logic [3:0] other;
+    longint unsigned count;
+    longint unsigned previous;
+    longint unsigned ignored;
+    other = (address == 4'h4) ? 4'h5 : 4'h4;
+    count = (address == 4'h4) ? hits_since_reset : warps_since_reset;
+    registers.counter_range(address, count, count, previous, ignored);
+    if (previous == 0) fail($sformatf("%s holds no count to clear", register_map::name(address)));
+    write_register(address, data);
+    check_register(address);
+    $display("counter clear: %s written 0x%08h idle, %0d before, reads %0d", register_map::name(address), data,
+             previous, counter_value);
+    check_register(other);
+  endtask
+
+  // The first read after a write in traffic may hold only what the bench counted after the write.
+  // The other counter, read next, must still hold its count unless a core reset has just cleared it.
+  task automatic clear_in_traffic(logic [3:0] address, logic [31:0] data, bit other_counts = 1'b1);
+    logic [3:0] other;
+    other = (address == 4'h4) ? 4'h5 : 4'h4;
+    write_register(address, data);
+    check_register(address, 1'b0);
+    $display("counter clear: %s written 0x%08h in traffic, reads %0d, %0d to %0d allowed",
+             register_map::name(address), data, counter_value, counter_low, counter_high);
+    check_register(other, 1'b0);
+    if (other_counts && counter_low == 0) begin
+      fail($sformatf("%s holds no count while %s is cleared", register_map::name(other), register_map::name(address)));
+    end
+  endtask
+
+  // Counts after a clear, first with traffic at the clear, then from an idle clear, which must be exact.
+  task automatic counts_after_clear(logic [31:0] data);
+    finish_traffic();
+    clear_idle(4'h4, data);
+    random_traffic();
+    clocks(300);
+    finish_traffic();
+    clear_idle(4'h5, ~data);
+    random_traffic();
+    clocks(300);
+    finish_traffic();
+  endtask
+
+  task automatic test_counter_clear();
+    power_up();
+    check_counters();
+
+    // idle, each counter alone, in both orders
+    random_traffic();
+    clocks(400);
+    finish_traffic();
+    clear_idle(4'h4, 32'h0000_0000);
+    clear_idle(4'h5, 32'hffff_ffff);
+    random_traffic();
+    clocks(300);
+    finish_traffic();
+    clear_idle(4'h5, 32'h8000_0001);
+    clear_idle(4'h4, 32'h5a5a_a5a5);
+
+    // writes elsewhere and reads leave the counts alone
+    random_traffic();
+    clocks(300);
+    finish_traffic();
+    write_register(4'h3, 32'hffff_ffff);
+    for (int address = 6; address < 16; address++) write_register(4'(address), 32'hffff_ffff);
+    write_register(4'h0, 32'd0);
+    write_register(4'h1, 32'd1024);
+    write_register(4'h2, 32'd0);
+    check_counters();
+    check_counters();
+
+    // in traffic
+    random_traffic();
+    clocks(300);
+    clear_in_traffic(4'h4, 32'hffff_ffff);
+    clocks(200);
+    clear_in_traffic(4'h5, 32'h0000_0000);
+    clocks(200);
+    clear_in_traffic(4'h5, 32'h0000_0001);
+    clear_in_traffic(4'h4, 32'h0000_0004);
+    counts_after_clear(32'h0000_0005);
+
+    // core reset alone, a counter written first after it
+    random_traffic();
+    clocks(300);
+    core_reset();
+    clear_in_traffic(4'h4, 32'h0000_0004, 1'b0);
+    clocks(300);
+    clear_in_traffic(4'h5, 32'hffff_ffff);
+    clocks(200);
+    clear_in_traffic(4'h4, 32'h1234_5678);
+    counts_after_clear(32'h0000_0000);
+
+    // register-port reset alone
+    random_traffic();
+    clocks(300);
+    register_reset();
+    clear_in_traffic(4'h5, 32'h0000_0005);
+    clocks(200);
+    clear_in_traffic(4'h4, 32'h0000_0000);
+    counts_after_clear(32'hffff_ffff);
+
+    // both resets
+    random_traffic();
+    clocks(300);
+    fork
+      core_reset(48);
+      register_reset();
+    join
+    clear_in_traffic(4'h5, 32'h0000_0000, 1'b0);
+    clocks(300);
+    clear_in_traffic(4'h4, 32'hffff_ffff);
+    clocks(200);
+    clear_in_traffic(4'h5, 32'h0000_0005);
+    counts_after_clear(32'h8000_0000);
+  endtask
+
   // RANDOM MIX
   task automatic test_random();
     power_up();
@@ -1478,11 +1614,15 @@
       "one_key": test_one_key();
       "eviction": test_eviction();
       "flush": test_flush();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        test_counter_clear();
+      end
       "resets": test_resets();
       "mbist": test_mbist();
       "virus": test_virus();
       "random": test_random();
+      "counter_clear": test_counter_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     clocks(10);
