--- a/rtl/igu_rsp_xbar.sv
+++ b/rtl/igu_rsp_xbar.sv
@@ -103,22 +103,44 @@
   // --------------------------------------------------------------------------
   // Slice arbiters
   // --------------------------------------------------------------------------
-  // A head response goes first, the rest round robin over the ports.
+  // A head response goes first. The rest go by a rotation over the ports
+  // whose older skid entry (or only one) belongs to the slice: the first such
+  // port at or after the starting point is the waiting port, and the starting
+  // point moves up to it and stays there until the rotation serves it. While
+  // the waiting port offers another entry, the slice takes the first port
+  // that offers its entry after the starting point, as in release 1.0. Only
+  // the starting point's next state differs from release 1.0.
   logic [NUM_BANKS-1:0] candidate      [NUM_SLICES];
   logic [NUM_BANKS-1:0] head_candidate [NUM_SLICES];
   logic [NUM_BANKS-1:0] after_last_q   [NUM_SLICES];
   logic [NUM_BANKS-1:0] candidate_high [NUM_SLICES];
   logic [NUM_BANKS-1:0] rotate_win     [NUM_SLICES];
+  logic [NUM_BANKS-1:0] counted        [NUM_SLICES];
+  logic [NUM_BANKS-1:0] counted_high   [NUM_SLICES];
+  logic [NUM_BANKS-1:0] wait_port      [NUM_SLICES];
+  logic [NUM_BANKS-1:0] wait_win       [NUM_SLICES];
   logic [NUM_BANKS-1:0] win            [NUM_SLICES];
   logic [NUM_BANKS-1:0] port_won;
+  logic [NUM_BANKS-1:0] older_entry;
+  logic [NUM_SLICES-1:0] older_slice   [NUM_BANKS];
+
+  // The entry that a port offers when it has no head entry
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      older_entry[b] = (skid_valid_q[b] == 2'b11) ? skid_older_q[b] : skid_valid_q[b][1];
+      older_slice[b] = older_entry[b] ? skid_slice_q[b][1] : skid_slice_q[b][0];
+    end
+  end
 
   always_comb begin
     for (int s = 0; s < NUM_SLICES; s++) begin
       for (int b = 0; b < NUM_BANKS; b++) begin
         candidate[s][b]      = offer_slice[b][s] && !discard;
         head_candidate[s][b] = candidate[s][b] && offer_head[b];
+        counted[s][b]        = (skid_valid_q[b] != 2'b00) && older_slice[b][s] && !discard;
       end
       candidate_high[s] = candidate[s] & after_last_q[s];
+      counted_high[s]   = counted[s] & after_last_q[s];
       rotate_win[s] = '0;
       for (int b = NUM_BANKS - 1; b >= 0; b--) begin
         if (candidate[s][b]) begin
@@ -135,6 +157,26 @@
           end
         end
       end
+      wait_port[s] = '0;
+      for (int b = NUM_BANKS - 1; b >= 0; b--) begin
+        if (counted[s][b]) begin
+          wait_port[s] = '0;
+          wait_port[s][b] = 1'b1;
+        end
+      end
+      if (counted_high[s] != '0) begin
+        wait_port[s] = '0;
+        for (int b = NUM_BANKS - 1; b >= 0; b--) begin
+          if (counted_high[s][b]) begin
+            wait_port[s] = '0;
+            wait_port[s][b] = 1'b1;
+          end
+        end
+      end
+      // With the starting point at the waiting port, the rotation's first
+      // offered port is the waiting port whenever it offers its entry, since
+      // a port that offers the slice an entry that is not a head entry counts.
+      wait_win[s] = wait_port[s] & candidate[s];
       win[s] = (head_candidate[s] != '0) ? head_candidate[s] : rotate_win[s];
     end
     port_won = '0;
@@ -143,15 +185,19 @@
     end
   end
 
+  // The starting point: just after the waiting port once the rotation has
+  // served it, else at the waiting port, where a head win or a win of another
+  // port (while the waiting port offers another entry) leaves it. With no
+  // waiting port it stays where it is.
   always_ff @(posedge core_clk) begin
     for (int s = 0; s < NUM_SLICES; s++) begin
       if (!core_rst_n) begin
         after_last_q[s] <= '1;
-      end else if (win[s] != '0) begin
+      end else if (wait_port[s] != '0) begin
         for (int b = 0; b < NUM_BANKS; b++) begin
           after_last_q[s][b] <= 1'b0;
-          for (int w = 0; w < b; w++) begin
-            if (win[s][w]) begin
+          for (int w = 0; w <= b; w++) begin
+            if (wait_port[s][w] && (w < b || head_candidate[s] != '0 || wait_win[s] == '0)) begin
               after_last_q[s][b] <= 1'b1;
             end
           end
@@ -343,6 +389,9 @@
   for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_check_slice
     assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(head_candidate[s]))
       else $error("two head responses for slice %0d", s);
+    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1)
+                     head_candidate[s] != '0 || wait_win[s] == '0 || win[s] == wait_port[s])
+      else $error("slice %0d passes over its waiting port while it offers the slice's entry", s);
   end
 
 endmodule
