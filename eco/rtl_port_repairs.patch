--- a/rtl/igu_csr.sv
+++ b/rtl/igu_csr.sv
@@ -63,10 +63,11 @@
   logic reset_n;
 
   igu_rst_sync u_rst_sync (
-    .clk       (reg_clk),
-    .rst_n_in  (csr_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (reset_n)
+    .clk           (reg_clk),
+    .rst_n_in      (csr_rst_n),
+    .scan_mode     (scan_mode),
+    .rst_n_out     (reset_n),
+    .rst_n_clocked ()
   );
 
   // --------------------------------------------------------------------------
@@ -312,9 +313,11 @@
   end
 
   // Status from the core domain, 0 while it is in reset
+  // The start pulse raises BUSY a register cycle before the core domain's
+  // copies clear DONE and ERROR, so it clears them in the view as well.
   assign busy_status  = busy_view & {NUM_SLICES{core_ready}};
-  assign done_status  = stat_done & {NUM_SLICES{core_ready}};
-  assign error_status = stat_error & {NUM_SLICES{core_ready}};
+  assign done_status  = stat_done & ~start_q & {NUM_SLICES{core_ready}};
+  assign error_status = stat_error & ~start_q & {NUM_SLICES{core_ready}};
 
   // Read decode
   assign read_slice = raddr_q[7:5];
--- a/rtl/igu_idx_arb.sv
+++ b/rtl/igu_idx_arb.sv
@@ -6,6 +6,7 @@
 (
   input  logic                       core_clk,
   input  logic                       core_rst_n,
+  input  logic                       issue_rst_n,
   input  logic                       port_rst_n,
   input  logic                       discard,
   input  logic                       scan_en,
@@ -101,17 +102,29 @@
   logic                  ar_present;
 
   // Read spacing
-  // A slice gets one read every four cycles, the rate at which its staging
-  // buffer empties, so that its beats never hold the shared channel.
+  // A slice gets one read every four cycles at the port. The count starts at
+  // the handshake, and a slice whose read waits in the address register is
+  // not granted, so a stall on idx_arready cannot bring two reads closer.
   logic [1:0]            spacing_q [NUM_SLICES];
+  logic [NUM_SLICES-1:0] ar_held;
+  logic [NUM_SLICES-1:0] ar_taken;
   logic [NUM_SLICES-1:0] spaced;
+  logic                  arvalid_q;
+  logic [2:0]            arid_q;
+
+  always_comb begin
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      ar_held[s]  = arvalid_q & (arid_q == 3'(s));
+      ar_taken[s] = ar_held[s] & idx_arready;
+    end
+  end
 
   always_ff @(posedge core_clk) begin
     for (int s = 0; s < NUM_SLICES; s++) begin
       if (!core_rst_n) begin
         spacing_q[s] <= 2'd0;
-      end else if (pop[s]) begin
-        spacing_q[s] <= 2'd3;
+      end else if (ar_taken[s]) begin
+        spacing_q[s] <= 2'd2;
       end else if (spacing_q[s] != 2'd0) begin
         spacing_q[s] <= spacing_q[s] - 2'd1;
       end
@@ -120,11 +133,14 @@
 
   always_comb begin
     for (int s = 0; s < NUM_SLICES; s++) begin
-      spaced[s] = (spacing_q[s] == 2'd0);
+      spaced[s] = (spacing_q[s] == 2'd0) & ~ar_held[s];
     end
   end
 
-  assign request      = head_valid_q & spaced & {NUM_SLICES{core_rst_n}};
+  // Reads stop on the clocked copy of the core reset, which asserts at a
+  // clock edge, so that the address register and the owed count see the
+  // same last read.
+  assign request      = head_valid_q & spaced & {NUM_SLICES{issue_rst_n}};
   assign request_high = request & after_last_q;
 
   always_comb begin
@@ -158,9 +174,7 @@
   assign grant_any = (request != '0);
 
   // The address register holds on idx_arready alone.
-  logic        arvalid_q;
   logic [34:0] araddr_q;
-  logic [2:0]  arid_q;
 
   assign ar_load = ~arvalid_q | idx_arready;
   assign pop     = grant & {NUM_SLICES{ar_load}};
@@ -202,89 +216,139 @@
   assign idx_arid    = arid_q;
 
   // --------------------------------------------------------------------------
-  // Read data skid buffer
+  // Read data landing entries
   // --------------------------------------------------------------------------
-  logic [BEAT_W-1:0] skid_data_q  [2];
-  logic [2:0]        skid_id_q    [2];
-  logic [1:0]        skid_error_q;
-  logic [1:0]        skid_count_q;
-  logic              skid_write_q;
-  logic              skid_read_q;
-  logic              rready_q;
-
-  logic              r_fire;
-  logic              r_store;
-  logic              head_present;
-  logic [2:0]        head_id;
-  logic              route;
-  logic [1:0]        skid_count_next;
-
-  assign r_fire       = idx_rvalid & rready_q;
-  assign r_store      = r_fire & ~discard;
-  assign head_present = (skid_count_q != 2'd0);
-  assign head_id      = skid_id_q[skid_read_q];
+  // Every beat lands in a free entry, and any entry whose slice has a beat
+  // credit can leave, the oldest first. A beat therefore never waits behind
+  // a beat of a slice without credit, and the oldest-first pick keeps the
+  // beats of one ID in order.
+  localparam int LANDING = 12;
+
+  logic [BEAT_W-1:0]  land_data_q  [LANDING];
+  logic [2:0]         land_id_q    [LANDING];
+  logic [LANDING-1:0] land_error_q;
+  logic [LANDING-1:0] land_valid_q;
+  logic [LANDING-1:0] land_older_q [LANDING];
+  logic [LANDING-1:0] write_slot_q;
+  logic               rready_q;
+
+  logic               r_fire;
+  logic               r_store;
+  logic               in_valid_q;
+  logic [BEAT_W-1:0]  in_data_q;
+  logic [2:0]         in_id_q;
+  logic               in_error_q;
+  logic [LANDING-1:0] store;
+  logic               two_free;
+  logic [LANDING-1:0] eligible;
+  logic [LANDING-1:0] pick;
+  logic [LANDING-1:0] land_valid_next;
+  logic [LANDING-1:0] free_next;
+  logic [LANDING-1:0] write_slot_next;
+  logic               route;
 
-  always_comb begin
-    skid_count_next = skid_count_q;
-    if (discard) begin
-      skid_count_next = 2'd0;
+  logic [1:0]            beat_credits_q [NUM_SLICES];
+  logic [NUM_SLICES-1:0] credit_free;
+
+  assign r_fire  = idx_rvalid & rready_q;
+  assign r_store = r_fire & ~discard;
+  assign store   = write_slot_q & {LANDING{in_valid_q & ~discard}};
+
+  // Input register
+  // Beats land from one register on the ungated clock, so that the port's
+  // hold padding serves one register a bit rather than twelve entries.
+  always_ff @(posedge core_clk) begin
+    if (!port_rst_n) begin
+      in_valid_q <= 1'b0;
     end else begin
-      if (r_store && !route) begin
-        skid_count_next = skid_count_q + 2'd1;
-      end
-      if (route && !r_store) begin
-        skid_count_next = skid_count_q - 2'd1;
+      in_valid_q <= r_store;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    in_data_q  <= idx_rdata;
+    in_id_q    <= idx_rid;
+    in_error_q <= (idx_rresp != 2'b00);
+  end
+
+  always_comb begin
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      credit_free[s] = (beat_credits_q[s] != 2'd0);
+    end
+  end
+
+  // Oldest entry with credit
+  always_comb begin
+    for (int e = 0; e < LANDING; e++) begin
+      eligible[e] = land_valid_q[e] & credit_free[land_id_q[e]] & ~discard;
+    end
+    for (int e = 0; e < LANDING; e++) begin
+      pick[e] = eligible[e] & ((eligible & land_older_q[e]) == '0);
+    end
+  end
+
+  assign route = (pick != '0);
+
+  // Next free entry
+  always_comb begin
+    land_valid_next = discard ? '0 : ((land_valid_q & ~pick) | store);
+    free_next       = ~land_valid_next;
+    write_slot_next = '0;
+    for (int e = LANDING - 1; e >= 0; e--) begin
+      if (free_next[e]) begin
+        write_slot_next    = '0;
+        write_slot_next[e] = 1'b1;
       end
     end
   end
 
-  // Ready is registered, so it is high only while an entry stays free for
-  // the beat that may arrive in the next cycle.
+  // Ready is registered. A beat taken now lands at the next edge, so ready
+  // stays high only while an entry is left for a beat taken in the next
+  // cycle as well.
+  assign two_free = ((free_next & (free_next - 1'b1)) != '0);
+
   always_ff @(posedge core_clk) begin
     if (!port_rst_n) begin
-      skid_count_q <= '0;
-      skid_write_q <= 1'b0;
-      skid_read_q  <= 1'b0;
+      land_valid_q <= '0;
+      write_slot_q <= '0;
       rready_q     <= 1'b0;
     end else begin
-      skid_count_q <= skid_count_next;
-      rready_q     <= (skid_count_next != 2'd2);
-      if (discard) begin
-        skid_write_q <= 1'b0;
-        skid_read_q  <= 1'b0;
+      land_valid_q <= land_valid_next;
+      write_slot_q <= write_slot_next;
+      rready_q     <= two_free | ((free_next != '0) & ~r_store);
+    end
+  end
+
+  // A stored entry is younger than every entry held, and no longer counts
+  // as older than the others.
+  always_ff @(posedge core_clk) begin
+    for (int e = 0; e < LANDING; e++) begin
+      if (store[e]) begin
+        land_older_q[e] <= land_valid_q;
       end else begin
-        if (r_store) begin
-          skid_write_q <= ~skid_write_q;
-        end
-        if (route) begin
-          skid_read_q <= ~skid_read_q;
-        end
+        land_older_q[e] <= land_older_q[e] & ~store;
       end
     end
   end
 
-  for (genvar e = 0; e < 2; e++) begin : gen_skid
-    logic              skid_clk;
+  // The free entry that the next beat will take samples the input register
+  // in every cycle.
+  for (genvar e = 0; e < LANDING; e++) begin : gen_landing
     logic [BEAT_W-1:0] data_q;
     logic [2:0]        id_q;
     logic              error_q;
 
-    igu_clk_gate u_gate (
-      .clk         (core_clk),
-      .enable      (r_store && skid_write_q == 1'(e)),
-      .test_enable (scan_en),
-      .gated_clk   (skid_clk)
-    );
-
-    always_ff @(posedge skid_clk) begin
-      data_q  <= idx_rdata;
-      id_q    <= idx_rid;
-      error_q <= (idx_rresp != 2'b00);
+    always_ff @(posedge core_clk) begin
+      if (write_slot_q[e]) begin
+        data_q  <= in_data_q;
+        id_q    <= in_id_q;
+        error_q <= in_error_q;
+      end
     end
 
-    assign skid_data_q[e]  = data_q;
-    assign skid_id_q[e]    = id_q;
-    assign skid_error_q[e] = error_q;
+    assign land_data_q[e]  = data_q;
+    assign land_id_q[e]    = id_q;
+    assign land_error_q[e] = error_q;
   end
 
   assign idx_rready = rready_q;
@@ -292,26 +356,24 @@
   // --------------------------------------------------------------------------
   // Beat routing against the slices' staging credits
   // --------------------------------------------------------------------------
-  logic [1:0]            beat_credits_q [NUM_SLICES];
-  logic [NUM_SLICES-1:0] credit_free;
   logic [NUM_SLICES-1:0] route_to;
+  logic [BEAT_W-1:0]     route_data;
+  logic                  route_error;
   logic [NUM_SLICES-1:0] beat_valid_q;
   logic [BEAT_W-1:0]     beat_data_q;
   logic                  beat_error_q;
 
   always_comb begin
-    for (int s = 0; s < NUM_SLICES; s++) begin
-      credit_free[s] = (beat_credits_q[s] != 2'd0);
+    route_to    = '0;
+    route_data  = '0;
+    route_error = 1'b0;
+    for (int e = 0; e < LANDING; e++) begin
+      route_to    = route_to | ({NUM_SLICES{pick[e]}} & (NUM_SLICES'(1) << land_id_q[e]));
+      route_data  = route_data | ({BEAT_W{pick[e]}} & land_data_q[e]);
+      route_error = route_error | (pick[e] & land_error_q[e]);
     end
   end
 
-  assign route = head_present & credit_free[head_id] & ~discard;
-
-  always_comb begin
-    route_to = '0;
-    route_to[head_id] = route;
-  end
-
   always_ff @(posedge core_clk) begin
     for (int s = 0; s < NUM_SLICES; s++) begin
       if (!core_rst_n) begin
@@ -342,8 +404,8 @@
   );
 
   always_ff @(posedge beat_clk) begin
-    beat_data_q  <= skid_data_q[skid_read_q];
-    beat_error_q <= skid_error_q[skid_read_q];
+    beat_data_q  <= route_data;
+    beat_error_q <= route_error;
   end
 
   assign beat_valid = beat_valid_q;
--- a/rtl/igu_mbist_ctrl.sv
+++ b/rtl/igu_mbist_ctrl.sv
@@ -6,6 +6,7 @@
 (
   input  logic                    core_clk,
   input  logic                    core_rst_n,
+  input  logic                    reg_phase,
 
   input  logic                    start_level,
   input  logic                    slice_busy,
@@ -22,6 +23,7 @@
 
   output logic                    done,
   output logic                    running,
+  output logic                    running_next,
   output logic [3*NUM_SLICES-1:0] fail
 );
 
@@ -43,18 +45,26 @@
   logic start_sync;
   logic start_prev_q;
   logic start_edge;
+  logic run_start;
 
-  igu_sync u_start_sync (
+  // Both reset to 1, so that a level still high at the release of a core
+  // reset starts no run.
+  igu_sync #(
+    .RESET_VALUE (1'b1)
+  ) u_start_sync (
     .clk      (core_clk),
     .rst_n    (core_rst_n),
     .async_in (start_level),
     .sync_out (start_sync)
   );
 
+  // A run starts only at a core edge where the register clock falls, where
+  // the register domain's copy of the running flag is loaded, so that a START
+  // and a run never both take effect. The edge waits at most one cycle.
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
-      start_prev_q <= 1'b0;
-    end else begin
+      start_prev_q <= 1'b1;
+    end else if (reg_phase) begin
       start_prev_q <= start_sync;
     end
   end
@@ -87,6 +97,7 @@
   assign last_element = (element_q == 3'd5);
   assign op_read      = (element_q != 3'd0) && !op_q;
   assign descending   = (element_q == 3'd3) || (element_q == 3'd4);
+  assign run_start    = reg_phase && (state_q == IDLE) && start_edge && !slice_busy;
 
   always_comb begin
     if (op_read) begin
@@ -107,7 +118,7 @@
     end else begin
       case (state_q)
         IDLE: begin
-          if (start_edge && !slice_busy) begin
+          if (run_start) begin
             state_q <= CLEAR;
           end
         end
@@ -190,7 +201,7 @@
       done_q    <= 1'b0;
       running_q <= 1'b0;
       fail_q    <= '0;
-    end else if (state_q == IDLE && start_edge && !slice_busy) begin
+    end else if (run_start) begin
       done_q    <= 1'b0;
       running_q <= 1'b1;
       fail_q    <= '0;
@@ -201,8 +212,9 @@
     end
   end
 
-  assign done    = done_q;
-  assign running = running_q;
-  assign fail    = fail_q;
+  assign done         = done_q;
+  assign running      = running_q;
+  assign running_next = run_start | (running_q & ~run_end);
+  assign fail         = fail_q;
 
 endmodule
--- a/rtl/igu_req_xbar.sv
+++ b/rtl/igu_req_xbar.sv
@@ -6,6 +6,7 @@
 (
   input  logic                          core_clk,
   input  logic                          core_rst_n,
+  input  logic                          issue_rst_n,
   input  logic                          port_rst_n,
   input  logic                          scan_en,
 
@@ -108,7 +109,9 @@
   // Bank port registers
   // --------------------------------------------------------------------------
   // Each register holds on bank_req_ready alone. No new request is presented
-  // while the core domain is in reset.
+  // while the core domain is in reset, by the reset's clocked copy, which
+  // asserts at a clock edge, so that the port register, its entry and the
+  // owed count see the same last request.
   logic [NUM_BANKS-1:0] port_valid_q;
   logic [ENTRY_W-1:0]   port_entry_q [NUM_BANKS];
   logic [NUM_BANKS-1:0] load;
@@ -116,7 +119,7 @@
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       load[b] = ~port_valid_q[b] | bank_req_ready[b];
-      pop[b]  = load[b] & (fill_q[b] != '0) & core_rst_n;
+      pop[b]  = load[b] & (fill_q[b] != '0) & issue_rst_n;
     end
   end
 
--- a/rtl/igu_rst_sync.sv
+++ b/rtl/igu_rst_sync.sv
@@ -1,17 +1,20 @@
 // ============================================================================
 // igu_rst_sync.sv : reset synchronizer, asynchronous assert
 // ============================================================================
-// In the scan modes the output is held released so that scan controls every
+// In the scan modes the outputs are held released so that scan controls every
 // flop of the domain.
 module igu_rst_sync (
   input  logic clk,
   input  logic rst_n_in,
   input  logic scan_mode,
-  output logic rst_n_out
+  output logic rst_n_out,
+  output logic rst_n_clocked
 );
 
   logic stage1;
   logic stage2;
+  logic clocked_stage1;
+  logic clocked_stage2;
 
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
@@ -23,6 +26,22 @@
     end
   end
 
-  assign rst_n_out = stage2 | scan_mode;
+  // Clocked copy
+  // Its last stage has no asynchronous clear, so the copy asserts only at a
+  // clock edge and releases at the same edge as stage2.
+  always_ff @(posedge clk or negedge rst_n_in) begin
+    if (!rst_n_in) begin
+      clocked_stage1 <= 1'b0;
+    end else begin
+      clocked_stage1 <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    clocked_stage2 <= clocked_stage1;
+  end
+
+  assign rst_n_out     = stage2 | scan_mode;
+  assign rst_n_clocked = clocked_stage2 | scan_mode;
 
 endmodule
--- a/rtl/igu_top.sv
+++ b/rtl/igu_top.sv
@@ -73,23 +73,30 @@
   // Resets and the register clock
   // --------------------------------------------------------------------------
   logic core_reset_n;
+  logic core_reset_clocked_n;
   logic csr_reset_core_n;
+  logic csr_reset_clocked_n;
   logic port_rst_n;
   logic reg_clk;
   logic reg_phase;
 
+  // The synchronizer outputs clear registers. Logic that loads registers
+  // which a reset does not clear takes the clocked copy, so that they see
+  // its assertion at one edge.
   igu_rst_sync u_core_rst_sync (
-    .clk       (core_clk),
-    .rst_n_in  (core_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (core_reset_n)
+    .clk           (core_clk),
+    .rst_n_in      (core_rst_n),
+    .scan_mode     (scan_mode),
+    .rst_n_out     (core_reset_n),
+    .rst_n_clocked (core_reset_clocked_n)
   );
 
   igu_rst_sync u_csr_rst_sync (
-    .clk       (core_clk),
-    .rst_n_in  (csr_rst_n),
-    .scan_mode (scan_mode),
-    .rst_n_out (csr_reset_core_n)
+    .clk           (core_clk),
+    .rst_n_in      (csr_rst_n),
+    .scan_mode     (scan_mode),
+    .rst_n_out     (csr_reset_core_n),
+    .rst_n_clocked (csr_reset_clocked_n)
   );
 
   // The port stage is reset only in a joint reset.
@@ -188,6 +195,7 @@
   // the response skid buffers and discards whatever arrives until then.
   logic drain_q;
   logic discard_q;
+  logic discard;
   logic idx_port_idle;
   logic req_port_idle;
 
@@ -201,16 +209,19 @@
     end
   end
 
-  // Registered, so that its wide fan-out starts at a register. It follows a
-  // core reset by one cycle, in which the slices are already in reset.
+  // Registered, so that its wide fan-out starts at a register. The clocked
+  // reset copy raises it at the first edge of a core reset, and discard_q
+  // holds it from the next edge until the drain ends.
   always_ff @(posedge core_clk) begin
     if (!port_rst_n) begin
       discard_q <= 1'b0;
     end else begin
-      discard_q <= drain_q | ~core_reset_n;
+      discard_q <= drain_q | ~core_reset_clocked_n;
     end
   end
 
+  assign discard = discard_q | ~core_reset_clocked_n;
+
   // --------------------------------------------------------------------------
   // Descriptor registers
   // --------------------------------------------------------------------------
@@ -223,6 +234,7 @@
   logic [NUM_SLICES-1:0]    done_q;
   logic [NUM_SLICES-1:0]    error_q;
   logic                     mbist_running;
+  logic                     mbist_running_next;
   logic [NUM_SLICES-1:0]    csr_busy_q;
   logic [NUM_SLICES-1:0]    csr_done_q;
   logic [NUM_SLICES-1:0]    csr_error_q;
@@ -234,11 +246,11 @@
   // Sampling it on the shared edge would race in zero-delay simulation.
   always_ff @(posedge core_clk) begin
     if (reg_phase) begin
-      csr_busy_q          <= busy_q & {NUM_SLICES{core_reset_n}};
-      csr_done_q          <= done_q & {NUM_SLICES{core_reset_n}};
-      csr_error_q         <= error_q & {NUM_SLICES{core_reset_n}};
-      csr_core_ready_q    <= core_reset_n;
-      csr_mbist_running_q <= mbist_running & core_reset_n;
+      csr_busy_q          <= busy_q & {NUM_SLICES{core_reset_clocked_n}};
+      csr_done_q          <= done_q & {NUM_SLICES{core_reset_clocked_n}};
+      csr_error_q         <= error_q & {NUM_SLICES{core_reset_clocked_n}};
+      csr_core_ready_q    <= core_reset_clocked_n;
+      csr_mbist_running_q <= mbist_running_next & core_reset_clocked_n;
     end
   end
 
@@ -283,16 +295,27 @@
   // slices. The last descriptor write comes at least a register cycle before
   // START, the slice samples its descriptor one cycle after cfg_start, and
   // writes are refused while it is busy, so the stage costs no cycle.
+  // A slice's stage holds while its START is held, so that the slice loads
+  // the descriptor of the START even if a register reset has cleared it.
   logic [NUM_SLICES*35-1:0] cfg_idx_base_q;
   logic [NUM_SLICES*32-1:0] cfg_idx_count_q;
   logic [NUM_SLICES*37-1:0] cfg_elem_base_q;
   logic [NUM_SLICES*3-1:0]  cfg_elem_shift_q;
+  logic [NUM_SLICES-1:0]    start_held_q;
 
-  always_ff @(posedge core_clk) begin
-    cfg_idx_base_q   <= cfg_idx_base;
-    cfg_idx_count_q  <= cfg_idx_count;
-    cfg_elem_base_q  <= cfg_elem_base;
-    cfg_elem_shift_q <= cfg_elem_shift;
+  // The stage holds by an enable on the ungated clock. Behind clock gates
+  // its registers, spread along the slices, came out up to 170 ps late in
+  // the tree and moved the clock's mean arrival, to which the ports are
+  // timed.
+  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_descriptor
+    always_ff @(posedge core_clk) begin
+      if (!start_held_q[s]) begin
+        cfg_idx_base_q[s*35 +: 35]  <= cfg_idx_base[s*35 +: 35];
+        cfg_idx_count_q[s*32 +: 32] <= cfg_idx_count[s*32 +: 32];
+        cfg_elem_base_q[s*37 +: 37] <= cfg_elem_base[s*37 +: 37];
+        cfg_elem_shift_q[s*3 +: 3]  <= cfg_elem_shift[s*3 +: 3];
+      end
+    end
   end
 
   // --------------------------------------------------------------------------
@@ -300,14 +323,14 @@
   // --------------------------------------------------------------------------
   // The start pulse of the register domain is sampled directly, a
   // single-cycle path at the core period, and its rising edge starts the
-  // slice. A start is held while the port stage drains or BIST runs.
-  // A register reset clears the descriptor that the slice is about to load,
-  // so a start is dropped, and its status left alone, once that reset is
-  // asserted before the start leaves for the slice.
+  // slice. A start is held while the port stage drains or BIST runs, and a
+  // register reset does not drop it. The register domain's flops hold their
+  // start-up values until its clock runs in its reset, so its pulse is
+  // sampled only while the register reset's clocked copy is released; a
+  // pulse decided before that reset is sampled at the first edge after it.
   logic [NUM_SLICES-1:0] start_in_q;
   logic [NUM_SLICES-1:0] start_prev_q;
   logic [NUM_SLICES-1:0] start_edge;
-  logic [NUM_SLICES-1:0] start_held_q;
   logic [NUM_SLICES-1:0] start_wanted;
   logic [NUM_SLICES-1:0] cfg_start_q;
   logic                  start_allowed;
@@ -323,10 +346,10 @@
       start_held_q <= '0;
       cfg_start_q  <= '0;
     end else begin
-      start_in_q   <= csr_start;
+      start_in_q   <= csr_start & {NUM_SLICES{csr_reset_clocked_n}};
       start_prev_q <= start_in_q;
-      start_held_q <= start_wanted & {NUM_SLICES{~start_allowed & csr_reset_core_n}};
-      cfg_start_q  <= start_wanted & {NUM_SLICES{start_allowed & csr_reset_core_n}};
+      start_held_q <= start_wanted & {NUM_SLICES{~start_allowed}};
+      cfg_start_q  <= start_wanted & {NUM_SLICES{start_allowed}};
     end
   end
 
@@ -336,12 +359,10 @@
         busy_q[s]  <= 1'b0;
         done_q[s]  <= 1'b0;
         error_q[s] <= 1'b0;
-      end else if (start_edge[s] && csr_reset_core_n) begin
+      end else if (start_edge[s]) begin
         busy_q[s]  <= 1'b1;
         done_q[s]  <= 1'b0;
         error_q[s] <= 1'b0;
-      end else if (start_held_q[s] && !csr_reset_core_n) begin
-        busy_q[s]  <= 1'b0;
       end else if (stat_done_q[s]) begin
         busy_q[s]  <= 1'b0;
         done_q[s]  <= 1'b1;
@@ -366,7 +387,9 @@
   logic                    mbist_compare;
   logic                    mbist_clear;
 
-  assign slice_busy_any = |(busy_q | stat_busy_q);
+  // A START decided at the register edge before the BIST decision is seen as
+  // its pulse, and every later one as busy_q.
+  assign slice_busy_any = |(csr_start | busy_q | stat_busy_q);
 
   igu_tap u_tap (
     .tap_tck           (tap_tck),
@@ -383,6 +406,7 @@
   igu_mbist_ctrl u_mbist_ctrl (
     .core_clk      (core_clk),
     .core_rst_n    (core_reset_n),
+    .reg_phase     (reg_phase),
     .start_level   (mbist_start_level),
     .slice_busy    (slice_busy_any),
     .fail_in       (mbist_fail_q),
@@ -396,6 +420,7 @@
     .mbist_clear   (mbist_clear),
     .done          (mbist_done),
     .running       (mbist_running),
+    .running_next  (mbist_running_next),
     .fail          (mbist_fail)
   );
 
@@ -410,8 +435,9 @@
   igu_idx_arb u_idx_arb (
     .core_clk     (core_clk),
     .core_rst_n   (core_reset_n),
+    .issue_rst_n  (core_reset_clocked_n),
     .port_rst_n   (port_rst_n),
-    .discard      (discard_q),
+    .discard      (discard),
     .scan_en      (scan_en),
     .fetch_valid  (fetch_valid_q),
     .fetch_addr   (fetch_addr_q),
@@ -456,6 +482,7 @@
   igu_req_xbar u_req_xbar (
     .core_clk       (core_clk),
     .core_rst_n     (core_reset_n),
+    .issue_rst_n    (core_reset_clocked_n),
     .port_rst_n     (port_rst_n),
     .scan_en        (scan_en),
     .req_valid      (req_valid_q),
@@ -475,7 +502,7 @@
     .core_rst_n     (core_reset_n),
     .port_rst_n     (port_rst_n),
     .scan_en        (scan_en),
-    .discard        (discard_q),
+    .discard        (discard),
     .bank_rsp_valid (bank_rsp_valid),
     .bank_rsp_ready (bank_rsp_ready),
     .bank_rsp_data  (bank_rsp_data),
