// ============================================================================
// igu_scan_tb.sv : scan shift of every chain, then one capture
// ============================================================================
// Built with SCAN_TOP for igu_top, otherwise for igu_slice alone.
`timescale 1ns/1ps

module igu_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 36;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int  MARGIN    = 64;

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int    expected_length [CHAINS];
  int    expected_invert [CHAINS];
  int    pattern_bits = 256;
  int    longest = 0;
  int    total_cycles;
  string expect_file;

  initial begin
    int handle;
    int chain;
    int length;
    int invert;
    for (int c = 0; c < CHAINS; c++)
      expected_length[c] = -1;
    if (!$value$plusargs("expect=%s", expect_file))
      $fatal(1, "no +expect=FILE");
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    handle = $fopen(expect_file, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", expect_file);
    while ($fscanf(handle, "%d %d %d\n", chain, length, invert) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        expected_length[chain] = length;
        expected_invert[chain] = invert;
      end
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] < 0)
        $fatal(1, "%s gives no length for chain %0d", expect_file, c);
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end
    total_cycles = longest + pattern_bits + MARGIN;
  end

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

  logic                core_clk = 0;
  logic                scan_en   = 1;
  logic                scan_mode = 1;
  logic [CHAINS-1:0]   scan_in   = '0;
  wire  [CHAINS-1:0]   scan_out;

  // Functional resets stay released at the pins, and the reset synchronizers
  // are held released by scan_mode. The TAP, which is off the chains, is
  // held in reset with its clock stopped.
`ifdef SCAN_TOP
  igu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .csr_rst_n      (1'b1),
    .csr_clk        (),
    .tap_tck        (1'b0),
    .tap_trst_n     (1'b0),
    .bank_req_valid (),
    .bank_req_ready ('0),
    .bank_req_addr  (),
    .bank_req_tag   (),
    .bank_rsp_valid ('0),
    .bank_rsp_ready (),
    .bank_rsp_data  ('0),
    .bank_rsp_tag   ('0),
    .idx_arvalid    (),
    .idx_arready    (1'b0),
    .idx_araddr     (),
    .idx_arid       (),
    .idx_rvalid     (1'b0),
    .idx_rready     (),
    .idx_rdata      ('0),
    .idx_rid        ('0),
    .idx_rresp      ('0),
    .elem_valid     (),
    .elem_ready     ('0),
    .elem_data      (),
    .csr_awvalid    (1'b0),
    .csr_awready    (),
    .csr_awaddr     ('0),
    .csr_wvalid     (1'b0),
    .csr_wready     (),
    .csr_wdata      ('0),
    .csr_wstrb      ('0),
    .csr_bvalid     (),
    .csr_bready     (1'b0),
    .csr_bresp      (),
    .csr_arvalid    (1'b0),
    .csr_arready    (),
    .csr_araddr     ('0),
    .csr_rvalid     (),
    .csr_rready     (1'b0),
    .csr_rdata      (),
    .csr_rresp      (),
    .tap_tms        (1'b1),
    .tap_tdi        (1'b0),
    .tap_tdo        (),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  igu_slice dut (
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .cfg_start         (1'b0),
    .cfg_idx_base      ('0),
    .cfg_idx_count     ('0),
    .cfg_elem_base     ('0),
    .cfg_elem_shift    ('0),
    .stat_busy         (),
    .stat_done         (),
    .stat_error        (),
    .fetch_valid       (),
    .fetch_addr        (),
    .fetch_credit      (1'b0),
    .beat_valid        (1'b0),
    .beat_data         ('0),
    .beat_error        (1'b0),
    .beat_credit       (),
    .alloc_new_valid   (),
    .alloc_new_bank    (),
    .alloc_grant_valid (1'b0),
    .alloc_grant_bank  ('0),
    .req_valid         (),
    .req_addr          (),
    .req_slot          (),
    .rsp_valid         (1'b0),
    .rsp_slot          ('0),
    .rsp_data          ('0),
    .rsp_head_slot     (),
    .mbist_en          (1'b0),
    .mbist_we          (1'b0),
    .mbist_re          (1'b0),
    .mbist_addr        ('0),
    .mbist_checker     (1'b0),
    .mbist_value       (1'b0),
    .mbist_compare     (1'b0),
    .mbist_clear       (1'b0),
    .mbist_fail        (),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .elem_valid        (),
    .elem_ready        (1'b0),
    .elem_data         ()
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Bit k of a chain's input enters at rising edge k + 1. The output seen
  // before rising edge k + 1 is the chain's state after k edges, so a chain
  // of L flops shows input bit k - L there, inverted or not.
  logic [CHAINS-1:0] sent     [];
  logic [CHAINS-1:0] received [];
  logic [63:0]       random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [63:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  initial begin
    int seed;
    #0.001;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    sent = new[total_cycles];
    received = new[total_cycles];
    for (int k = 0; k < total_cycles; k++) begin
      logic [63:0] low;
      logic [63:0] high;
      low = next_random();
      high = next_random();
      sent[k] = CHAINS'({high, low});
    end
    $display("SHIFT chains %0d longest %0d pattern %0d cycles %0d period %.1f ns",
             CHAINS, longest, pattern_bits, total_cycles, PERIOD_NS);
    scan_in = sent[0];
    for (int k = 0; k < total_cycles; k++) begin
      #(PERIOD_NS / 2 - 1.0);
      received[k] = scan_out;
      #1.0;
      core_clk = 1;
      #(PERIOD_NS / 2);
      core_clk = 0;
      if (k + 1 < total_cycles)
        scan_in = sent[k + 1];
    end
    report();
    capture();
    $finish;
  end

  // ==========================================================================
  // Capture
  // ==========================================================================

  // One capture edge with scan_en low follows the shift, while scan_mode
  // stays high. A clock gate whose functional enable is low before the edge
  // must not pulse, and one whose enable is high must.
  `include "scan_gates.svh"

  task automatic capture();
    logic [GATES-1:0] enables;
    logic [GATES-1:0] tests;
    logic [GATES-1:0] clocks_in;
    logic [GATES-1:0] clocks;
    int closed = 0;
    int open = 0;
    int unknown = 0;
    int wrong = 0;
    scan_en = 0;
    #(PERIOD_NS / 2 - 1.0);
    enables = gate_enable;
    tests = gate_test;
    #1.0;
    core_clk = 1;
    #1.0;
    clocks_in = gate_clock_in;
    clocks = gate_clock;
    #(PERIOD_NS / 2 - 1.0);
    core_clk = 0;
    for (int k = 0; k < GATES; k++) begin
      if ($isunknown(enables[k]) || clocks_in[k] !== 1'b1) begin
        unknown++;
      end else if (clocks[k] !== enables[k]) begin
        wrong++;
        if (wrong <= 8)
          $display("GATE %s FAIL enable %b test enable %b gated clock %b",
                   gate_names[k], enables[k], tests[k], clocks[k]);
      end else if (enables[k]) begin
        open++;
      end else begin
        closed++;
      end
    end
    if (wrong == 0 && closed > 0)
      $display("CAPTURE PASS %0d gates, %0d closed, %0d open, %0d unknown",
               GATES, closed, open, unknown);
    else
      $display("CAPTURE FAIL %0d gates, %0d closed, %0d open, %0d unknown, %0d pulsed against their enable",
               GATES, closed, open, unknown, wrong);
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  task automatic report();
    int failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      int invert;
      int errors;
      length = -1;
      for (int k = 0; k < total_cycles && length < 0; k++)
        if (!$isunknown(received[k][c]))
          length = k;
      invert = -1;
      if (length >= 0 && !$isunknown(sent[0][c]))
        invert = received[length][c] ^ sent[0][c];
      errors = 0;
      for (int k = 0; k < pattern_bits; k++) begin
        int at;
        at = expected_length[c] + k;
        if (received[at][c] !== (sent[k][c] ^ expected_invert[c][0]))
          errors++;
      end
      if (length == expected_length[c] && invert == expected_invert[c] && errors == 0) begin
        $display("CHAIN %0d PASS cycles %0d expected %0d invert %0d expected %0d bits %0d errors %0d",
                 c, length, expected_length[c], invert, expected_invert[c], pattern_bits, errors);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL cycles %0d expected %0d invert %0d expected %0d bits %0d errors %0d",
                 c, length, expected_length[c], invert, expected_invert[c], pattern_bits, errors);
      end
    end
    if (failed == 0)
      $display("SHIFT PASS %0d chains", CHAINS);
    else
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
  endtask

endmodule
