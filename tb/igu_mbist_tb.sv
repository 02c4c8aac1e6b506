// ============================================================================
// igu_mbist_tb.sv : memory BIST through the TAP on the top netlist
// ============================================================================
`timescale 1ns/1ps

module igu_mbist_tb;

  import igu_tb_pkg::*;

  localparam logic [31:0] IDCODE_VALUE    = 32'h100A_7001;
  localparam logic [3:0]  IR_MBIST_START  = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam int          MACROS          = 24;
  localparam real         DRIVE_DELAY     = 0.1;

  // March C- over 128 words, ten passes for each of two backgrounds
  localparam int BIST_CYCLES     = 2 * 10 * 128;
  localparam int BIST_MIN_CYCLES = 2 * 6 * 128;
  localparam int BIST_SLACK      = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real  period_ns = 0.909;
  real  high_ns;
  real  low_ns;
  logic core_clk = 0;
  logic tap_tck  = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    high_ns = period_ns / 2.0;
    low_ns  = period_ns - high_ns;
    #(low_ns);
    forever begin
      cycle++;
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
      #(low_ns);
    end
  end

  initial begin
    #7.31;
    forever begin
      tap_tck = 1;
      #10;
      tap_tck = 0;
      #10;
    end
  end

  // ==========================================================================
  // Design, with its traffic ports idle
  // ==========================================================================

  logic        core_rst_n = 0;
  logic        csr_rst_n  = 0;
  logic        tap_trst_n = 0;
  logic        csr_clk;
  logic        tap_tms;
  logic        tap_tdi;
  logic        tap_tdo;
  logic [7:0]  bank_req_valid;
  logic [7:0]  bank_rsp_ready;
  logic [7:0]  elem_valid;
  logic        idx_arvalid;

  igu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .csr_clk        (csr_clk),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready ('1),
    .bank_req_addr  (),
    .bank_req_tag   (),
    .bank_rsp_valid ('0),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_data  ('0),
    .bank_rsp_tag   ('0),
    .idx_arvalid    (idx_arvalid),
    .idx_arready    (1'b1),
    .idx_araddr     (),
    .idx_arid       (),
    .idx_rvalid     (1'b0),
    .idx_rready     (),
    .idx_rdata      ('0),
    .idx_rid        ('0),
    .idx_rresp      ('0),
    .elem_valid     (elem_valid),
    .elem_ready     ('1),
    .elem_data      (),
    .csr_awvalid    (1'b0),
    .csr_awready    (),
    .csr_awaddr     ('0),
    .csr_wvalid     (1'b0),
    .csr_wready     (),
    .csr_wdata      ('0),
    .csr_wstrb      ('0),
    .csr_bvalid     (),
    .csr_bready     (1'b1),
    .csr_bresp      (),
    .csr_arvalid    (1'b0),
    .csr_arready    (),
    .csr_araddr     ('0),
    .csr_rvalid     (),
    .csr_rready     (1'b1),
    .csr_rdata      (),
    .csr_rresp      (),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  igu_tap_driver u_tap (
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo)
  );

  // No stream is started, so no port may show traffic.
  always @(negedge core_clk)
    if (core_rst_n && (bank_req_valid !== 8'h00 || elem_valid !== 8'h00 || idx_arvalid !== 1'b0))
      fail("traffic at an idle port during BIST");

  // ==========================================================================
  // Power-on, core reset released eight core cycles before the register reset
  // ==========================================================================

  task automatic power_on();
    repeat (10)
      @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
    fork
      begin
        @(negedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1;
      end
    join_none
    repeat (12)
      @(posedge core_clk);
    @(posedge csr_clk);
    #(DRIVE_DELAY);
    csr_rst_n = 1;
    repeat (4)
      @(posedge csr_clk);
    wait (tap_trst_n === 1'b1);
    u_tap.checks_on = 1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string macro_name(input int m);
    string kinds [3] = '{"index queue", "even reorder", "odd reorder"};
    return $sformatf("slice %0d %s", m / 3, kinds[m % 3]);
  endfunction

  initial begin
    logic [63:0] out;
    logic [3:0]  captured;
    logic [25:0] status;
    int          expected_fail;
    int unsigned start_cycle;
    int unsigned done_cycle;
    bit          saw_running;
    bit          done_seen;
    logic [23:0] expected_mask;

    expected_fail = -1;
    void'($value$plusargs("expect_fail=%d", expected_fail));
    expected_mask = expected_fail >= 0 ? 24'd1 << expected_fail : 24'd0;
    $display("RUN mbist period %.3f ns, expected failing macro %0d", period_ns, expected_fail);

    power_on();

    // Identification, and no run before MBIST_START
    u_tap.idle(2);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h, expected %h", out[31:0], IDCODE_VALUE));
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(26, 64'h0, out);
    if (out[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS DONE RUNNING %b before any run", {out[0], out[1]}));

    // Start, then poll DONE and RUNNING alone
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
    start_cycle = cycle;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    saw_running = 0;
    done_seen = 0;
    done_cycle = 0;
    while (!done_seen && cycle < start_cycle + BIST_CYCLES + 4 * BIST_SLACK) begin
      int unsigned poll_cycle;
      poll_cycle = cycle;
      u_tap.shift_dr(2, 64'h0, out);
      if ($isunknown(out[1:0]))
        fail($sformatf("MBIST_STATUS DONE RUNNING unknown %b", {out[0], out[1]}));
      if (out[1])
        saw_running = 1;
      if (out[0]) begin
        done_seen = 1;
        done_cycle = poll_cycle;
      end
    end

    // Full status
    u_tap.shift_dr(26, 64'h0, out);
    status = out[25:0];
    $display("RESULT MBIST status %b, DONE %b RUNNING %b, fail mask %h, DONE seen %0d core cycles after the start",
             status, status[0], status[1], status[25:2], done_cycle - start_cycle);
    for (int m = 0; m < MACROS; m++)
      $display("MACRO %0d\t%s\t%s", m, macro_name(m),
               $isunknown(status[2 + m]) ? "UNKNOWN" : status[2 + m] ? "FAIL" : "PASS");

    if (!done_seen || status[0] !== 1'b1)
      fail("BIST did not report DONE");
    if (status[1] !== 1'b0)
      fail("BIST reports RUNNING together with DONE");
    if (!saw_running)
      fail("BIST never reported RUNNING");
    if (done_seen && done_cycle - start_cycle < BIST_MIN_CYCLES)
      fail($sformatf("BIST reported DONE after %0d core cycles, at least %0d expected",
                     done_cycle - start_cycle, BIST_MIN_CYCLES));
    if (status[25:2] !== expected_mask)
      fail($sformatf("BIST fail mask %h, expected %h", status[25:2], expected_mask));

    if (error_count == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL %0d checks", error_count);
    $finish;
  end

  initial begin
    #(40000 * period_ns);
    fail("watchdog: the BIST run did not finish");
    $display("MBIST FAIL");
    $finish;
  end

endmodule
