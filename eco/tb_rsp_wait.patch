--- a/tb/igu_bank_slaves.sv
+++ b/tb/igu_bank_slaves.sv
@@ -93,6 +93,9 @@
   logic [87:0] last_tag = 0;
   int unsigned waited [BANKS] = '{default: 0};
   int unsigned wait_longest = 0;
+  int unsigned wait_case_longest = 0;
+  int          wait_case_port = -1;
+  int unsigned tag_wait [2048] = '{default: 0};
 
   function automatic void clear();
     for (int b = 0; b < BANKS; b++) begin
@@ -111,6 +114,18 @@
     return owed_total;
   endfunction
 
+  function automatic void clear_case_waits();
+    wait_case_longest = 0;
+    wait_case_port = -1;
+  endfunction
+
+  // Holds a pending response back until the given cycle
+  function automatic void set_due(input int b, input logic [10:0] tag, input int unsigned due);
+    foreach (pending[b][k])
+      if (pending[b][k].tag == tag)
+        pending[b][k].due = due;
+  endfunction
+
   // Requests and responses in flight at a core reset belong to ended streams.
   always @(negedge core_rst_n) begin
     for (int b = 0; b < BANKS; b++) begin
@@ -206,6 +221,10 @@
           waited[b]++;
           if (waited[b] > wait_longest)
             wait_longest = waited[b];
+          if (waited[b] > wait_case_longest) begin
+            wait_case_longest = waited[b];
+            wait_case_port = b;
+          end
           response_wait_bound : assert (wait_limit == 0 || waited[b] != wait_limit + 1)
             else fail($sformatf("response on bank port %0d (tag %h) offered for more than %0d cycles",
                                 b, presented[b].tag, wait_limit));
@@ -213,6 +232,7 @@
 
         // Response taken
         if (presenting[b] && bank_rsp_ready[b]) begin
+          tag_wait[presented[b].tag] = waited[b];
           waited[b] = 0;
           presenting[b] = 0;
           tag_owed[presented[b].tag] = 0;
--- a/tb/igu_tb.sv
+++ b/tb/igu_tb.sv
@@ -35,13 +35,11 @@
   localparam int  MIN_RESET_CYCLES = 8;
   localparam real DRIVE_DELAY      = 0.1;
 
-  // A response waits at the pins only behind two full skid entries. Head
-  // responses restart the rotation after their own port, so the older entry
-  // is bounded by its slice's reorder slots, 2 x 255 cycles, plus one for a
-  // kept entry ahead of it and one for bank_rsp_ready (specification,
-  // section 6.7). With no head response the older entry loses to at most
-  // seven other ports.
-  localparam int  RESPONSE_WAIT_LIMIT = 2 * 255 + 2;
+  // A response waits at the pins only behind two full skid entries, and the
+  // rotation that waits for each slice's older entry bounds the wait by 47
+  // cycles (specification, section 6.7). The target of 64 is asserted. With
+  // no head response the older entry loses to at most seven other ports.
+  localparam int  RESPONSE_WAIT_LIMIT = 64;
   localparam int  ROTATION_WAIT_LIMIT = 7 + 1;
 
   function automatic logic [11:0] reg_addr(input int s, input logic [11:0] offset);
@@ -1724,6 +1722,362 @@
     // No count may stay raised: a START after one more core reset runs.
     core_reset(MIN_RESET_CYCLES);
     check_function(130);
+
+    // Response wait cases
+    wait_case_worst();
+    wait_case_e1();
+    wait_case_e2();
+    wait_case_e3();
+    wait_case_e4();
+    wait_case_e5();
+    wait_case_empty_port();
+    wait_case_kept_head();
+  endtask
+
+  // ==========================================================================
+  // Response wait cases
+  // ==========================================================================
+  // Each case starts its streams while every bank holds its responses, and
+  // then sets the order in which the banks return them (specification,
+  // section 6.7). Element p of a case's stream has slot wait_slot[s] + p.
+
+  descriptor_t wait_desc [SLICES];
+  logic [7:0]  wait_slot [SLICES];
+
+  // Unit stride with element 0 on the given bank. Shift 0 puts eight
+  // elements in one word, so that the stream visits the banks in runs of
+  // eight, and shift 6 keeps it on one bank.
+  function automatic descriptor_t wait_stream(input int s, input longint count, input logic [2:0] shift,
+                                              input int bank, input int variant);
+    descriptor_t desc;
+    desc = make_desc(PATTERN_UNIT, s, count, shift, variant);
+    desc.elem_base = desc.elem_base + 40'(8 * ((bank + 8 - int'(element_address(desc, 0)[5:3])) % 8));
+    return desc;
+  endfunction
+
+  function automatic logic [10:0] wait_tag(input int s, input int p);
+    return {3'(s), wait_slot[s] + 8'(p)};
+  endfunction
+
+  // Element p of slice s joins the order of its bank, held back until the
+  // given cycle if one is given.
+  function automatic void queue_response(input int s, input int p, input int unsigned due = 0);
+    int b;
+    b = int'(element_address(wait_desc[s], p)[5:3]);
+    u_banks.forced[b].push_back(wait_tag(s, p));
+    if (due != 0)
+      u_banks.set_due(b, wait_tag(s, p), due);
+  endfunction
+
+  function automatic void wait_release(input logic [7:0] banks);
+    for (int b = 0; b < BANKS; b++)
+      if (banks[b])
+        u_banks.hold[b] = 0;
+  endfunction
+
+  // The banks hold every response and then return only those put in order.
+  task automatic wait_case_start(input logic [7:0] mask);
+    int unsigned deadline;
+    bit owed;
+    u_banks.set_latency(4, 4);
+    u_banks.set_ready_percent(100);
+    u_banks.random_order = 0;
+    u_banks.stagger_req  = 0;
+    u_banks.stagger_rsp  = 0;
+    u_sinks.set_ready_percent(100);
+    for (int b = 0; b < BANKS; b++) begin
+      u_banks.hold[b] = 1;
+      u_banks.slice_mask[b] = 8'h00;
+    end
+    for (int s = 0; s < SLICES; s++)
+      if (mask[s])
+        launch(s, wait_desc[s]);
+    deadline = cycle + 2000;
+    owed = 0;
+    while (!owed && cycle < deadline) begin
+      @(negedge core_clk);
+      owed = 1;
+      for (int s = 0; s < SLICES; s++)
+        if (mask[s] && request_count[s] < stream_expected[s])
+          owed = 0;
+    end
+    if (!owed)
+      fail($sformatf("wait case: streams %b did not make all their requests", mask));
+
+    // Requests reach each bank in stream order.
+    for (int s = 0; s < SLICES; s++) begin
+      int b;
+      if (!mask[s])
+        continue;
+      b = int'(element_address(wait_desc[s], 0)[5:3]);
+      foreach (u_banks.pending[b][k])
+        if (u_banks.pending[b][k].tag[10:8] == 3'(s)) begin
+          wait_slot[s] = u_banks.pending[b][k].tag[7:0];
+          break;
+        end
+    end
+    u_banks.clear_case_waits();
+  endtask
+
+  // Every ordered response must have been taken; the rest then return.
+  task automatic wait_case_end(input string name, input logic [7:0] mask, input int timeout_cycles);
+    int unsigned deadline;
+    int left;
+    deadline = cycle + timeout_cycles;
+    do begin
+      @(negedge core_clk);
+      left = 0;
+      for (int b = 0; b < BANKS; b++)
+        left += u_banks.forced[b].size() + u_banks.presenting[b];
+    end while (left != 0 && cycle < deadline);
+    if (left != 0)
+      fail($sformatf("%s: %0d ordered responses not taken within %0d cycles", name, left, timeout_cycles));
+    if (u_banks.wait_case_port < 0)
+      $display("RESULT %s: no response waited at the bank pins", name);
+    else
+      $display("RESULT %s: longest wait at the bank pins %0d cycles, bank port %0d", name,
+               u_banks.wait_case_longest, u_banks.wait_case_port);
+    for (int b = 0; b < BANKS; b++) begin
+      u_banks.forced[b].delete();
+      u_banks.slice_mask[b] = 8'hFF;
+      u_banks.hold[b] = 0;
+    end
+    finish_streams(mask, 4000);
+  endtask
+
+  // Slice 0 visits the banks in runs of eight, run r on bank 3 + r. Runs 0
+  // to 3 come one element at a time, so that each is the slice's head
+  // response, five cycles after the last. The other ports offer later runs
+  // meanwhile. Bank 3 holds element 64 behind the head of run 0, and then
+  // the 24 elements of slice 1, which are taken ahead of it as slice 1's
+  // heads. In release 1.0 every head win restarts the rotation after the
+  // head's port, which passes over port 3 for the four runs.
+  task automatic wait_case_worst();
+    wait_desc[0] = wait_stream(0, 256, 3'd0, 3, 140);
+    wait_desc[1] = wait_stream(1, 24, 3'd6, 3, 141);
+    wait_case_start(8'h03);
+    queue_response(0, 0);
+    queue_response(0, 64);
+    for (int p = 1; p < 8; p++)
+      queue_response(0, p);
+    for (int p = 0; p < 24; p++)
+      queue_response(1, p);
+    for (int p = 65; p < 256; p++)
+      if (p % 64 < 8)
+        queue_response(0, p);
+
+    // Bank 3 + k offers k later runs before its own head run.
+    for (int k = 1; k < BANKS; k++) begin
+      int later;
+      later = (k < 4) ? k : 0;
+      for (int i = 1; i <= later; i++)
+        for (int p = 0; p < 8; p++)
+          queue_response(0, 8 * (k + 8 * i) + p);
+      for (int i = 0; i < 4; i++)
+        if (i == 0 || i > later)
+          for (int p = 0; p < 8; p++)
+            queue_response(0, 8 * (k + 8 * i) + p);
+    end
+    wait_release(8'hFF);
+    wait_case_end("worst wait case", 8'h03, 2000);
+  endtask
+
+  // Review case E1: port 1 holds Y (slice 1) ahead of R (slice 0), and port
+  // 3 holds X (slice 0) ahead of V (slice 1), while banks 2 and 4 keep both
+  // slices busy. Bank 0 holds both heads, and banks 5 to 7 hold the rest.
+  task automatic wait_case_e1();
+    for (int s = 0; s < 2; s++)
+      wait_desc[s] = wait_stream(s, 64, 3'd3, 0, 142 + s);
+    wait_case_start(8'h03);
+    for (int k = 0; k < 8; k++) begin
+      queue_response(1, 8 * k + 1);
+      queue_response(0, 8 * k + 1);
+      queue_response(0, 8 * k + 2);
+      queue_response(1, 8 * k + 2);
+      queue_response(0, 8 * k + 3);
+      queue_response(1, 8 * k + 3);
+      queue_response(1, 8 * k + 4);
+      queue_response(0, 8 * k + 4);
+    end
+    wait_release(8'h1E);
+    wait_case_end("review case E1", 8'h03, 400);
+  endtask
+
+  // Review case E2: port 5 holds A (slice 2) ahead of B (slice 3), and the
+  // other ports keep both slices busy. Bank 0 holds both heads.
+  task automatic wait_case_e2();
+    for (int s = 2; s < 4; s++)
+      wait_desc[s] = wait_stream(s, 64, 3'd3, 0, 142 + s);
+    wait_case_start(8'h0C);
+    for (int k = 0; k < 8; k++)
+      for (int b = 1; b < BANKS; b++) begin
+        queue_response((b == 5 || k % 2 == 0) ? 2 : 3, 8 * k + b);
+        queue_response((b == 5 || k % 2 == 0) ? 3 : 2, 8 * k + b);
+      end
+    wait_release(8'hFE);
+    wait_case_end("review case E2", 8'h0C, 400);
+  endtask
+
+  // Review case E3, the longest turn of a waiting port: slice 0 first takes
+  // one element from port 2, so that its rotation starts at port 3, and
+  // then one from each other port. When port 2's turn comes, it offers
+  // slice 4's element 1, which became the head when element 0 came from port
+  // 1, the kept entry filled with slice 5's head, which waited with ready low,
+  // slice 6's head, the older entry while slice 0 takes its own head from
+  // port 0, and slice 7's head, before the older entry is taken.
+  task automatic wait_case_e3();
+    int unsigned start;
+    wait_desc[0] = wait_stream(0, 72, 3'd3, 0, 146);
+    wait_desc[4] = wait_stream(4, 2, 3'd3, 1, 147);
+    for (int s = 5; s < SLICES; s++)
+      wait_desc[s] = wait_stream(s, 1, 3'd3, 2, 143 + s);
+    wait_case_start(8'hF1);
+    queue_response(0, 66);
+    wait_release(8'h04);
+    repeat (12)
+      @(posedge core_clk);
+
+    @(negedge core_clk);
+    start = cycle + 2;
+    for (int b = 0; b < BANKS; b++)
+      if (b != 2)
+        queue_response(0, 8 + b);
+    queue_response(4, 0, start + 2);
+    queue_response(0, 2);
+    queue_response(4, 1);
+    queue_response(5, 0, start + 6);
+    queue_response(6, 0);
+    queue_response(7, 0, start + 11);
+    queue_response(0, 0, start + 10);
+    wait_release(8'hFF);
+    repeat (20)
+      @(posedge core_clk);
+    if (u_banks.tag_wait[wait_tag(5, 0)] == 0)
+      fail("review case E3: slice 5's head was taken at once, not into the kept entry");
+    wait_case_end("review case E3", 8'hF1, 400);
+  endtask
+
+  // Review case E4: slice 0 in runs of eight, run 0 on bank 3. It first takes
+  // one element from port 3, so that port 3 comes last in its rotation. Then
+  // each other port offers one element, and port 3 holds element 64 behind
+  // elements 0 and 1, which the slice takes as heads five cycles apart.
+  task automatic wait_case_e4();
+    wait_desc[0] = wait_stream(0, 72, 3'd0, 3, 150);
+    wait_case_start(8'h01);
+    queue_response(0, 65);
+    wait_release(8'h08);
+    repeat (12)
+      @(posedge core_clk);
+    for (int k = 1; k < BANKS; k++)
+      queue_response(0, 8 * k);
+    queue_response(0, 0);
+    queue_response(0, 64);
+    queue_response(0, 1);
+    wait_release(8'hFF);
+    wait_case_end("review case E4", 8'h01, 400);
+  endtask
+
+  // Review case E5: slice 0 first takes one element from port 3, so that its
+  // rotation starts at port 4, and then one from each of ports 4 to 1. Port 2
+  // is then empty, and port 3 becomes the waiting port while it offers
+  // slice 4's element 1, the kept head of slice 5 and the head of slice 6.
+  // Meanwhile slice 1 takes its element from port 2, and slice 0's element
+  // behind it makes port 2 count, ahead of port 3 in the rotation.
+  task automatic wait_case_e5();
+    int unsigned start;
+    wait_desc[0] = wait_stream(0, 72, 3'd3, 0, 151);
+    wait_desc[1] = wait_stream(1, 1, 3'd3, 2, 152);
+    wait_desc[4] = wait_stream(4, 2, 3'd3, 2, 153);
+    for (int s = 5; s < 7; s++)
+      wait_desc[s] = wait_stream(s, 1, 3'd3, 3, 149 + s);
+    wait_case_start(8'h73);
+    queue_response(0, 67);
+    wait_release(8'h08);
+    repeat (12)
+      @(posedge core_clk);
+
+    @(negedge core_clk);
+    start = cycle + 2;
+    for (int k = 1; k < 7; k++)
+      queue_response(0, 8 + (3 + k) % 8);
+    queue_response(4, 0, start + 1);
+    queue_response(1, 0, start + 6);
+    queue_response(0, 2);
+    queue_response(0, 3);
+    queue_response(4, 1);
+    queue_response(5, 0, start + 5);
+    queue_response(6, 0);
+    wait_release(8'hFF);
+    wait_case_end("review case E5", 8'h73, 400);
+  endtask
+
+  // An empty port never counts in a rotation, whatever slice its idle skid
+  // entry names. Slice 4 first takes one response from port 2, which then
+  // stays empty with entry 0 naming slice 4, and the slice's rotation starts
+  // at port 3. Ports 3 to 7 then offer 160 responses of the slice and port 0
+  // five. A rotation that counted port 2 would wait on it and serve port 0
+  // only after ports 3 to 7 ran dry.
+  task automatic wait_case_empty_port();
+    int unsigned port_wait;
+    wait_desc[4] = wait_stream(4, 256, 3'd3, 1, 154);
+    wait_case_start(8'h10);
+    queue_response(4, 1);
+    wait_release(8'h04);
+    repeat (12)
+      @(posedge core_clk);
+
+    @(negedge core_clk);
+    for (int p = 7; p < 40; p += 8)
+      queue_response(4, p);
+    for (int p = 2; p < 256; p++)
+      if (p % 8 >= 2 && p % 8 <= 6)
+        queue_response(4, p);
+    wait_release(8'hF9);
+    wait_case_end("empty port case", 8'h10, 600);
+
+    port_wait = 0;
+    for (int p = 7; p < 40; p += 8)
+      if (u_banks.tag_wait[wait_tag(4, p)] > port_wait)
+        port_wait = u_banks.tag_wait[wait_tag(4, p)];
+    $display("RESULT empty port case: longest wait at bank port 0 %0d cycles", port_wait);
+    if (port_wait == 0)
+      fail("empty port case: no response of port 0 waited behind its two skid entries");
+  endtask
+
+  // A head response that waits with bank_rsp_ready low goes through the kept
+  // entry. Slice 3 first takes one response from port 4, so that its
+  // rotation reaches port 4 last, and ports 5 to 3 then offer its responses
+  // while port 4 offers two more and then the head of slice 5. Through the
+  // skid entries the head would wait for port 4's turn and leave 13 cycles
+  // after it was offered.
+  task automatic wait_case_kept_head();
+    logic [10:0] head_tag;
+    wait_desc[3] = wait_stream(3, 64, 3'd3, 0, 155);
+    wait_desc[5] = wait_stream(5, 1, 3'd3, 4, 156);
+    wait_case_start(8'h28);
+    queue_response(3, 4);
+    wait_release(8'h10);
+    repeat (12)
+      @(posedge core_clk);
+
+    @(negedge core_clk);
+    for (int p = 1; p < 64; p++)
+      if (p % 8 != 4)
+        queue_response(3, p);
+    queue_response(3, 12);
+    queue_response(3, 20);
+    queue_response(5, 0);
+    wait_release(8'hFF);
+    wait_case_end("kept head case", 8'h28, 400);
+
+    head_tag = wait_tag(5, 0);
+    if (u_banks.tag_wait[head_tag] == 0)
+      fail("kept head case: slice 5's head was taken at once, with room in the skid entries");
+    else if (u_sinks.head_position[5] != 0)
+      fail("kept head case: slice 5's head element was not judged against the 9-cycle bound");
+    else
+      $display("RESULT kept head case: slice 5's head waited %0d cycles at the pins and left %0d cycles after it was offered",
+               u_banks.tag_wait[head_tag], u_sinks.head_latency[5]);
   endtask
 
   task automatic run_joint_reset();
@@ -1997,7 +2351,7 @@
     $display("RESULT bank requests %0d responses %0d, index reads %0d beats %0d, elements %0d",
              u_banks.requests_accepted, u_banks.responses_returned, u_idx.reads_accepted,
              u_idx.beats_returned, u_sinks.elements_total);
-    $display("RESULT longest response wait at the bank pins %0d cycles", u_banks.wait_longest);
+    $display("FIGURE rsp_pin_wait %0d", u_banks.wait_longest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count != 0) begin
       $display("%0d checks failed", error_count);
