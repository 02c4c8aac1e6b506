--- a/tb/igu_idx_slave.sv
+++ b/tb/igu_idx_slave.sv
@@ -19,6 +19,7 @@
   import igu_tb_pkg::*;
 
   localparam int MAX_OUTSTANDING = 16;
+  localparam int READ_SPACING    = 4;
 
   // ==========================================================================
   // Settings
@@ -49,6 +50,10 @@
   read_t       presented = 0;
   int unsigned beats_returned = 0;
   int unsigned reads_accepted = 0;
+  int unsigned last_read_cycle [SLICES] = '{default: 0};
+  bit          read_seen [SLICES] = '{default: 0};
+  int unsigned closest_reads = 0;
+  int unsigned spacing_failures = 0;
 
   logic        last_arvalid = 0;
   logic        last_arready = 0;
@@ -69,6 +74,7 @@
       pending[s].delete();
       outstanding[s] = 0;
       last_due[s] = 0;
+      read_seen[s] = 0;
     end
     presenting = 0;
     last_arvalid = 0;
@@ -164,6 +170,22 @@
         read_t entry;
         int unsigned latency;
         check_read(idx_araddr, idx_arid, stale_ar || !core_rst_n);
+
+        // At most one read every four cycles for each ID, between handshakes
+        if (read_seen[idx_arid]) begin
+          if (closest_reads == 0 || cycle - last_read_cycle[idx_arid] < closest_reads)
+            closest_reads = cycle - last_read_cycle[idx_arid];
+          // Only the first few are reported, so that the run's other checks
+          // stay within its limit of failures.
+          if (checks_on && cycle - last_read_cycle[idx_arid] < READ_SPACING) begin
+            spacing_failures++;
+            if (spacing_failures <= 4)
+              fail($sformatf("index reads with ARID %0d accepted %0d cycles apart (address %h), at most one every %0d cycles",
+                             idx_arid, cycle - last_read_cycle[idx_arid], idx_araddr, READ_SPACING));
+          end
+        end
+        read_seen[idx_arid] = 1;
+        last_read_cycle[idx_arid] = cycle;
         stale_ar = 0;
         latency = random_range(latency_min, latency_max);
         entry.addr  = idx_araddr;
--- a/tb/igu_tb.sv
+++ b/tb/igu_tb.sv
@@ -42,6 +42,9 @@
   localparam int  RESPONSE_WAIT_LIMIT = 64;
   localparam int  ROTATION_WAIT_LIMIT = 7 + 1;
 
+  // The release's target for random indices, above the floor of 6.0
+  localparam real RANDOM_TARGET = 7.32;
+
   function automatic logic [11:0] reg_addr(input int s, input logic [11:0] offset);
     return 12'(32 * s) + offset;
   endfunction
@@ -87,6 +90,10 @@
   end
 
   // The test clock runs at 20 ns with no fixed phase to the core clock.
+  // Setting tck_stopped holds it low after its current cycle, and clearing
+  // it gives a rising edge at once.
+  bit tck_stopped = 0;
+
   initial begin
     #7.31;
     forever begin
@@ -94,6 +101,7 @@
       #10;
       tap_tck = 0;
       #10;
+      wait (!tck_stopped);
     end
   end
 
@@ -384,6 +392,27 @@
                      elem_data[64 * old_slice +: 64], old_slice));
   end
 
+  // Bank requests of one slice against the element addresses of its stream.
+  // The first stray request stops the slice's elem_ready, so that the
+  // scoreboard does not report every element behind it.
+  bit          request_watch = 0;
+  bit          request_stray = 0;
+  int          watched_slice = 0;
+  bit          watched_addresses [logic [39:0]];
+
+  always @(posedge core_clk)
+    if (request_watch)
+      for (int b = 0; b < BANKS; b++)
+        if (request_watch && bank_req_valid[b] === 1'b1 && bank_req_ready[b] === 1'b1 &&
+            bank_req_tag[11 * b + 8 +: 3] == 3'(watched_slice) &&
+            !watched_addresses.exists(bank_req_addr[40 * b +: 40])) begin
+          fail($sformatf("slice %0d requested address %h on bank port %0d, which no index of its array gives",
+                         watched_slice, bank_req_addr[40 * b +: 40], b));
+          request_watch = 0;
+          request_stray = 1;
+          u_sinks.ready_percent[watched_slice] = 0;
+        end
+
   // ==========================================================================
   // Resets
   // ==========================================================================
@@ -958,6 +987,35 @@
     for (int s = 0; s < SLICES; s++)
       directed_rotation_case(s, (s + 7) % BANKS);
     protocol_case_m1();
+    index_stall_case();
+  endtask
+
+  // Reads that queue while idx_arready is held low for 20 cycles still leave
+  // at most one every four cycles for each ID, which the index slave asserts
+  // at every handshake.
+  task automatic index_stall_case();
+    int unsigned first_reads;
+    u_idx.latency_min = 20;
+    u_idx.latency_max = 20;
+    u_idx.interleave = 0;
+    u_banks.set_latency(20, 20);
+    u_banks.random_order = 0;
+    u_banks.stagger_req = 0;
+    u_banks.stagger_rsp = 0;
+    u_banks.set_ready_percent(100);
+    u_idx.closest_reads = 0;
+    first_reads = u_idx.reads_accepted;
+    launch(2, make_desc(PATTERN_RANDOM, 2, 400, 3'd3, 160));
+    while (u_idx.reads_accepted == first_reads)
+      @(posedge core_clk);
+    repeat (4)
+      @(posedge core_clk);
+    u_idx.ready_percent = 0;
+    repeat (20)
+      @(posedge core_clk);
+    u_idx.ready_percent = 100;
+    finish_streams(8'h04, 4000);
+    $display("RESULT index stall case: reads of one ID at least %0d cycles apart", u_idx.closest_reads);
   endtask
 
   // Protocol case P2: elem_ready of slice 2 stays low while the banks return
@@ -1035,6 +1093,48 @@
       note($sformatf("index-port latency set to %0d", latency));
     u_idx.interleave = 0;
     run_conflict_free(latency, 0);
+
+    // Latency drawn for each read up to the bound, and fixed at the bound
+    latency_phase(90, 100, PATTERN_UNIT, 8.0, 161);
+    latency_phase(90, 100, PATTERN_BANK, 8.0, 162);
+    latency_phase(90, 100, PATTERN_RANDOM, RANDOM_TARGET, 163);
+
+    // Latency from 1 to 100: the earliest-due pick can hold a beat longer
+    // than 100 cycles after its read, outside the bound of the throughput
+    // goals, so these phases run only when asked for.
+    if ($test$plusargs("index_latency_wide")) begin
+      note("index latency 1 to 100 phases enabled by +index_latency_wide");
+      latency_phase(1, 100, PATTERN_UNIT, 8.0, 164);
+      latency_phase(1, 100, PATTERN_BANK, 8.0, 165);
+      latency_phase(1, 100, PATTERN_RANDOM, RANDOM_TARGET, 166);
+    end
+    latency_phase(100, 100, PATTERN_RANDOM, RANDOM_TARGET, 167);
+  endtask
+
+  // Beats of one ID return in order, and the index slave presents the beats
+  // of different IDs in the order in which they become ready.
+  task automatic latency_phase(input int low, input int high, input logic [2:0] pattern, input real goal,
+                               input int variant);
+    string names [4] = '{"random", "unit-stride", "own-bank", "narrow"};
+    real rate;
+    int window;
+    u_idx.latency_min = low;
+    u_idx.latency_max = high;
+    u_banks.set_latency(20, 20);
+    window = (pattern == PATTERN_RANDOM) ? 1500 : 800;
+    launch_all(pattern, 500 + high + window, variant);
+    measure(300 + high, window, rate);
+    $display("RESULT index latency %0d to %0d, %0s stream: %.2f elements a cycle", low, high, names[pattern], rate);
+    check_rate($sformatf("%0s stream at index latency %0d to %0d", names[pattern], low, high), rate, goal);
+
+    // Streams that missed the goal are ended by a core reset, so that the
+    // run stays within its watchdog.
+    if (rate < goal - 0.005) begin
+      core_reset(MIN_RESET_CYCLES);
+      expect_quiet(300);
+    end else begin
+      finish_streams(8'hFF, 8000);
+    end
   endtask
 
   task automatic check_registers();
@@ -1249,6 +1349,58 @@
       finish_streams(8'h10, 4000);
     end
     expect_quiet(100);
+    status_race_case();
+  endtask
+
+  // STATUS reads issued around START's write transfer while the master holds
+  // off the write response. Each stream ends with DONE, every other one with
+  // ERROR too, so each START finds the last stream's end in STATUS. No read
+  // may show BUSY with that DONE or ERROR.
+  task automatic status_race_case();
+    bit          covered [int];
+    descriptor_t desc;
+    logic [31:0] status;
+    int          resp;
+    int          read_resp;
+    int          offset;
+    int          earliest;
+    int          latest;
+    error_beats.delete();
+    launch(5, make_desc(PATTERN_RANDOM, 5, 16, 3'd3, 170));
+    finish_streams(8'h20, 2000);
+    for (int k = 0; k < 12; k++) begin
+      desc = make_desc(PATTERN_RANDOM, 5, 16, 3'd3, 171 + k);
+      if (k % 2 == 0)
+        error_beats[longint'(desc.idx_base)] = 2'd2;
+      configure(5, desc);
+      u_csr.bready_delay = 4;
+      fork
+        start(5, RESP_OKAY, resp);
+        begin
+          repeat (k / 2)
+            @(posedge csr_clk);
+          u_csr.read(reg_addr(5, REG_STATUS), status, read_resp);
+        end
+      join
+      u_csr.bready_delay = 0;
+      offset = int'(u_csr.read_accept_edge) - int'(u_csr.write_accept_edge);
+      covered[offset] = 1;
+      if (verbose)
+        note($sformatf("status race: read accepted %0d register edges after START's transfer returned %b",
+                       offset, status[2:0]));
+      if (read_resp != RESP_OKAY || (status[0] && status[2:1] != 0))
+        fail($sformatf("STATUS read accepted %0d register cycles after START's write transfer returned %b response %0d: BUSY with the previous stream's DONE or ERROR",
+                       offset, status[2:0], read_resp));
+      finish_streams(8'h20, 2000);
+      error_beats.delete();
+    end
+    void'(covered.first(earliest));
+    void'(covered.last(latest));
+    $display("RESULT status race case: reads accepted %0d to %0d register edges after START's transfer",
+             earliest, latest);
+    for (int k = 1; k <= 3; k++)
+      if (!covered.exists(k))
+        fail($sformatf("status race case: no STATUS read accepted %0d register edges after START's transfer", k));
   endtask
 
   // Protocol case M3: slice 3 holds elem_ready low while every bank returns
@@ -1345,6 +1497,7 @@
 
   task automatic run_core_reset();
     logic [31:0] status;
+    logic [7:0]  presented_before_reset;
     logic [7:0]  presented_at_reset;
     int resp;
     descriptor_t fresh;
@@ -1365,19 +1518,34 @@
     repeat (4)
       @(posedge core_clk);
     @(negedge core_clk);
-    presented_at_reset = bank_req_valid;
-    if (presented_at_reset == 0)
+    presented_before_reset = bank_req_valid;
+    if (presented_before_reset == 0)
       fail("protocol case M2: no bank request presented with bank_req_ready low before the core reset");
     core_reset_assert();
     for (int b = 0; b < BANKS; b++)
       u_banks.hold[b] = 1;
     u_idx.hold = 1;
-    read_expect(reg_addr(2, REG_STATUS), 32'h0, RESP_OKAY, "STATUS during a core reset");
-    start(1, RESP_SLVERR, resp);
-    fresh = make_desc(PATTERN_RANDOM, 0, 900, 3'd3, 13);
-    configure(0, fresh);
-    repeat (MIN_RESET_CYCLES)
-      @(posedge core_clk);
+
+    // A port can still load a new request at the first core edge after the
+    // assertion, so the requests owed are those presented after that edge.
+    fork
+      begin
+        @(posedge core_clk);
+        @(negedge core_clk);
+        presented_at_reset = bank_req_valid;
+        if ((presented_at_reset & presented_before_reset) != presented_before_reset)
+          fail($sformatf("protocol case M2: bank_req_valid %b after the first edge of the reset, %b before it",
+                         presented_at_reset, presented_before_reset));
+      end
+      begin
+        read_expect(reg_addr(2, REG_STATUS), 32'h0, RESP_OKAY, "STATUS during a core reset");
+        start(1, RESP_SLVERR, resp);
+        fresh = make_desc(PATTERN_RANDOM, 0, 900, 3'd3, 13);
+        configure(0, fresh);
+        repeat (MIN_RESET_CYCLES)
+          @(posedge core_clk);
+      end
+    join
     $display("RESULT at core reset release: %0d bank responses and %0d index beats owed",
              u_banks.owed_count(), u_idx.owed_count());
     if (u_banks.owed_count() == 0 || u_idx.owed_count() == 0)
@@ -1393,13 +1561,13 @@
       @(posedge core_clk);
 
     // Ready and index beats return while the old responses are still held,
-    // so the drain cannot end. The requests presented at the reset complete
-    // once each, and no new one may be issued.
+    // so the drain cannot end. The requests presented through the first edge
+    // of the reset complete once each, and no new one may be issued.
     begin
       longint issued;
       @(negedge core_clk);
       if (bank_req_valid != presented_at_reset)
-        fail($sformatf("protocol case M2: bank_req_valid %b after the reset, %b when it was asserted",
+        fail($sformatf("protocol case M2: bank_req_valid %b after the reset, %b after its first edge",
                        bank_req_valid, presented_at_reset));
       issued = 0;
       for (int b = 0; b < BANKS; b++)
@@ -1410,10 +1578,10 @@
         @(posedge core_clk);
       for (int b = 0; b < BANKS; b++)
         issued += bank_handshakes[b];
-      $display("RESULT protocol case M2: %0d requests presented at the reset, %0d taken during the drain",
+      $display("RESULT protocol case M2: %0d requests presented through the first edge of the reset, %0d taken during the drain",
                $countones(presented_at_reset), issued);
       if (issued != $countones(presented_at_reset))
-        fail($sformatf("protocol case M2: %0d bank requests taken during the drain, %0d were presented at the reset",
+        fail($sformatf("protocol case M2: %0d bank requests taken during the drain, %0d were presented through the first edge of the reset",
                        issued, $countones(presented_at_reset)));
       read_value(reg_addr(0, REG_STATUS), status);
       if (status[0] != 1)
@@ -1423,6 +1591,7 @@
       u_banks.hold[b] = 0;
     finish_streams(8'h01, 8000);
     expect_quiet(100);
+    drain_register_reset_case();
 
     // Core reset in the middle of streams, with no START after it
     launch_all(PATTERN_UNIT, 3000, 14);
@@ -1438,6 +1607,59 @@
     check_function(16);
     register_phase_case();
     protocol_case_m3();
+    bist_level_reset_case();
+  endtask
+
+  // STARTs held behind the drain of a core reset, then a register reset
+  // alone while the banks still hold what they owe. The STARTs were decided,
+  // so each stream starts when the drain ends, with the descriptor written
+  // before its START.
+  task automatic drain_register_reset_case();
+    logic [31:0] status;
+    logic [7:0]  held;
+    int resp;
+    u_banks.set_ready_percent(100);
+    launch_all(PATTERN_RANDOM, 2000, 200);
+    repeat (300)
+      @(posedge core_clk);
+    core_reset_assert();
+    for (int b = 0; b < BANKS; b++)
+      u_banks.hold[b] = 1;
+    repeat (MIN_RESET_CYCLES)
+      @(posedge core_clk);
+    release_at_csr_edge(1, 0);
+    for (int s = 2; s < SLICES; s += 3) begin
+      configure(s, make_desc(PATTERN_RANDOM, s, 300, 3'd3, 201 + s));
+      start(s, RESP_OKAY, resp);
+      read_value(reg_addr(s, REG_STATUS), status);
+      if (status[0] != 1)
+        fail($sformatf("STATUS %b of slice %0d right after a START held behind the drain, expected BUSY 1",
+                       status[2:0], s));
+    end
+    $display("RESULT drain register reset case: %0d bank responses owed at the register reset", u_banks.owed_count());
+    if (u_banks.owed_count() == 0)
+      fail("drain register reset case: no bank response owed, so the port stage was not draining");
+    drain_watch = 1;
+    csr_reset(MIN_RESET_CYCLES + 2);
+    repeat (4)
+      @(posedge csr_clk);
+    held = 8'h24;
+    for (int s = 2; s < SLICES; s += 3) begin
+      read_value(reg_addr(s, REG_STATUS), status);
+      if (status[0] != 1) begin
+        fail($sformatf("STATUS %b of slice %0d after a register reset during the drain: its held START was lost",
+                       status[2:0], s));
+        held[s] = 0;
+        stream_live[s] = 0;
+      end
+    end
+    for (int b = 0; b < BANKS; b++)
+      u_banks.hold[b] = 0;
+    finish_streams(held, 8000);
+    if (drain_watch && held != 0)
+      fail("drain register reset case: the held STARTs made no index read after the drain");
+    drain_watch = 0;
+    expect_quiet(100);
   endtask
 
   // Register reset asserted as soon as the START's write response is taken.
@@ -1493,9 +1715,68 @@
     for (int s = 0; s < SLICES; s++)
       csr_reset_after_start(s, 24 + s);
     u_sinks.set_ready_percent(100);
+    for (int late = 0; late < 4; late++)
+      csr_reset_after_decision(late, 210 + 8 * late);
     check_function(22);
   endtask
 
+  // Register reset asserted the given number of core cycles after the
+  // register edge that decides a START, before the master takes the write
+  // response, on each slice in turn. A decided START runs with the
+  // descriptor written before it. At 0 and 1 the reset falls inside the
+  // START pulse, and at 0 the core domain sees the pulse for one core cycle
+  // only. Each stream runs on through the next slice's trial.
+  task automatic csr_reset_after_decision(input int late, input int variant);
+    logic [31:0] status;
+    logic [7:0]  started;
+    int unsigned decided;
+    int resp;
+    started = 0;
+    for (int s = 0; s < SLICES; s++) begin
+      configure(s, make_desc(PATTERN_RANDOM, s, 64, 3'd3, variant + s));
+      u_csr.bready_delay = 8;
+      fork
+        begin
+          arm_on_start[s] = 1;
+          u_csr.write(reg_addr(s, REG_CONTROL), 32'h1, 4'h1, resp);
+          arm_on_start[s] = 0;
+        end
+        begin
+          @(u_csr.write_handshake);
+          decided = u_csr.write_accept_cycle + 2;
+          while (cycle < decided + late)
+            @(posedge core_clk);
+          #(high_ns / 2);
+          csr_rst_n = 0;
+          repeat (MIN_RESET_CYCLES - 1)
+            @(posedge core_clk);
+          release_at_csr_edge(0, 1);
+        end
+      join
+      u_csr.bready_delay = 0;
+      repeat (4)
+        @(posedge csr_clk);
+      read_value(reg_addr(s, REG_STATUS), status);
+      if (verbose)
+        note($sformatf("register reset %0d core cycles after the edge that decided slice %0d's START: STATUS %b, %0d index beats read",
+                       late, s, status[2:0], next_fetch_beat[s]));
+      if (status[1:0] == 2'b00) begin
+        fail($sformatf("register reset %0d core cycles after the edge that decided slice %0d's START: STATUS %b, the stream never started",
+                       late, s, status[2:0]));
+        stream_live[s] = 0;
+      end else if (status[0] == 0 && next_fetch_beat[s] == 0) begin
+        fail($sformatf("register reset %0d core cycles after the edge that decided slice %0d's START: STATUS %b with no index read, so the stream never started or ran from the reset descriptor",
+                       late, s, status[2:0]));
+        stream_live[s] = 0;
+      end else begin
+        started[s] = 1;
+      end
+    end
+    $display("RESULT register reset %0d core cycles after the edge that decided START: %0d of %0d streams started",
+             late, $countones(started), SLICES);
+    finish_streams(started, 4000);
+  endtask
+
   // Random traffic for a random time, as the start state of a reset
   task automatic random_traffic(input int variant);
     u_idx.latency_min = random_range(1, 20);
@@ -2171,6 +2452,283 @@
   localparam int BIST_MIN_CYCLES  = 2 * 6 * 128;
   localparam int BIST_SLACK       = 200;
 
+  // ==========================================================================
+  // BIST start against START and core reset
+  // ==========================================================================
+
+  localparam int RACE_SLICE       = 3;
+  localparam int RACE_WRITE_DELAY = 120;
+  localparam int RACE_TRIALS      = 24;
+  localparam int RACE_NO_OFFSET   = 1000;
+
+  logic [1:0] bist_idle_status = 2'b00;
+
+  // DONE and RUNNING, with MBIST_STATUS selected
+  task automatic poll_mbist(output logic [1:0] done_running);
+    logic [63:0] out;
+    u_tap.shift_dr(2, 64'h0, out);
+    done_running = {out[0], out[1]};
+  endtask
+
+  task automatic wait_bist_idle(input int timeout_cycles);
+    int unsigned deadline;
+    deadline = cycle + timeout_cycles;
+    do
+      poll_mbist(bist_idle_status);
+    while (bist_idle_status[0] && cycle < deadline);
+    if (bist_idle_status[0])
+      fail($sformatf("BIST still RUNNING %0d cycles after the case", timeout_cycles));
+  endtask
+
+  function automatic string race_text(input int offset);
+    return $sformatf("E = D %0s %0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
+  endfunction
+
+  // Core edges from a register edge to the edge that decides a START whose
+  // write is issued RACE_WRITE_DELAY core cycles after it. START = 0 does
+  // nothing, so it measures the path alone.
+  task automatic race_write_lag(output int lag);
+    int resp;
+    int unsigned first;
+    @(posedge csr_clk);
+    first = cycle;
+    repeat (RACE_WRITE_DELAY)
+      @(posedge core_clk);
+    u_csr.write(reg_addr(RACE_SLICE, REG_CONTROL), 32'h0, 4'h1, resp);
+    lag = int'(u_csr.write_accept_cycle) + 2 - int'(first);
+  endtask
+
+  // MBIST_START's Update-DR with TCK stopped in Pause-DR until a chosen core
+  // cycle, and START of RACE_SLICE decided near the edge E that first samples
+  // the start level. Either START is refused and the run goes ahead, or START
+  // is taken and the BIST start is ignored.
+  task automatic bist_race_trial(input int target, input int lag, input int variant, output int offset);
+    descriptor_t desc;
+    logic [3:0]  captured;
+    logic [1:0]  done_running;
+    logic [31:0] busy;
+    logic        tdo;
+    int          resp;
+    int          restart;
+    int          errors_before;
+    int unsigned sampled_edge;
+    int unsigned decided;
+    errors_before = error_count;
+    desc = make_desc(PATTERN_RANDOM, RACE_SLICE, random_range(20, 60), 3'd3, variant);
+    configure(RACE_SLICE, desc);
+    watched_addresses.delete();
+    for (int p = 0; p < int'(desc.count); p++)
+      watched_addresses[element_address(programmed[RACE_SLICE], p)] = 1;
+    watched_slice = RACE_SLICE;
+    request_stray = 0;
+    request_watch = 1;
+
+    // Start bit shifted in, TCK stopped in Pause-DR
+    u_tap.shift_ir(IR_MBIST_START, captured);
+    u_tap.clock(1, 0, tdo);
+    u_tap.clock(0, 0, tdo);
+    u_tap.clock(0, 0, tdo);
+    u_tap.clock(1, 1, tdo);
+    u_tap.clock(0, 0, tdo);
+    tck_stopped = 1;
+
+    // The restart edge is mid-cycle, and the edge leaving Update-DR comes two
+    // TCK cycles after it, 45 core edges on.
+    restart = target + lag - 45;
+    if (restart < 30) begin
+      fail($sformatf("BIST race: offset %0d needs a TCK restart %0d cycles after the stop", target, restart));
+      offset = RACE_NO_OFFSET;
+      tck_stopped = 0;
+      request_watch = 0;
+      return;
+    end
+    @(posedge csr_clk);
+    fork
+      begin
+        u_tap.clock(1, 0, tdo);
+        u_tap.clock(1, 0, tdo);
+        u_tap.clock(0, 0, tdo);
+        sampled_edge = ($realtime == core_rise_time) ? cycle : cycle + 1;
+      end
+      begin
+        repeat (restart)
+          @(posedge core_clk);
+        #(high_ns / 2);
+        tck_stopped = 0;
+      end
+      begin
+        repeat (RACE_WRITE_DELAY)
+          @(posedge core_clk);
+        arm_on_start[RACE_SLICE] = 1;
+        u_csr.write(reg_addr(RACE_SLICE, REG_CONTROL), 32'h1, 4'h1, resp);
+        arm_on_start[RACE_SLICE] = 0;
+      end
+    join
+    decided = u_csr.write_accept_cycle + 2;
+    offset = int'(sampled_edge) - int'(decided);
+    u_tap.shift_ir(IR_MBIST_STATUS, captured);
+    poll_mbist(done_running);
+    $display("RESULT BIST race: start level first sampled at edge %0d, START decided at %0d (%0s): response %0d, DONE RUNNING %b",
+             sampled_edge, decided, race_text(offset), resp, done_running);
+
+    if (resp == RESP_OKAY) begin
+      if (done_running != bist_idle_status)
+        fail($sformatf("BIST race at %0s: START was taken and MBIST_STATUS DONE RUNNING changed from %b to %b, so both took effect",
+                       race_text(offset), bist_idle_status, done_running));
+      if (!request_stray)
+        finish_streams(8'(1 << RACE_SLICE), 3000);
+    end else begin
+      stream_live[RACE_SLICE] = 0;
+      if (resp != RESP_SLVERR)
+        fail($sformatf("BIST race at %0s: START returned %0d", race_text(offset), resp));
+      else if (done_running != 2'b01)
+        fail($sformatf("BIST race at %0s: START was refused, yet MBIST_STATUS DONE RUNNING is %b, so neither took effect",
+                       race_text(offset), done_running));
+    end
+    request_watch = 0;
+    wait_bist_idle(4000);
+
+    // After a failure the slice may be left busy, and a core reset clears it
+    // for the next offset.
+    if (error_count != errors_before) begin
+      read_value(REG_BUSY_ALL, busy);
+      if (busy[7:0] != 0) begin
+        core_reset(MIN_RESET_CYCLES);
+        repeat (20)
+          @(posedge core_clk);
+        poll_mbist(bist_idle_status);
+      end
+    end
+    u_sinks.ready_percent[RACE_SLICE] = 100;
+  endtask
+
+  // The level is first sampled from six edges before START's deciding edge
+  // to three after it. The restart delay of TCK is only nominal, because the
+  // core edges in two TCK cycles depend on the core period and the design's
+  // delays, so each trial aims at the lowest offset not yet covered, shifted
+  // by the error measured on the trial before.
+  task automatic bist_start_race_case();
+    logic [3:0] captured;
+    bit covered [int];
+    int lag;
+    int offset;
+    int target;
+    int launched;
+    int error;
+    int trials;
+    u_idx.latency_min = 2;
+    u_idx.latency_max = 2;
+    u_idx.interleave = 0;
+    u_banks.set_latency(1, 1);
+    u_banks.random_order = 0;
+    race_write_lag(lag);
+    u_tap.shift_ir(IR_MBIST_STATUS, captured);
+    poll_mbist(bist_idle_status);
+
+    error = 0;
+    trials = 0;
+    while (trials < RACE_TRIALS) begin
+      target = RACE_NO_OFFSET;
+      for (int k = -6; k <= 3 && target == RACE_NO_OFFSET; k++)
+        if (!covered.exists(k))
+          target = k;
+      if (target == RACE_NO_OFFSET)
+        break;
+      launched = target - error;
+      bist_race_trial(launched, lag, 174 + trials, offset);
+      trials++;
+      if (offset == RACE_NO_OFFSET)
+        break;
+      covered[offset] = 1;
+      error = offset - launched;
+    end
+    $display("RESULT BIST race: %0d trials, last launch error %0d core edges", trials, error);
+
+    for (int k = -6; k <= 3; k++)
+      if (!covered.exists(k))
+        fail($sformatf("BIST race: no trial sampled the start level at %0s", race_text(k)));
+  endtask
+
+  // Update-DR of MBIST_START, then a core reset a few cycles later while the
+  // start level is still high, held by the running TCK until its next edge
+  // or by TCK stopped in Run-Test/Idle. The reset ends the run, and no run
+  // may follow the release. A START right after it is taken and its stream
+  // starts at once.
+  task automatic bist_level_trial(input int delay, input bit stop_tck, input bit after_run, input int variant);
+    logic [63:0] out;
+    logic [3:0]  captured;
+    logic [1:0]  done_running;
+    int unsigned released;
+    int unsigned decided;
+    int unsigned taken;
+    int          resp;
+    configure(6, make_desc(PATTERN_RANDOM, 6, 64, 3'd3, variant));
+    u_tap.shift_ir(IR_MBIST_START, captured);
+    u_tap.shift_dr(1, 64'h1, out);
+    if (stop_tck)
+      tck_stopped = 1;
+
+    // With TCK stopped the run ends, and streams run, before the reset.
+    if (after_run) begin
+      repeat (BIST_CYCLES + BIST_SLACK)
+        @(posedge core_clk);
+      for (int s = 0; s < SLICES; s += 4)
+        launch(s, make_desc(PATTERN_RANDOM, s, 64, 3'd3, variant + s));
+      finish_streams(8'h11, 4000);
+    end
+    repeat (delay)
+      @(posedge core_clk);
+    core_reset(MIN_RESET_CYCLES);
+    released = cycle;
+
+    // A START decided within four core edges of the release may be refused,
+    // and is then written again.
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      arm_on_start[6] = 1;
+      u_csr.write(reg_addr(6, REG_CONTROL), 32'h1, 4'h1, resp);
+      arm_on_start[6] = 0;
+      decided = u_csr.write_accept_cycle + 2;
+      if (resp == RESP_OKAY || decided >= released + 4)
+        break;
+    end
+    taken = cycle;
+    if (resp != RESP_OKAY) begin
+      stream_live[6] = 0;
+      fail($sformatf("START decided %0d core edges after a core reset with the BIST start level high (%0s) returned %0d: a BIST run followed the release",
+                     decided - released, stop_tck ? "TCK stopped" : "TCK running", resp));
+    end else begin
+      while (next_fetch_beat[6] == 0 && cycle < taken + 100)
+        @(posedge core_clk);
+      if (next_fetch_beat[6] == 0)
+        fail($sformatf("START after a core reset with the BIST start level high (%0s) was taken, but its stream made no index read within 100 cycles",
+                       stop_tck ? "TCK stopped" : "TCK running"));
+    end
+    tck_stopped = 0;
+    u_tap.shift_ir(IR_MBIST_STATUS, captured);
+    poll_mbist(done_running);
+    $display("RESULT BIST level reset case: reset %0d cycles after Update-DR, %0s%0s: START response %0d, DONE RUNNING %b",
+             delay + 1, stop_tck ? "TCK stopped" : "TCK running", after_run ? " through a whole run" : "",
+             resp, done_running);
+    if (resp == RESP_OKAY && done_running != 2'b00)
+      fail($sformatf("MBIST_STATUS DONE RUNNING %b after a core reset with the BIST start level high (%0s): a run followed the release",
+                     done_running, stop_tck ? "TCK stopped" : "TCK running"));
+    if (resp == RESP_OKAY)
+      finish_streams(8'h40, 4000);
+    wait_bist_idle(4000);
+  endtask
+
+  task automatic bist_level_reset_case();
+    u_idx.latency_min = 20;
+    u_idx.latency_max = 20;
+    u_banks.set_latency(4, 20);
+    u_tap.idle(2);
+    bist_level_trial(2, 0, 0, 220);
+    bist_level_trial(5, 0, 0, 221);
+    bist_level_trial(2, 1, 0, 222);
+    bist_level_trial(5, 1, 0, 223);
+    bist_level_trial(3, 1, 1, 224);
+  endtask
+
   task automatic timed_bist();
     logic [63:0] out;
     logic [3:0]  captured;
@@ -2303,6 +2861,7 @@
       fail("BIST never reported RUNNING");
     if (status[25:2] != 0)
       fail($sformatf("BIST FAIL bits %b", status[25:2]));
+    bist_start_race_case();
     expect_quiet(50);
     check_function(92);
   endtask
@@ -2351,6 +2910,8 @@
     $display("RESULT bank requests %0d responses %0d, index reads %0d beats %0d, elements %0d",
              u_banks.requests_accepted, u_banks.responses_returned, u_idx.reads_accepted,
              u_idx.beats_returned, u_sinks.elements_total);
+    if (u_idx.spacing_failures != 0)
+      $display("RESULT index reads of one ID closer than four cycles: %0d", u_idx.spacing_failures);
     $display("FIGURE rsp_pin_wait %0d", u_banks.wait_longest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count != 0) begin
