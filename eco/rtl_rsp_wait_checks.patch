--- a/rtl/igu_rsp_xbar.sv
+++ b/rtl/igu_rsp_xbar.sv
@@ -331,6 +331,26 @@
   // --------------------------------------------------------------------------
   // Assertions
   // --------------------------------------------------------------------------
+  // A response may stay at most 128 cycles in a skid entry. The stay cannot
+  // be seen at the pins, and a count kept in an assertion's action would be
+  // built by synthesis, so each check ANDs the entry's past cycles, doubling
+  // the window at each step.
+  let held_2(x)   = x && $past(x);
+  let held_4(x)   = held_2(x) && $past(held_2(x), 2);
+  let held_8(x)   = held_4(x) && $past(held_4(x), 4);
+  let held_16(x)  = held_8(x) && $past(held_8(x), 8);
+  let held_32(x)  = held_16(x) && $past(held_16(x), 16);
+  let held_64(x)  = held_32(x) && $past(held_32(x), 32);
+  let held_128(x) = held_64(x) && $past(held_64(x), 64);
+
+  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check_stay
+    for (genvar e = 0; e < 2; e++) begin : gen_entry
+      assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1)
+                       !held_128(skid_valid_q[b][e] && !leave_skid[b][e]))
+        else $error("response held over 128 cycles in skid entry %0d of bank port %0d", e, b);
+    end
+  end
+
   for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check_port
     assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1)
                      !(store_skid[b] && skid_valid_q[b] == 2'b11))
