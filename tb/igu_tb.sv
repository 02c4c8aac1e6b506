// ============================================================================
// igu_tb.sv : self-checking top-level testbench of igu_top
// ============================================================================
module igu_tb;

  import igu_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_IDX_BASE_LO  = 12'h00;
  localparam logic [11:0] REG_IDX_BASE_HI  = 12'h04;
  localparam logic [11:0] REG_IDX_COUNT    = 12'h08;
  localparam logic [11:0] REG_ELEM_BASE_LO = 12'h0C;
  localparam logic [11:0] REG_ELEM_BASE_HI = 12'h10;
  localparam logic [11:0] REG_ELEM_SHIFT   = 12'h14;
  localparam logic [11:0] REG_CONTROL      = 12'h18;
  localparam logic [11:0] REG_STATUS       = 12'h1C;
  localparam logic [11:0] REG_ID           = 12'h100;
  localparam logic [11:0] REG_BUSY_ALL     = 12'h104;

  localparam int RESP_OKAY   = 0;
  localparam int RESP_SLVERR = 2;
  localparam int RESP_DECERR = 3;

  localparam logic [31:0] ID_VALUE     = 32'h4947_5501;
  localparam logic [31:0] IDCODE_VALUE = 32'h100A_7001;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_START  = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  localparam int  MIN_RESET_CYCLES = 8;
  localparam real DRIVE_DELAY      = 0.1;

  // A response waits at the pins only behind two full skid entries. Head
  // responses restart the rotation after their own port, so the older entry
  // is bounded by its slice's reorder slots, 2 x 255 cycles, plus one for a
  // kept entry ahead of it and one for bank_rsp_ready (specification,
  // section 6.7). With no head response the older entry loses to at most
  // seven other ports.
  localparam int  RESPONSE_WAIT_LIMIT = 2 * 255 + 2;
  localparam int  ROTATION_WAIT_LIMIT = 7 + 1;

  function automatic logic [11:0] reg_addr(input int s, input logic [11:0] offset);
    return 12'(32 * s) + offset;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real         period_ns = 0.909;
  real         high_ns;
  real         low_ns;
  realtime     core_rise_time = 0.0;
  string       test_name = "workload";
  int unsigned seed = 1;

  logic core_clk = 0;
  logic tap_tck  = 0;

  initial begin
    string text;
    int    period_ps;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($test$plusargs("verbose"))
      verbose = 1;
    seed_random(seed);
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    #(low_ns);
    forever begin
      cycle++;
      core_rise_time = $realtime;
      core_clk = 1;
      #(high_ns);
      core_clk = 0;
      #(low_ns);
    end
  end

  // The test clock runs at 20 ns with no fixed phase to the core clock.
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
  // Design
  // ==========================================================================

  // Resets start high so that power_on gives the asynchronous reset flops a
  // falling edge. A simulator does not reset them on a level held from time 0.
  logic         core_rst_n = 1;
  logic         csr_rst_n  = 1;
  logic         tap_trst_n = 1;
  logic         slave_rst_n;
  logic         csr_clk;

  logic [7:0]   bank_req_valid;
  logic [7:0]   bank_req_ready;
  logic [319:0] bank_req_addr;
  logic [87:0]  bank_req_tag;
  logic [7:0]   bank_rsp_valid;
  logic [7:0]   bank_rsp_ready;
  logic [511:0] bank_rsp_data;
  logic [87:0]  bank_rsp_tag;

  logic         idx_arvalid;
  logic         idx_arready;
  logic [39:0]  idx_araddr;
  logic [2:0]   idx_arid;
  logic         idx_rvalid;
  logic         idx_rready;
  logic [255:0] idx_rdata;
  logic [2:0]   idx_rid;
  logic [1:0]   idx_rresp;

  logic [7:0]   elem_valid;
  logic [7:0]   elem_ready;
  logic [511:0] elem_data;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic [35:0]  scan_out;

  // The index memory and the banks share the joint reset.
  assign slave_rst_n = core_rst_n || csr_rst_n;

  igu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .csr_rst_n      (csr_rst_n),
    .csr_clk        (csr_clk),
    .tap_tck        (tap_tck),
    .tap_trst_n     (tap_trst_n),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_tag   (bank_rsp_tag),
    .idx_arvalid    (idx_arvalid),
    .idx_arready    (idx_arready),
    .idx_araddr     (idx_araddr),
    .idx_arid       (idx_arid),
    .idx_rvalid     (idx_rvalid),
    .idx_rready     (idx_rready),
    .idx_rdata      (idx_rdata),
    .idx_rid        (idx_rid),
    .idx_rresp      (idx_rresp),
    .elem_valid     (elem_valid),
    .elem_ready     (elem_ready),
    .elem_data      (elem_data),
    .csr_awvalid    (csr_awvalid),
    .csr_awready    (csr_awready),
    .csr_awaddr     (csr_awaddr),
    .csr_wvalid     (csr_wvalid),
    .csr_wready     (csr_wready),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_bvalid     (csr_bvalid),
    .csr_bready     (csr_bready),
    .csr_bresp      (csr_bresp),
    .csr_arvalid    (csr_arvalid),
    .csr_arready    (csr_arready),
    .csr_araddr     (csr_araddr),
    .csr_rvalid     (csr_rvalid),
    .csr_rready     (csr_rready),
    .csr_rdata      (csr_rdata),
    .csr_rresp      (csr_rresp),
    .tap_tms        (tap_tms),
    .tap_tdi        (tap_tdi),
    .tap_tdo        (tap_tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Models
  // ==========================================================================

  igu_axil_master u_csr (
    .csr_clk   (csr_clk),
    .csr_rst_n (csr_rst_n),
    .awvalid   (csr_awvalid),
    .awready   (csr_awready),
    .awaddr    (csr_awaddr),
    .wvalid    (csr_wvalid),
    .wready    (csr_wready),
    .wdata     (csr_wdata),
    .wstrb     (csr_wstrb),
    .bvalid    (csr_bvalid),
    .bready    (csr_bready),
    .bresp     (csr_bresp),
    .arvalid   (csr_arvalid),
    .arready   (csr_arready),
    .araddr    (csr_araddr),
    .rvalid    (csr_rvalid),
    .rready    (csr_rready),
    .rdata     (csr_rdata),
    .rresp     (csr_rresp)
  );

  igu_idx_slave u_idx (
    .core_clk    (core_clk),
    .slave_rst_n (slave_rst_n),
    .core_rst_n  (core_rst_n),
    .idx_arvalid (idx_arvalid),
    .idx_arready (idx_arready),
    .idx_araddr  (idx_araddr),
    .idx_arid    (idx_arid),
    .idx_rvalid  (idx_rvalid),
    .idx_rready  (idx_rready),
    .idx_rdata   (idx_rdata),
    .idx_rid     (idx_rid),
    .idx_rresp   (idx_rresp)
  );

  igu_bank_slaves u_banks (
    .core_clk       (core_clk),
    .slave_rst_n    (slave_rst_n),
    .core_rst_n     (core_rst_n),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_tag   (bank_rsp_tag),
    .elem_ready     (elem_ready)
  );

  igu_elem_sinks u_sinks (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .elem_valid (elem_valid),
    .elem_ready (elem_ready),
    .elem_data  (elem_data)
  );

  igu_tap_driver u_tap (
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo)
  );

  // ==========================================================================
  // Clock and reset checks
  // ==========================================================================

  bit          checks_on = 0;
  int          joint_edges = 0;
  int unsigned joint_release_cycle = 0;
  bit          joint_restart_pending = 0;
  int unsigned last_csr_edge_cycle = 0;
  bit          csr_edge_seen = 0;
  int unsigned csr_edges = 0;

  always @(posedge core_clk) begin
    if (joint_edges > 0 && (core_rst_n || csr_rst_n)) begin
      joint_release_cycle = cycle - 1;
      joint_restart_pending = 1;
    end
    joint_edges = (!core_rst_n && !csr_rst_n) ? joint_edges + 1 : 0;
    if (checks_on) begin
      if ($isunknown(csr_clk))
        fail("csr_clk unknown");
      if (joint_edges >= 3) begin
        if (csr_clk)
          fail("csr_clk not stopped low during the joint reset");
        if (bank_rsp_ready != 0)
          fail($sformatf("bank_rsp_ready %b high during the joint reset", bank_rsp_ready));
        if (idx_rready)
          fail("idx_rready high during the joint reset");
      end
      if (joint_restart_pending && cycle > joint_release_cycle + 4) begin
        fail($sformatf("csr_clk did not restart within 4 core cycles of the joint reset's end (released after cycle %0d)",
                       joint_release_cycle));
        joint_restart_pending = 0;
      end
    end
  end

  always @(posedge csr_clk) begin
    csr_edges++;
    if (checks_on) begin
      if ($realtime != core_rise_time)
        fail("csr_clk rose away from a core_clk rising edge");
      if (joint_restart_pending) begin
        if (cycle < joint_release_cycle + 1)
          fail("csr_clk rose before the joint reset ended");
        joint_restart_pending = 0;
      end else if (csr_edge_seen && cycle - last_csr_edge_cycle != 2) begin
        fail($sformatf("csr_clk rising edges %0d core cycles apart", cycle - last_csr_edge_cycle));
      end
    end
    csr_edge_seen = 1;
    last_csr_edge_cycle = cycle;
  end

  // A core reset ends every stream; the bench's view follows.
  always @(negedge core_rst_n) begin
    for (int s = 0; s < SLICES; s++)
      stream_live[s] = 0;
    first_offered.delete();
  end

  // Progress, with +verbose
  always @(negedge core_clk) begin
    if (verbose && cycle % 500 == 0)
      note($sformatf("delivered %0d %0d %0d %0d %0d %0d %0d %0d, bank responses owed %0d, index beats owed %0d",
                     u_sinks.delivered[0], u_sinks.delivered[1], u_sinks.delivered[2], u_sinks.delivered[3],
                     u_sinks.delivered[4], u_sinks.delivered[5], u_sinks.delivered[6], u_sinks.delivered[7],
                     u_banks.owed_count(), u_idx.owed_count()));
  end

  // ==========================================================================
  // Pin monitors
  // ==========================================================================

  longint     bank_handshakes [BANKS] = '{default: 0};
  longint     slice_handshakes [SLICES] = '{default: 0};
  int         tracked_port = -1;
  int         tracked_seen [longint];
  bit         old_watch = 0;
  int         old_slice = 0;
  bit         old_elements [logic [63:0]];

  always @(posedge core_clk) begin
    for (int b = 0; b < BANKS; b++)
      if (bank_req_valid[b] === 1'b1 && bank_req_ready[b] === 1'b1) begin
        logic [2:0] slice;
        longint key;
        slice = bank_req_tag[11 * b + 8 +: 3];
        bank_handshakes[b]++;
        slice_handshakes[slice]++;
        if (b == tracked_port) begin
          key = offer_key(slice, bank_req_addr[40 * b +: 40]);
          tracked_seen[key] = tracked_seen.exists(key) ? tracked_seen[key] + 1 : 1;
        end
      end
    if (old_watch && elem_valid[old_slice] === 1'b1 && elem_ready[old_slice] === 1'b1 &&
        old_elements.exists(elem_data[64 * old_slice +: 64]))
      fail($sformatf("protocol case M3: element %h of the stream ended by the core reset reached slice %0d",
                     elem_data[64 * old_slice +: 64], old_slice));
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  descriptor_t programmed [SLICES] = '{default: 0};

  always @(negedge csr_rst_n)
    for (int s = 0; s < SLICES; s++)
      programmed[s] = '0;

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(high_ns / 2);
    core_rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1;
  endtask

  // Release on a register clock edge, where the master may start at once
  task automatic release_at_csr_edge(input bit core, input bit csr);
    @(posedge csr_clk);
    #(DRIVE_DELAY);
    if (core)
      core_rst_n = 1;
    if (csr)
      csr_rst_n = 1;
    u_csr.slot_time = $realtime;
  endtask

  // Core reset alone, low across the given number of core_clk rising edges
  task automatic core_reset(input int cycles);
    int unsigned earlier;
    bit alone;
    core_reset_assert();
    earlier = csr_edges;
    alone = csr_rst_n;
    repeat (cycles - 1) begin
      @(posedge core_clk);
      alone &= csr_rst_n;
    end
    core_reset_release();
    if (checks_on && alone && csr_edges - earlier < (cycles - 2) / 2)
      fail($sformatf("csr_clk stopped during a core reset alone (%0d edges in %0d core cycles)",
                     csr_edges - earlier, cycles));
  endtask

  // Register reset alone; the master releases it on its own clock.
  task automatic csr_reset(input int cycles);
    @(posedge core_clk);
    #(high_ns / 2);
    csr_rst_n = 0;
    repeat (cycles - 1)
      @(posedge core_clk);
    release_at_csr_edge(0, 1);
  endtask

  // Both resets; the core's is released first, as integration must order it.
  task automatic joint_reset(input int cycles);
    @(posedge core_clk);
    #(high_ns / 2);
    core_rst_n = 0;
    csr_rst_n  = 0;
    repeat (cycles - 1)
      @(posedge core_clk);
    core_reset_release();
    repeat (MIN_RESET_CYCLES)
      @(posedge core_clk);
    release_at_csr_edge(0, 1);
    repeat (4)
      @(posedge csr_clk);
  endtask

  task automatic tap_reset(input int tck_cycles);
    @(negedge tap_tck);
    tap_trst_n = 0;
    repeat (tck_cycles)
      @(negedge tap_tck);
    tap_trst_n = 1;
  endtask

  task automatic power_on();
    core_rst_n = 0;
    csr_rst_n  = 0;
    tap_trst_n = 0;
    repeat (10)
      @(posedge core_clk);
    core_reset_release();
    fork
      begin
        @(negedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1;
      end
    join_none
    repeat (4)
      @(posedge core_clk);
    u_csr.checks_on = 1;
    repeat (MIN_RESET_CYCLES)
      @(posedge core_clk);
    release_at_csr_edge(0, 1);
    repeat (4)
      @(posedge csr_clk);
    checks_on = 1;
    u_idx.checks_on = 1;
    u_banks.checks_on = 1;
    u_banks.wait_limit = RESPONSE_WAIT_LIMIT;
    u_sinks.checks_on = 1;
    u_tap.checks_on = 1;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int expected, input string what);
    int resp;
    u_csr.write(addr, data, strb, resp);
    if (resp != expected)
      fail($sformatf("%s: write of %h to %h with strobes %b returned %0d, expected %0d",
                     what, data, addr, strb, resp, expected));
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected_data, input int expected,
                             input string what);
    logic [31:0] data;
    int resp;
    u_csr.read(addr, data, resp);
    if (resp != expected || data !== expected_data)
      fail($sformatf("%s: read of %h returned %h response %0d, expected %h response %0d",
                     what, addr, data, resp, expected_data, expected));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data);
    int resp;
    u_csr.read(addr, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %h returned response %0d", addr, resp));
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================

  bit arm_on_start [SLICES] = '{default: 0};

  function automatic descriptor_t make_desc(input logic [2:0] pattern, input int s, input longint count,
                                            input logic [2:0] shift, input int variant);
    descriptor_t desc;
    desc.idx_base  = index_address(pattern, (pattern == PATTERN_BANK) ? 3'(s) : 3'd0,
                                   {3'(s), 8'(variant), 23'h12_3400});
    desc.count     = 32'(count);
    desc.elem_base = {4'(variant), 3'(s), 4'(variant >> 4), 29'h0ACE_0000 + 29'(variant << 6)};
    desc.shift     = shift;
    return desc;
  endfunction

  function automatic void arm(input int s);
    active_desc[s]      = programmed[s];
    stream_live[s]      = 1;
    stream_expected[s]  = expected_elements(programmed[s]);
    request_count[s]    = 0;
    next_fetch_beat[s]  = 0;
    error_beat_cycle[s] = -1;
    u_sinks.arm(s);
  endfunction

  // Streams are armed at the START write's handshake, because the unit may
  // fetch before the write response returns.
  always @(u_csr.write_handshake) begin
    logic [11:0] addr;
    int s;
    addr = u_csr.accepted_addr;
    s = addr[7:5];
    if (verbose)
      note($sformatf("register write %h data %h strobes %b accepted", addr, u_csr.accepted_data, u_csr.accepted_strb));
    if (addr < 12'h100 && addr[4:0] == REG_CONTROL[4:0] && u_csr.accepted_strb[0] && u_csr.accepted_data[0]
        && arm_on_start[s]) begin
      arm_on_start[s] = 0;
      arm(s);
    end
  end

  task automatic configure(input int s, input descriptor_t desc);
    write_expect(reg_addr(s, REG_IDX_BASE_LO),  {desc.idx_base[31:5], 5'd0},  4'hF, RESP_OKAY, "IDX_BASE_LO");
    write_expect(reg_addr(s, REG_IDX_BASE_HI),  {24'd0, desc.idx_base[39:32]}, 4'hF, RESP_OKAY, "IDX_BASE_HI");
    write_expect(reg_addr(s, REG_IDX_COUNT),    desc.count,                   4'hF, RESP_OKAY, "IDX_COUNT");
    write_expect(reg_addr(s, REG_ELEM_BASE_LO), {desc.elem_base[31:3], 3'd0}, 4'hF, RESP_OKAY, "ELEM_BASE_LO");
    write_expect(reg_addr(s, REG_ELEM_BASE_HI), {24'd0, desc.elem_base[39:32]}, 4'hF, RESP_OKAY, "ELEM_BASE_HI");
    write_expect(reg_addr(s, REG_ELEM_SHIFT),   {29'd0, desc.shift},           4'hF, RESP_OKAY, "ELEM_SHIFT");
    programmed[s] = desc;
    programmed[s].idx_base[4:0] = 0;
    programmed[s].elem_base[2:0] = 0;
  endtask

  task automatic start(input int s, input int expected, output int resp);
    arm_on_start[s] = (expected == RESP_OKAY);
    u_csr.write(reg_addr(s, REG_CONTROL), 32'h1, 4'h1, resp);
    arm_on_start[s] = 0;
    if (resp != expected)
      fail($sformatf("START of slice %0d returned %0d, expected %0d", s, resp, expected));
    if (resp != RESP_OKAY && expected == RESP_OKAY)
      stream_live[s] = 0;
  endtask

  task automatic launch(input int s, input descriptor_t desc);
    int resp;
    configure(s, desc);
    start(s, RESP_OKAY, resp);
  endtask

  task automatic wait_idle(input logic [7:0] mask, input int timeout_cycles);
    logic [31:0] busy;
    int unsigned deadline;
    deadline = cycle + timeout_cycles;
    forever begin
      read_value(REG_BUSY_ALL, busy);
      if ((busy[7:0] & mask) == 0)
        break;
      if (cycle > deadline) begin
        fail($sformatf("streams %b still busy after %0d cycles (BUSY_ALL %h)", mask, timeout_cycles, busy));
        for (int s = 0; s < SLICES; s++)
          if (mask[s])
            note($sformatf("stream %0d delivered %0d of %0d, %0d bank requests, next index beat %0d",
                           s, u_sinks.delivered[s], stream_expected[s], request_count[s], next_fetch_beat[s]));
        break;
      end
      repeat (16)
        @(posedge core_clk);
    end
  endtask

  // After BUSY fell: status, element count, requests and index reads.
  task automatic check_finished(input int s);
    logic [31:0] status;
    bit error;
    int unsigned deadline;
    error = stream_expected[s] < longint'(active_desc[s].count);
    read_value(reg_addr(s, REG_STATUS), status);
    if (status[2:0] != {error, 2'b10})
      fail($sformatf("stream %0d ended with STATUS %b, expected BUSY 0 DONE 1 ERROR %0d", s, status[2:0], error));
    deadline = cycle + 64;
    while (u_sinks.delivered[s] < stream_expected[s] && cycle < deadline)
      @(posedge core_clk);
    if (u_sinks.delivered[s] != stream_expected[s])
      fail($sformatf("stream %0d delivered %0d of %0d elements", s, u_sinks.delivered[s], stream_expected[s]));
    if (request_count[s] != stream_expected[s])
      fail($sformatf("stream %0d made %0d bank requests for %0d elements", s, request_count[s], stream_expected[s]));
    if (!error && next_fetch_beat[s] != beat_count(active_desc[s]))
      fail($sformatf("stream %0d read %0d index beats of %0d", s, next_fetch_beat[s], beat_count(active_desc[s])));
    stream_live[s] = 0;
  endtask

  task automatic finish_streams(input logic [7:0] mask, input int timeout_cycles);
    wait_idle(mask, timeout_cycles);
    for (int s = 0; s < SLICES; s++)
      if (mask[s])
        check_finished(s);
  endtask

  task automatic launch_all(input logic [2:0] pattern, input longint count, input int variant);
    for (int s = 0; s < SLICES; s++)
      configure(s, make_desc(pattern, s, count, 3'd3, variant));
    for (int s = 0; s < SLICES; s++) begin
      int resp;
      start(s, RESP_OKAY, resp);
    end
  endtask

  // Elements a cycle between falling edges, so that the sinks' counts are settled.
  task automatic measure(input int warmup, input int window, output real rate);
    longint first;
    repeat (warmup)
      @(negedge core_clk);
    first = u_sinks.elements_total;
    repeat (window)
      @(negedge core_clk);
    rate = real'(u_sinks.elements_total - first) / real'(window);
    for (int s = 0; s < SLICES; s++)
      if (stream_live[s] && u_sinks.delivered[s] >= stream_expected[s])
        fail($sformatf("stream %0d ended inside the measurement window", s));
  endtask

  function automatic void check_rate(input string name, input real rate, input real goal);
    if (rate < goal - 0.005)
      fail($sformatf("%s %.2f elements a cycle, below %.2f", name, rate, goal));
  endfunction

  task automatic expect_quiet(input int cycles);
    logic [31:0] busy;
    longint earlier;
    earlier = u_sinks.elements_total;
    repeat (cycles)
      @(posedge core_clk);
    read_value(REG_BUSY_ALL, busy);
    if (busy[7:0] != 0)
      fail($sformatf("BUSY_ALL %h after a reset with no START: a stream started by itself", busy));
    if (u_sinks.elements_total != earlier)
      fail("elements delivered after a reset with no START");
  endtask

  // Short streams on every slice, to show that the unit works after an event.
  task automatic check_function(input int variant);
    for (int s = 0; s < SLICES; s++)
      launch(s, make_desc(3'(s % 4), s, 40 + 13 * s, 3'(s), variant));
    finish_streams(8'hFF, 4000);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    real rate;
    u_idx.latency_min = 30;
    u_idx.latency_max = 30;
    u_banks.set_latency(20, 20);
    launch_all(PATTERN_RANDOM, 3200, 1);
    $display("FIGURE measure_start_ns %0d", int'($realtime + 500 * period_ns));
    measure(500, 2000, rate);
    $display("FIGURE measure_end_ns %0d", int'($realtime));
    $display("FIGURE random_elements_per_cycle %.2f", rate);
    check_rate("random gather", rate, 6.0);
    finish_streams(8'hFF, 8000);
  endtask

  task automatic run_conflict_free(input int idx_latency, input bit print_figure);
    real unit_rate;
    real bank_rate;
    u_idx.latency_min = idx_latency;
    u_idx.latency_max = idx_latency;
    u_banks.set_latency(20, 20);
    launch_all(PATTERN_UNIT, 2400 + 2 * idx_latency, 2);
    measure(300 + idx_latency, 1800, unit_rate);
    finish_streams(8'hFF, 6000);
    launch_all(PATTERN_BANK, 2400 + 2 * idx_latency, 3);

    // Protocol case P1: every stream keeps to one bank, which is always
    // ready, so each bank takes a request in every cycle of the window.
    fork
      begin
        longint first [BANKS];
        real request_rate;
        repeat (300 + idx_latency)
          @(negedge core_clk);
        first = bank_handshakes;
        repeat (1800)
          @(negedge core_clk);
        for (int b = 0; b < BANKS; b++) begin
          request_rate = real'(bank_handshakes[b] - first[b]) / 1800.0;
          if (b == 0)
            $display("RESULT protocol case P1: bank 0 took %.3f requests a cycle", request_rate);
          if (request_rate < 0.995)
            fail($sformatf("protocol case P1: bank %0d took only %.3f requests a cycle on a one-bank stream",
                           b, request_rate));
        end
      end
      measure(300 + idx_latency, 1800, bank_rate);
    join
    finish_streams(8'hFF, 6000);
    $display("RESULT index_latency %0d unit_stride %.2f own_bank %.2f", idx_latency, unit_rate, bank_rate);
    if (print_figure)
      $display("FIGURE conflict_free_elements_per_cycle %.2f", unit_rate < bank_rate ? unit_rate : bank_rate);
    check_rate("unit-stride stream", unit_rate, 8.0);
    check_rate("own-bank stream", bank_rate, 8.0);
  endtask

  // Slice 1's responses fill every bank's skid entries, then slice 0's head
  // response reaches bank 0 while bank_rsp_ready is low. Bank 0 returns four
  // of slice 1's youngest responses back to back and then the head response,
  // so that the head response finds both skid entries taken.
  task automatic directed_head_case();
    logic [10:0] young [$];
    logic [10:0] head_tag;
    bit head_found;
    bit premise;
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 1;
    u_banks.random_order = 0;
    u_banks.stagger_req  = 0;
    u_banks.stagger_rsp  = 0;
    u_banks.set_latency(4, 4);
    u_banks.set_ready_percent(100);
    u_sinks.set_ready_percent(100);
    launch(1, make_desc(PATTERN_UNIT, 1, 256, 3'd3, 9));
    launch(0, make_desc(PATTERN_UNIT, 0, 64, 3'd3, 9));
    repeat (300)
      @(posedge core_clk);

    @(negedge core_clk);
    head_found = 0;
    foreach (u_banks.pending[0][k]) begin
      if (u_banks.pending[0][k].tag[10:8] == 1)
        young.push_back(u_banks.pending[0][k].tag);
      if (u_banks.pending[0][k].tag[10:8] == 0 && !head_found) begin
        head_tag = u_banks.pending[0][k].tag;
        head_found = 1;
      end
    end
    if (!head_found || young.size() < 4) begin
      fail($sformatf("directed head case: bank 0 holds %0d responses of slice 1 and %0s head response of slice 0",
                     young.size(), head_found ? "a" : "no"));
      return;
    end
    for (int k = 4; k >= 1; k--)
      u_banks.forced[0].push_back(young[young.size() - k]);
    u_banks.forced[0].push_back(head_tag);

    if (verbose)
      fork
        repeat (40) begin
          @(negedge core_clk);
          note($sformatf("bank_rsp_valid %b ready %b tags %h", bank_rsp_valid, bank_rsp_ready, bank_rsp_tag));
        end
      join_none
    for (int b = 1; b < BANKS; b++) begin
      u_banks.slice_mask[b] = 8'h02;
      u_banks.hold[b] = 0;
    end
    repeat (6)
      @(posedge core_clk);
    u_banks.hold[0] = 0;
    @(negedge core_clk);
    while (!(u_banks.presenting[0] && u_banks.presented[0].tag == head_tag))
      @(negedge core_clk);
    premise = !bank_rsp_ready[0];
    $display("RESULT directed head case: slice 0 head response offered on bank 0 with bank_rsp_ready %b",
             bank_rsp_ready[0]);
    if (!premise)
      fail("directed head case: bank 0 took slice 0's head response at once, so its skid entries did not hold slice 1's responses");
    repeat (40)
      @(posedge core_clk);
    if (u_sinks.delivered[0] == 0)
      fail("directed head case: slice 0's head element has not left 40 cycles after its response was offered");
    else if (u_sinks.head_position[0] != 0)
      fail("directed head case: slice 0's head element was not judged against the 9-cycle bound");
    else
      $display("RESULT directed head case: element 0 left %0d cycles after its response was offered",
               u_sinks.head_latency[0]);

    for (int b = 0; b < BANKS; b++)
      u_banks.slice_mask[b] = 8'hFF;
    finish_streams(8'h03, 4000);
  endtask

  // A slice's responses pile up in every bank, and the bank holding its head
  // response stays held while the other seven return theirs at once, so that
  // only the rotation of the slice's arbiter decides who waits. The element
  // base puts the head on the given bank.
  task automatic directed_rotation_case(input int s, input int head_bank);
    descriptor_t desc;
    int piled [BANKS];
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 1;
    u_banks.random_order = 0;
    u_banks.stagger_req  = 0;
    u_banks.stagger_rsp  = 0;
    u_banks.set_latency(4, 4);
    u_banks.set_ready_percent(100);
    u_sinks.set_ready_percent(100);
    desc = make_desc(PATTERN_UNIT, s, 256, 3'd3, 8);
    desc.elem_base = desc.elem_base + 40'(8 * head_bank);
    launch(s, desc);
    repeat (400)
      @(posedge core_clk);

    @(negedge core_clk);
    for (int b = 0; b < BANKS; b++) begin
      piled[b] = 0;
      foreach (u_banks.pending[b][k])
        if (u_banks.pending[b][k].tag[10:8] == 3'(s))
          piled[b]++;
    end
    $display("RESULT directed rotation case: slice %0d responses held %0d %0d %0d %0d %0d %0d %0d %0d, head on bank %0d",
             s, piled[0], piled[1], piled[2], piled[3], piled[4], piled[5], piled[6], piled[7], head_bank);
    if (element_address(desc, 0)[5:3] != 3'(head_bank))
      fail($sformatf("directed rotation case: slice %0d head element is on bank %0d, not %0d",
                     s, element_address(desc, 0)[5:3], head_bank));
    for (int b = 0; b < BANKS; b++)
      if (b != head_bank && piled[b] < 16)
        fail($sformatf("directed rotation case: bank %0d holds only %0d responses of slice %0d", b, piled[b], s));
    // With the head held back and no other slice running, the older skid
    // entry of a port loses to at most seven other ports, so no response
    // waits longer than a rotation at the pins.
    u_banks.wait_limit = ROTATION_WAIT_LIMIT;
    for (int b = 0; b < BANKS; b++)
      if (b != head_bank)
        u_banks.hold[b] = 0;
    repeat (300)
      @(posedge core_clk);
    u_banks.wait_limit = RESPONSE_WAIT_LIMIT;
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 0;
    finish_streams(8'(1 << s), 4000);
  endtask

  // Protocol case M1: bank 0 holds bank_req_ready low while slices 2 and 3
  // fill their windows with elements of bank 0 alone. Every element must then
  // be requested exactly once on bank 0.
  task automatic protocol_case_m1();
    descriptor_t desc [2];
    longint held_requests;
    int missing;
    int repeated;
    u_banks.set_latency(4, 30);
    u_banks.random_order = 1;
    u_banks.set_ready_percent(100);
    u_banks.ready_percent[0] = 0;
    u_sinks.set_ready_percent(100);
    tracked_seen.delete();
    tracked_port = 0;
    held_requests = slice_handshakes[2] + slice_handshakes[3];
    for (int k = 0; k < 2; k++) begin
      desc[k] = make_desc(PATTERN_BANK, 2 + k, 300, 3'd3, 24);
      desc[k].idx_base = index_address(PATTERN_BANK, 3'd0, {3'(2 + k), 8'd24, 23'h12_3400});
      launch(2 + k, desc[k]);
    end
    repeat (200)
      @(posedge core_clk);

    @(negedge core_clk);
    if (slice_handshakes[2] + slice_handshakes[3] != held_requests)
      fail("protocol case M1: a bank took a request while bank 0 held bank_req_ready low");
    if (bank_req_valid[0] !== 1'b1)
      fail("protocol case M1: no request presented on bank 0 while its windows are full");
    u_banks.ready_percent[0] = 100;
    finish_streams(8'h0C, 4000);
    tracked_port = -1;

    missing = 0;
    repeated = 0;
    for (int k = 0; k < 2; k++)
      for (int p = 0; p < 300; p++) begin
        longint key;
        key = offer_key(3'(2 + k), element_address(desc[k], p));
        if (!tracked_seen.exists(key))
          missing++;
        else if (tracked_seen[key] != 1)
          repeated++;
      end
    $display("RESULT protocol case M1: %0d requests on bank 0, %0d elements missing, %0d requested twice",
             tracked_seen.size(), missing, repeated);
    if (missing != 0 || repeated != 0 || tracked_seen.size() != 600)
      fail($sformatf("protocol case M1: %0d distinct requests on bank 0 for 600 elements, %0d missing, %0d repeated",
                     tracked_seen.size(), missing, repeated));
  endtask

  task automatic run_stalls();
    u_idx.latency_min = 10;
    u_idx.latency_max = 60;
    u_idx.interleave = 1;
    u_banks.set_latency(4, 64);
    u_banks.random_order = 1;
    u_banks.stagger_req = 1;
    u_banks.stagger_rsp = 1;
    u_banks.set_ready_percent(85);
    for (int s = 0; s < SLICES; s++)
      launch(s, make_desc(s < 4 ? PATTERN_RANDOM : PATTERN_UNIT, s, 1200, 3'd3, 4));
    finish_streams(8'hFF, 20000);
    $display("RESULT head-completing responses checked %0d, longest %0d cycles, mean %.2f",
             u_sinks.head_checks, u_sinks.head_latency_max,
             real'(u_sinks.head_latency_sum) / real'(u_sinks.head_checks > 0 ? u_sinks.head_checks : 1));
    if (u_sinks.head_checks < 100)
      fail($sformatf("only %0d head-completing responses were seen", u_sinks.head_checks));
    directed_head_case();
    // Slice s holds its head on bank s - 1, so that the gap which the held
    // bank leaves in the rotation falls at a different bank in each slice.
    for (int s = 0; s < SLICES; s++)
      directed_rotation_case(s, (s + 7) % BANKS);
    protocol_case_m1();
  endtask

  // Protocol case P2: elem_ready of slice 2 stays low while the banks return
  // the newest responses first, so the whole window completes out of order.
  // When elem_ready rises the head is read in consecutive cycles.
  task automatic protocol_case_p2();
    longint burst;
    u_banks.set_latency(4, 40);
    u_banks.random_order = 0;
    for (int b = 0; b < BANKS; b++)
      u_banks.newest_first[b] = 1;
    u_sinks.ready_percent[2] = 0;
    launch(2, make_desc(PATTERN_RANDOM, 2, 600, 3'd3, 30));
    repeat (300)
      @(posedge core_clk);
    if (u_sinks.delivered[2] != 0)
      fail("protocol case P2: elements left while elem_ready was low");

    u_sinks.ready_percent[2] = 100;
    while (u_sinks.delivered[2] == 0)
      @(negedge core_clk);
    repeat (16)
      @(negedge core_clk);
    burst = u_sinks.delivered[2];
    $display("RESULT protocol case P2: %0d elements in the first 17 cycles after elem_ready rose", burst);
    if (burst < 17)
      fail($sformatf("protocol case P2: only %0d elements left in the 17 cycles after the first, with the window complete",
                     burst));
    finish_streams(8'h04, 4000);
    for (int b = 0; b < BANKS; b++)
      u_banks.newest_first[b] = 0;
  endtask

  task automatic run_backpressure();
    int percents [4] = '{50, 90, 25, 0};
    u_idx.latency_min = 20;
    u_idx.latency_max = 20;
    u_banks.set_latency(20, 20);
    foreach (percents[k]) begin
      longint ready_edges;
      longint first;
      real rate;
      // Protocol case P3: random patterns, then elem_ready toggled every cycle
      u_sinks.set_ready_percent(percents[k]);
      for (int s = 0; s < SLICES; s++)
        u_sinks.ready_toggle[s] = (percents[k] == 0);
      launch_all(PATTERN_UNIT, 1400, 5 + k);
      repeat (400)
        @(negedge core_clk);
      first = u_sinks.elements_total;
      ready_edges = 0;
      repeat (800) begin
        @(negedge core_clk);
        for (int s = 0; s < SLICES; s++)
          ready_edges += elem_ready[s];
      end
      rate = real'(u_sinks.elements_total - first) / real'(ready_edges);
      $display("RESULT elem_ready %0s: %.3f elements taken per ready cycle",
               percents[k] == 0 ? "toggled" : $sformatf("%0d%%", percents[k]), rate);
      if (rate < 0.98)
        fail($sformatf("protocol case P3: with elem_ready %0s only %.3f of the ready cycles took an element",
                       percents[k] == 0 ? "toggled" : $sformatf("at %0d%%", percents[k]), rate));
      finish_streams(8'hFF, 12000);
    end
    for (int s = 0; s < SLICES; s++)
      u_sinks.ready_toggle[s] = 0;
    u_sinks.set_ready_percent(100);
    protocol_case_p2();
  endtask

  task automatic run_idx_latency();
    int latency;
    latency = 100;
    if ($value$plusargs("idx_latency=%d", latency))
      note($sformatf("index-port latency set to %0d", latency));
    u_idx.interleave = 0;
    run_conflict_free(latency, 0);
  endtask

  task automatic check_registers();
    logic [11:0] unmapped [5] = '{12'h108, 12'h10C, 12'h200, 12'h7F0, 12'hFFC};
    logic [31:0] data;
    int resp;
    int first_resp;
    int second_resp;
    int s;

    // Identity and reset values
    read_expect(REG_ID, ID_VALUE, RESP_OKAY, "ID");
    read_expect(REG_BUSY_ALL, 32'h0, RESP_OKAY, "BUSY_ALL after reset");
    for (int k = 0; k < 8; k++)
      read_expect(reg_addr(5, 12'(4 * k)), 32'h0, RESP_OKAY, "register reset value");

    // Field widths
    s = 3;
    write_expect(reg_addr(s, REG_IDX_BASE_LO),  32'hFFFF_FFFF, 4'hF, RESP_OKAY, "IDX_BASE_LO");
    write_expect(reg_addr(s, REG_IDX_BASE_HI),  32'hFFFF_FFFF, 4'hF, RESP_OKAY, "IDX_BASE_HI");
    write_expect(reg_addr(s, REG_IDX_COUNT),    32'hFFFF_FFFF, 4'hF, RESP_OKAY, "IDX_COUNT");
    write_expect(reg_addr(s, REG_ELEM_BASE_LO), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ELEM_BASE_LO");
    write_expect(reg_addr(s, REG_ELEM_BASE_HI), 32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ELEM_BASE_HI");
    write_expect(reg_addr(s, REG_ELEM_SHIFT),   32'hFFFF_FFFF, 4'hF, RESP_OKAY, "ELEM_SHIFT");
    read_expect(reg_addr(s, REG_IDX_BASE_LO),  32'hFFFF_FFE0, RESP_OKAY, "IDX_BASE_LO field");
    read_expect(reg_addr(s, REG_IDX_BASE_HI),  32'h0000_00FF, RESP_OKAY, "IDX_BASE_HI field");
    read_expect(reg_addr(s, REG_IDX_COUNT),    32'hFFFF_FFFF, RESP_OKAY, "IDX_COUNT field");
    read_expect(reg_addr(s, REG_ELEM_BASE_LO), 32'hFFFF_FFF8, RESP_OKAY, "ELEM_BASE_LO field");
    read_expect(reg_addr(s, REG_ELEM_BASE_HI), 32'h0000_00FF, RESP_OKAY, "ELEM_BASE_HI field");
    read_expect(reg_addr(s, REG_ELEM_SHIFT),   32'h0000_0007, RESP_OKAY, "ELEM_SHIFT field");
    read_expect(reg_addr(s, REG_CONTROL),      32'h0, RESP_OKAY, "CONTROL reads 0");

    // Byte strobes
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'h0, 4'hF, RESP_OKAY, "IDX_COUNT clear");
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'h1122_3344, 4'b0101, RESP_OKAY, "IDX_COUNT strobes");
    read_expect(reg_addr(s, REG_IDX_COUNT), 32'h0022_0044, RESP_OKAY, "IDX_COUNT after strobes 0101");
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'hAABB_CCDD, 4'b1000, RESP_OKAY, "IDX_COUNT strobes");
    read_expect(reg_addr(s, REG_IDX_COUNT), 32'hAA22_0044, RESP_OKAY, "IDX_COUNT after strobes 1000");
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'h0, 4'h0, RESP_OKAY, "IDX_COUNT no strobes");
    read_expect(reg_addr(s, REG_IDX_COUNT), 32'hAA22_0044, RESP_OKAY, "IDX_COUNT after no strobes");

    // START = 0, and START without strobe 0, do nothing
    write_expect(reg_addr(s, REG_CONTROL), 32'h0, 4'hF, RESP_OKAY, "START = 0");
    write_expect(reg_addr(s, REG_CONTROL), 32'hFFFF_FFFF, 4'b1110, RESP_OKAY, "START without strobe 0");
    repeat (20)
      @(posedge core_clk);
    read_expect(reg_addr(s, REG_STATUS), 32'h0, RESP_OKAY, "STATUS after START = 0");
    read_expect(REG_BUSY_ALL, 32'h0, RESP_OKAY, "BUSY_ALL after START = 0");

    // Read-only registers and unmapped addresses
    write_expect(reg_addr(s, REG_STATUS), 32'h7, 4'hF, RESP_SLVERR, "write to STATUS");
    write_expect(REG_ID, 32'h0, 4'hF, RESP_SLVERR, "write to ID");
    write_expect(REG_BUSY_ALL, 32'hFF, 4'hF, RESP_SLVERR, "write to BUSY_ALL");
    read_expect(REG_ID, ID_VALUE, RESP_OKAY, "ID after a write");
    read_expect(reg_addr(s, REG_STATUS), 32'h0, RESP_OKAY, "STATUS after a write");
    foreach (unmapped[k]) begin
      read_expect(unmapped[k], 32'h0, RESP_DECERR, "read of an unmapped address");
      write_expect(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESP_DECERR, "write to an unmapped address");
    end

    // Write address ahead of write data
    u_csr.w_delay = 3;
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'h0000_0123, 4'hF, RESP_OKAY, "write with late data");
    u_csr.w_delay = 0;
    read_expect(reg_addr(s, REG_IDX_COUNT), 32'h0000_0123, RESP_OKAY, "IDX_COUNT after late data");

    // Write data ahead of write address
    u_csr.aw_delay = 4;
    write_expect(reg_addr(s, REG_IDX_COUNT), 32'h0000_0456, 4'hF, RESP_OKAY, "write with a late address");
    u_csr.aw_delay = 0;
    read_expect(reg_addr(s, REG_IDX_COUNT), 32'h0000_0456, RESP_OKAY, "IDX_COUNT after a late address");

    // A second write waits for the first write's response
    u_csr.write_while_response_waits(reg_addr(6, REG_IDX_COUNT), 32'h66, reg_addr(7, REG_IDX_COUNT), 32'h77,
                                     6, first_resp, second_resp);
    if (first_resp != RESP_OKAY || second_resp != RESP_OKAY)
      fail($sformatf("writes behind a held response returned %0d and %0d", first_resp, second_resp));
    read_expect(reg_addr(6, REG_IDX_COUNT), 32'h66, RESP_OKAY, "first of two writes");
    read_expect(reg_addr(7, REG_IDX_COUNT), 32'h77, RESP_OKAY, "second of two writes");

    // Held read and write responses
    u_csr.rready_delay = 3;
    u_csr.bready_delay = 3;
    write_expect(reg_addr(6, REG_ELEM_SHIFT), 32'h5, 4'hF, RESP_OKAY, "write with a held response");
    read_expect(reg_addr(6, REG_ELEM_SHIFT), 32'h5, RESP_OKAY, "read with a held response");
    u_csr.rready_delay = 0;
    u_csr.bready_delay = 0;

    // A read and a write issued together: a read accepted on the write's edge
    // or earlier returns the old value.
    for (int k = 0; k < 3; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      int unsigned read_edge;
      int unsigned write_edge;
      old_value = 32'h1000 + k;
      new_value = 32'h2000 + k;
      write_expect(reg_addr(4, REG_IDX_COUNT), old_value, 4'hF, RESP_OKAY, "IDX_COUNT earlier the race");
      repeat (k)
        @(posedge csr_clk);
      fork
        u_csr.write(reg_addr(4, REG_IDX_COUNT), new_value, 4'hF, resp);
        begin
          repeat (k)
            @(posedge csr_clk);
          u_csr.read(reg_addr(4, REG_IDX_COUNT), data, first_resp);
        end
      join
      read_edge = u_csr.read_accept_edge;
      write_edge = u_csr.write_accept_edge;
      if (data !== ((read_edge <= write_edge) ? old_value : new_value))
        fail($sformatf("read accepted at csr edge %0d and write at %0d: read returned %h, expected %h",
                       read_edge, write_edge, data, (read_edge <= write_edge) ? old_value : new_value));
    end
  endtask

  task automatic run_errors();
    descriptor_t desc;
    logic [31:0] status;
    int resp;

    u_idx.latency_min = 5;
    u_idx.latency_max = 40;
    u_idx.interleave = 1;
    u_banks.set_latency(3, 30);
    u_banks.random_order = 1;

    check_registers();

    // Streams ended by index errors, and streams without
    desc = make_desc(PATTERN_RANDOM, 0, 100, 3'd3, 10);
    error_beats[longint'(desc.idx_base + 40'(5 * 32))] = 2'd2;
    configure(0, desc);
    desc = make_desc(PATTERN_RANDOM, 1, 50, 3'd2, 10);
    error_beats[longint'(desc.idx_base)] = 2'd3;
    configure(1, desc);
    desc = make_desc(PATTERN_UNIT, 2, 64, 3'd3, 10);
    error_beats[longint'(desc.idx_base + 40'(3 * 32))] = 2'd1;
    configure(2, desc);
    desc = make_desc(PATTERN_NARROW, 3, 77, 3'd4, 10);
    error_beats[longint'(desc.idx_base + 40'(9 * 32))] = 2'd2;
    configure(3, desc);
    configure(4, make_desc(PATTERN_RANDOM, 4, 0, 3'd3, 10));
    configure(5, make_desc(PATTERN_RANDOM, 5, 1, 3'd7, 10));
    configure(6, make_desc(PATTERN_NARROW, 6, 300, 3'd3, 10));
    configure(7, make_desc(PATTERN_BANK, 7, 300, 3'd3, 10));
    for (int s = 0; s < SLICES; s++)
      start(s, RESP_OKAY, resp);

    // Refused while busy
    read_value(reg_addr(6, REG_STATUS), status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS of a started stream reads %b, expected BUSY 1 DONE 0 ERROR 0", status[2:0]));
    write_expect(reg_addr(6, REG_IDX_COUNT), 32'h5, 4'hF, RESP_SLVERR, "descriptor write while busy");
    write_expect(reg_addr(6, REG_ELEM_SHIFT), 32'h1, 4'hF, RESP_SLVERR, "descriptor write while busy");
    start(6, RESP_SLVERR, resp);
    read_expect(reg_addr(6, REG_IDX_COUNT), 32'd300, RESP_OKAY, "IDX_COUNT after a refused write");
    read_expect(reg_addr(6, REG_ELEM_SHIFT), 32'd3, RESP_OKAY, "ELEM_SHIFT after a refused write");
    finish_streams(8'hFF, 8000);

    // START clears DONE and ERROR
    error_beats.delete();
    read_expect(reg_addr(0, REG_STATUS), 32'h6, RESP_OKAY, "STATUS after an error");
    configure(0, make_desc(PATTERN_RANDOM, 0, 600, 3'd3, 11));
    start(0, RESP_OKAY, resp);
    read_value(reg_addr(0, REG_STATUS), status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS right after START reads %b, expected BUSY 1 DONE 0 ERROR 0", status[2:0]));
    finish_streams(8'h01, 4000);

    // Counts with one high bit, each cut short by an error in beat 5, and an
    // index array whose reads carry into address bit 31
    error_beats.delete();
    for (int s = 0; s < SLICES; s++) begin
      desc = make_desc(PATTERN_RANDOM, s, (64'd1 << (s == 7 ? 24 : 25 + s)) + 16, 3'd3, 13);
      error_beats[longint'(desc.idx_base + 40'(5 * 32))] = 2'd2;
      configure(s, desc);
    end
    for (int s = 0; s < SLICES; s++)
      start(s, RESP_OKAY, resp);
    finish_streams(8'hFF, 4000);

    // Walks of 8,194 to 8,197 beats whose last beat is partial, each cut
    // short by an error in beat 5. The count of beats left to drain passes
    // 8,194 (2 + 2^13) within the first four beats, so the last-beat decision
    // meets the count's bit 13 while the walk is still short.
    error_beats.delete();
    for (int s = 0; s < SLICES; s++) begin
      desc = make_desc(PATTERN_RANDOM, s, 64'(8193 + s % 4) * 8 + 64'(1 + s % 7), 3'd3, 15);
      error_beats[longint'(desc.idx_base + 40'(5 * 32))] = 2'd2;
      configure(s, desc);
    end
    for (int s = 0; s < SLICES; s++)
      start(s, RESP_OKAY, resp);
    finish_streams(8'hFF, 4000);
    error_beats.delete();
    desc = make_desc(PATTERN_RANDOM, 0, 200, 3'd3, 14);
    desc.idx_base = index_address(PATTERN_RANDOM, 3'd5, 34'h1_7FFF_FF40);
    launch(0, desc);
    finish_streams(8'h01, 4000);

    // Repeated STARTs on one slice, each right after the last stream ended,
    // with a second START while busy refused
    configure(4, make_desc(PATTERN_RANDOM, 4, 300, 3'd3, 12));
    for (int k = 0; k < 3; k++) begin
      start(4, RESP_OKAY, resp);
      read_value(reg_addr(4, REG_STATUS), status);
      if (status[2:0] != 3'b001)
        fail($sformatf("STATUS right after START %0d of slice 4 reads %b, expected BUSY 1 DONE 0 ERROR 0",
                       k, status[2:0]));
      start(4, RESP_SLVERR, resp);
      finish_streams(8'h10, 4000);
    end
    expect_quiet(100);
  endtask

  // Protocol case M3: slice 3 holds elem_ready low while every bank returns
  // a pile of its responses at once, so skid and kept entries are full when
  // the core reset comes. No element of that stream may leave afterwards.
  task automatic protocol_case_m3();
    descriptor_t old_desc;
    int waiting;
    u_banks.set_latency(4, 4);
    u_banks.random_order = 0;
    u_banks.set_ready_percent(100);
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 1;
    u_sinks.ready_percent[3] = 0;
    old_desc = make_desc(PATTERN_UNIT, 3, 256, 3'd3, 17);
    launch(3, old_desc);
    old_elements.delete();
    for (int p = 0; p < 256; p++)
      old_elements[bank_data(element_address(old_desc, p))] = 1;
    repeat (300)
      @(posedge core_clk);
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 0;
    repeat (8)
      @(posedge core_clk);

    @(negedge core_clk);
    waiting = 0;
    for (int b = 0; b < BANKS; b++)
      if (bank_rsp_valid[b] && !bank_rsp_ready[b] && bank_rsp_tag[11 * b + 8 +: 3] == 3)
        waiting++;
    $display("RESULT protocol case M3: %0d bank ports offering slice 3 responses with bank_rsp_ready low at the reset",
             waiting);
    if (waiting == 0)
      fail("protocol case M3: no response of slice 3 waited at the bank pins, so its skid entries were not full");
    core_reset(MIN_RESET_CYCLES);
    old_slice = 3;
    old_watch = 1;
    u_sinks.ready_percent[3] = 100;
    repeat (100)
      @(posedge core_clk);
    launch(3, make_desc(PATTERN_RANDOM, 3, 300, 3'd3, 18));
    finish_streams(8'h08, 4000);
    old_watch = 0;
  endtask

  // Core status crosses to the register clock at the core edges where that
  // clock falls (specification, section 4.1). The core reset's synchronizer
  // lets go two edges after the release, so a START decided at a register
  // edge is accepted only if the release came at least four core edges
  // before it. The release is placed at both phases of the register clock
  // around a START already on its way.
  task automatic register_phase_case();
    for (int late = 0; late < 4; late++) begin
      int          resp;
      int          expected;
      int unsigned released;
      int unsigned decided;
      configure(6, make_desc(PATTERN_RANDOM, 6, 24, 3'd3, 110 + late));
      core_reset_assert();
      repeat (MIN_RESET_CYCLES)
        @(posedge core_clk);
      released = 0;
      fork
        begin
          arm_on_start[6] = 1;
          u_csr.write(reg_addr(6, REG_CONTROL), 32'h1, 4'h1, resp);
          arm_on_start[6] = 0;
        end
        begin
          // csr_awready rises one register edge before the write transfers.
          @(posedge csr_awready);
          repeat (late)
            @(posedge core_clk);
          #(DRIVE_DELAY);
          released = cycle;
          core_rst_n = 1;
        end
      join
      decided = u_csr.write_accept_cycle + 2;
      expected = (decided >= released + 4) ? RESP_OKAY : RESP_SLVERR;
      $display("RESULT register phase case: core reset released after edge %0d, START decided at edge %0d, response %0d",
               released, decided, resp);
      if (resp != expected)
        fail($sformatf("START decided %0d core edges after the core reset's release returned %0d, expected %0d",
                       decided - released, resp, expected));
      if (resp == RESP_OKAY)
        finish_streams(8'h40, 2000);
      else
        stream_live[6] = 0;
      expect_quiet(40);
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    logic [7:0]  presented_at_reset;
    int resp;
    descriptor_t fresh;

    u_idx.latency_min = 100;
    u_idx.latency_max = 100;
    u_idx.interleave = 1;
    u_banks.set_latency(30, 80);
    u_banks.random_order = 1;
    launch_all(PATTERN_RANDOM, 2000, 12);
    repeat (400)
      @(posedge core_clk);

    // Core reset alone with responses and beats owed; the slaves keep them
    // until the START after the reset. Protocol case M2: the banks also hold
    // bank_req_ready low, so requests stand at the pins when the reset comes.
    u_banks.set_ready_percent(0);
    repeat (4)
      @(posedge core_clk);
    @(negedge core_clk);
    presented_at_reset = bank_req_valid;
    if (presented_at_reset == 0)
      fail("protocol case M2: no bank request presented with bank_req_ready low before the core reset");
    core_reset_assert();
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 1;
    u_idx.hold = 1;
    read_expect(reg_addr(2, REG_STATUS), 32'h0, RESP_OKAY, "STATUS during a core reset");
    start(1, RESP_SLVERR, resp);
    fresh = make_desc(PATTERN_RANDOM, 0, 900, 3'd3, 13);
    configure(0, fresh);
    repeat (MIN_RESET_CYCLES)
      @(posedge core_clk);
    $display("RESULT at core reset release: %0d bank responses and %0d index beats owed",
             u_banks.owed_count(), u_idx.owed_count());
    if (u_banks.owed_count() == 0 || u_idx.owed_count() == 0)
      fail("the core reset found no bank responses or index beats owed");

    // START in the first register cycle after the release
    release_at_csr_edge(1, 0);
    start(0, RESP_OKAY, resp);
    read_value(reg_addr(0, REG_STATUS), status);
    if (status[0] != 1)
      fail($sformatf("STATUS %b right after a START held behind the drain, expected BUSY 1", status[2:0]));
    repeat (20)
      @(posedge core_clk);

    // Ready and index beats return while the old responses are still held,
    // so the drain cannot end. The requests presented at the reset complete
    // once each, and no new one may be issued.
    begin
      longint issued;
      @(negedge core_clk);
      if (bank_req_valid != presented_at_reset)
        fail($sformatf("protocol case M2: bank_req_valid %b after the reset, %b when it was asserted",
                       bank_req_valid, presented_at_reset));
      issued = 0;
      for (int b = 0; b < BANKS; b++)
        issued -= bank_handshakes[b];
      u_banks.set_ready_percent(100);
      u_idx.hold = 0;
      repeat (40)
        @(posedge core_clk);
      for (int b = 0; b < BANKS; b++)
        issued += bank_handshakes[b];
      $display("RESULT protocol case M2: %0d requests presented at the reset, %0d taken during the drain",
               $countones(presented_at_reset), issued);
      if (issued != $countones(presented_at_reset))
        fail($sformatf("protocol case M2: %0d bank requests taken during the drain, %0d were presented at the reset",
                       issued, $countones(presented_at_reset)));
      read_value(reg_addr(0, REG_STATUS), status);
      if (status[0] != 1)
        fail($sformatf("protocol case M2: STATUS %b during the drain, expected BUSY 1", status[2:0]));
    end
    for (int b = 0; b < BANKS; b++)
      u_banks.hold[b] = 0;
    finish_streams(8'h01, 8000);
    expect_quiet(100);

    // Core reset in the middle of streams, with no START after it
    launch_all(PATTERN_UNIT, 3000, 14);
    repeat (300)
      @(posedge core_clk);
    core_reset(MIN_RESET_CYCLES + 4);
    expect_quiet(600);

    // Core reset after finished streams
    check_function(15);
    core_reset(MIN_RESET_CYCLES);
    expect_quiet(300);
    check_function(16);
    register_phase_case();
    protocol_case_m3();
  endtask

  // Register reset asserted as soon as the START's write response is taken.
  // The slice is busy from that response on, so its stream runs through the
  // reset and delivers every element.
  task automatic csr_reset_after_start(input int s, input int variant);
    int resp;
    configure(s, make_desc(PATTERN_RANDOM, s, 64, 3'd3, variant));
    start(s, RESP_OKAY, resp);
    csr_rst_n = 0;
    repeat (MIN_RESET_CYCLES)
      @(posedge core_clk);
    release_at_csr_edge(0, 1);
    repeat (4)
      @(posedge csr_clk);
    finish_streams(8'(1 << s), 2000);
  endtask

  task automatic run_csr_reset();
    logic [31:0] status;
    int resp;
    u_idx.latency_min = 20;
    u_idx.latency_max = 60;
    u_idx.interleave = 1;
    u_banks.set_latency(10, 40);
    u_banks.random_order = 1;
    u_sinks.set_ready_percent(80);
    launch_all(PATTERN_RANDOM, 1500, 20);
    repeat (300)
      @(posedge core_clk);

    // Register reset alone in mid-traffic; an access in its first cycle after
    csr_reset(MIN_RESET_CYCLES + 2);
    read_value(reg_addr(0, REG_STATUS), status);
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS %b after a register reset in mid-stream, expected BUSY 1", status[2:0]));
    read_expect(reg_addr(0, REG_IDX_COUNT), 32'h0, RESP_OKAY, "IDX_COUNT after register reset");
    read_expect(reg_addr(0, REG_IDX_BASE_LO), 32'h0, RESP_OKAY, "IDX_BASE_LO after register reset");
    write_expect(reg_addr(0, REG_ELEM_SHIFT), 32'h1, 4'hF, RESP_SLVERR, "descriptor write to a running slice");
    finish_streams(8'hFF, 12000);

    // Register reset with no stream running, and none may start
    csr_reset(MIN_RESET_CYCLES);
    write_expect(reg_addr(2, REG_IDX_COUNT), 32'h9, 4'hF, RESP_OKAY, "write in the first cycle after a register reset");
    read_expect(reg_addr(2, REG_IDX_COUNT), 32'h9, RESP_OKAY, "read after a register reset");
    expect_quiet(300);

    // Register reset right after a stream was started
    launch(3, make_desc(PATTERN_RANDOM, 3, 200, 3'd3, 21));
    csr_reset(MIN_RESET_CYCLES);
    finish_streams(8'h08, 4000);
    expect_quiet(300);
    for (int s = 0; s < SLICES; s++)
      csr_reset_after_start(s, 24 + s);
    u_sinks.set_ready_percent(100);
    check_function(22);
  endtask

  // Random traffic for a random time, as the start state of a reset
  task automatic random_traffic(input int variant);
    u_idx.latency_min = random_range(1, 20);
    u_idx.latency_max = u_idx.latency_min + random_range(0, 80);
    u_idx.ready_percent = random_range(50, 100);
    u_banks.set_latency(random_range(1, 10), random_range(10, 60));
    u_banks.set_ready_percent(random_range(60, 100));
    u_sinks.set_ready_percent(random_range(40, 100));
    for (int s = 0; s < SLICES; s++)
      launch(s, make_desc(3'(random_range(0, 3)), s, random_range(100, 900), 3'(random_range(0, 7)), variant));
    repeat (random_range(20, 400))
      @(posedge core_clk);
  endtask

  task automatic calm_traffic();
    u_idx.ready_percent = 100;
    u_banks.set_ready_percent(100);
    u_sinks.set_ready_percent(100);
  endtask

  // Core reset k core cycles after a START's handshake. The write may be
  // answered either way, but no stream may run after the reset.
  task automatic start_then_core_reset(input int k, input int variant);
    int resp;
    configure(5, make_desc(PATTERN_RANDOM, 5, 64, 3'd3, variant));
    fork
      begin
        arm_on_start[5] = 1;
        u_csr.write(reg_addr(5, REG_CONTROL), 32'h1, 4'h1, resp);
        arm_on_start[5] = 0;
      end
      begin
        @(u_csr.write_handshake);
        repeat (k)
          @(posedge core_clk);
        #(high_ns / 2);
        core_rst_n = 0;
        repeat (MIN_RESET_CYCLES - 1)
          @(posedge core_clk);
        core_reset_release();
      end
    join
    if (resp != RESP_OKAY && resp != RESP_SLVERR)
      fail($sformatf("START %0d cycles before a core reset returned %0d", k, resp));
    $display("RESULT core reset %0d cycles after START: response %0d", k, resp);
    repeat (60)
      @(posedge core_clk);
    expect_quiet(100);
  endtask

  // Register reset k core cycles after a START's handshake: the stream runs
  // once with its descriptor, or not at all. The slice's previous stream
  // ended with ERROR, so a START that was ignored leaves ERROR set.
  task automatic start_then_csr_reset(input int k, input int variant);
    int resp;
    logic [31:0] status;
    descriptor_t failing;
    failing = make_desc(PATTERN_RANDOM, 6, 16, 3'd3, variant + 100);
    error_beats[longint'(failing.idx_base)] = 2'd2;
    launch(6, failing);
    finish_streams(8'h40, 2000);
    error_beats.delete();
    configure(6, make_desc(PATTERN_RANDOM, 6, 64, 3'd3, variant));
    fork
      begin
        arm_on_start[6] = 1;
        u_csr.write(reg_addr(6, REG_CONTROL), 32'h1, 4'h1, resp);
        arm_on_start[6] = 0;
      end
      begin
        @(u_csr.write_handshake);
        repeat (k)
          @(posedge core_clk);
        #(high_ns / 2);
        csr_rst_n = 0;
        repeat (MIN_RESET_CYCLES - 1)
          @(posedge core_clk);
        release_at_csr_edge(0, 1);
      end
    join
    repeat (4)
      @(posedge csr_clk);
    read_value(reg_addr(6, REG_STATUS), status);
    if (status[2:0] == 3'b110) begin
      $display("RESULT register reset %0d cycles after START: the START was ignored", k);
      stream_live[6] = 0;
    end else begin
      $display("RESULT register reset %0d cycles after START: the stream ran (STATUS %b)", k, status[2:0]);
      if (status[2:0] == 3'b010 && request_count[6] == 0 && next_fetch_beat[6] == 0)
        fail($sformatf("register reset %0d cycles after START: the slice ended a stream with no index read, as if started from the reset descriptor", k));
      finish_streams(8'h40, 2000);
    end
    expect_quiet(100);
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    logic [63:0] out;
    logic [3:0]  captured;

    // Core reset alone at its minimum
    random_traffic(30);
    core_reset(MIN_RESET_CYCLES);
    calm_traffic();
    expect_quiet(200);
    check_function(31);

    // Register reset alone at its minimum: running streams complete
    random_traffic(32);
    csr_reset(MIN_RESET_CYCLES);
    calm_traffic();
    finish_streams(8'hFF, 12000);
    check_function(33);

    // Both at their minimum
    random_traffic(34);
    joint_reset(MIN_RESET_CYCLES);
    calm_traffic();
    read_expect(REG_BUSY_ALL, 32'h0, RESP_OKAY, "BUSY_ALL after a joint reset");
    expect_quiet(100);
    check_function(35);

    // Core and register resets overlapping at their minimum
    random_traffic(36);
    fork
      core_reset(MIN_RESET_CYCLES);
      begin
        repeat (3)
          @(posedge core_clk);
        csr_reset(MIN_RESET_CYCLES);
      end
    join
    calm_traffic();
    expect_quiet(300);
    check_function(37);

    // TAP reset at one TCK cycle
    u_tap.reset_by_tms();
    u_tap.shift_ir(IR_BYPASS, captured);
    tap_reset(1);
    u_tap.idle(2);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after a one-cycle TAP reset reads %h", out[31:0]));

    // Core reset in each cycle of a START's crossing
    for (int k = 0; k < 8; k++)
      start_then_core_reset(k, 40 + k);
    check_function(50);
    for (int k = 0; k < 6; k++)
      start_then_csr_reset(k, 60 + k);
    check_function(70);
  endtask

  // Four slices fill all their reorder slots on one bank, which takes the
  // requests and holds the responses, so that 1,024 responses are owed on
  // each of two ports when a core reset comes. A START written after the
  // release is held until the drain has taken every one of them, and must
  // then run.
  bit drain_watch = 0;

  always @(posedge core_clk)
    if (drain_watch && idx_arvalid === 1'b1) begin
      drain_watch = 0;
      $display("RESULT owed drain: first index read after the reset with %0d bank responses and %0d index beats owed",
               u_banks.owed_count(), u_idx.owed_count());
      if (u_banks.owed_count() != 0 || u_idx.owed_count() != 0)
        fail($sformatf("index read for slice %0d with %0d bank responses and %0d index beats still owed after a core reset",
                       idx_arid, u_banks.owed_count(), u_idx.owed_count()));
    end

  task automatic owed_drain_round(input int first_bank, input int variant);
    descriptor_t desc;
    logic [31:0] status;
    int unsigned deadline;
    int resp;
    bit full;
    u_banks.hold[first_bank]     = 1;
    u_banks.hold[first_bank + 1] = 1;
    for (int s = 0; s < SLICES; s++) begin
      desc = make_desc(PATTERN_BANK, s, 300, 3'd3, variant);
      desc.idx_base = index_address(PATTERN_BANK, 3'(first_bank + s / 4), {3'(s), 8'(variant), 23'h12_3400});
      configure(s, desc);
    end
    for (int s = 0; s < SLICES; s++)
      start(s, RESP_OKAY, resp);
    deadline = cycle + 3000;
    full = 0;
    while (!full && cycle < deadline) begin
      @(negedge core_clk);
      full = u_banks.pending[first_bank].size() == 4 * 256 && u_banks.pending[first_bank + 1].size() == 4 * 256;
    end
    $display("RESULT owed drain: banks %0d and %0d owe %0d and %0d responses at the core reset",
             first_bank, first_bank + 1, u_banks.pending[first_bank].size(), u_banks.pending[first_bank + 1].size());
    if (!full)
      fail($sformatf("owed drain: banks %0d and %0d did not reach 1024 owed responses each", first_bank, first_bank + 1));

    core_reset_assert();
    configure(0, make_desc(PATTERN_RANDOM, 0, 64, 3'd3, variant + 1));
    repeat (MIN_RESET_CYCLES)
      @(posedge core_clk);
    release_at_csr_edge(1, 0);
    drain_watch = 1;
    start(0, RESP_OKAY, resp);
    read_value(reg_addr(0, REG_STATUS), status);
    if (status[0] != 1)
      fail($sformatf("owed drain: STATUS %b right after a START held behind the drain, expected BUSY 1", status[2:0]));
    u_banks.hold[first_bank]     = 0;
    u_banks.hold[first_bank + 1] = 0;
    finish_streams(8'h01, 4000);
    if (drain_watch)
      fail("owed drain: the stream started after the drain made no index read");
    drain_watch = 0;
  endtask

  task automatic run_port_drain();
    u_idx.latency_min = 20;
    u_idx.latency_max = 20;
    u_banks.set_latency(4, 4);
    u_banks.random_order = 0;
    for (int b = 0; b < BANKS; b += 2)
      owed_drain_round(b, 120 + b);

    // No count may stay raised: a START after one more core reset runs.
    core_reset(MIN_RESET_CYCLES);
    check_function(130);
  endtask

  task automatic run_joint_reset();
    int unsigned deadline;
    bit reached;
    u_idx.latency_min = 100;
    u_idx.latency_max = 100;
    u_banks.set_latency(20, 20);
    launch_all(PATTERN_UNIT, 4000, 80);

    // Sixteen reads outstanding on every ID. One read address a cycle at a
    // latency of 100 keeps only about 100 in flight in all, so the beats are
    // held until every ID has its sixteen.
    u_idx.hold = 1;
    deadline = cycle + 600;
    reached = 0;
    while (!reached && cycle < deadline) begin
      @(negedge core_clk);
      reached = 1;
      for (int s = 0; s < SLICES; s++)
        if (u_idx.outstanding[s] < 16)
          reached = 0;
    end
    $display("RESULT index reads outstanding at the joint reset: %0d %0d %0d %0d %0d %0d %0d %0d",
             u_idx.outstanding[0], u_idx.outstanding[1], u_idx.outstanding[2], u_idx.outstanding[3],
             u_idx.outstanding[4], u_idx.outstanding[5], u_idx.outstanding[6], u_idx.outstanding[7]);
    if (!reached)
      fail("the unit did not reach 16 index reads outstanding on every ID");
    u_idx.hold = 0;
    repeat (20)
      @(posedge core_clk);

    // Protocol case M4
    joint_reset(MIN_RESET_CYCLES + 2);
    read_expect(REG_BUSY_ALL, 32'h0, RESP_OKAY, "BUSY_ALL after the joint reset");
    read_expect(reg_addr(4, REG_IDX_COUNT), 32'h0, RESP_OKAY, "IDX_COUNT after the joint reset");
    read_expect(reg_addr(4, REG_STATUS), 32'h0, RESP_OKAY, "STATUS after the joint reset");
    expect_quiet(200);

    // Restart at the same latency with new descriptors
    launch_all(PATTERN_RANDOM, 500, 81);
    finish_streams(8'hFF, 8000);
    launch_all(PATTERN_UNIT, 300, 82);
    finish_streams(8'hFF, 8000);
  endtask

  task automatic read_mbist_status(output logic [25:0] status);
    logic [3:0]  captured;
    logic [63:0] out;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(26, 64'h0, out);
    status = out[25:0];
  endtask

  function automatic logic [23:0] macro_mask(input string text);
    logic [23:0] mask;
    int          value;
    bit          digits;
    mask = '0;
    value = 0;
    digits = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k < text.len() && text.getc(k) >= "0" && text.getc(k) <= "9") begin
        value = 10 * value + (text.getc(k) - "0");
        digits = 1;
      end else begin
        if (digits && value < 24)
          mask[value] = 1'b1;
        value = 0;
        digits = 0;
      end
    end
    return mask;
  endfunction

  function automatic string macro_list(input logic [23:0] mask);
    string kinds [3] = '{"index queue", "even reorder", "odd reorder"};
    string text = "";
    for (int m = 0; m < 24; m++)
      if (mask[m])
        text = {text, text == "" ? "" : ", ", $sformatf("%0d (slice %0d %s)", m, m / 3, kinds[m % 3])};
    return text == "" ? "none" : text;
  endfunction

  // March C- makes ten passes over 128 words for each of two backgrounds, at
  // one command a core cycle, so a run takes 2560 core cycles. DONE must show
  // within 200 more (start synchronizer, command pipeline, flush and status
  // synchronizer). Every element visits every word, so no run ends before
  // 2 x 6 x 128 cycles. Polls shift only DONE and RUNNING.
  localparam int BIST_CYCLES      = 2 * 10 * 128;
  localparam int BIST_MIN_CYCLES  = 2 * 6 * 128;
  localparam int BIST_SLACK       = 200;

  task automatic timed_bist();
    logic [63:0] out;
    logic [3:0]  captured;
    int unsigned start_cycle;
    int unsigned poll_cycle;
    int unsigned done_cycle;
    bit          done_seen;
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
    start_cycle = cycle;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    done_seen = 0;
    done_cycle = 0;
    while (!done_seen && cycle < start_cycle + BIST_CYCLES + 4 * BIST_SLACK) begin
      poll_cycle = cycle;
      u_tap.shift_dr(2, 64'h0, out);
      if (out[1:0] == 2'b01) begin
        done_seen = 1;
        done_cycle = poll_cycle;
        if (poll_cycle < start_cycle + BIST_MIN_CYCLES)
          fail($sformatf("BIST reported DONE %0d core cycles after its start, expected %0d",
                         poll_cycle - start_cycle, BIST_CYCLES));
      end else if (out[1:0] != 2'b10) begin
        fail($sformatf("MBIST_STATUS DONE RUNNING %b during a run, %0d core cycles after its start",
                       {out[0], out[1]}, poll_cycle - start_cycle));
      end else if (poll_cycle > start_cycle + BIST_CYCLES + BIST_SLACK) begin
        fail($sformatf("BIST still RUNNING %0d core cycles after its start, expected %0d",
                       poll_cycle - start_cycle, BIST_CYCLES));
        break;
      end
    end
    $display("RESULT BIST DONE seen by the poll %0d core cycles after MBIST_START", done_cycle - start_cycle);
    if (!done_seen)
      fail("timed BIST run did not finish");
  endtask

  task automatic run_bist();
    logic [63:0] out;
    logic [3:0]  captured;
    logic [25:0] status;
    int          polls;
    int          resp;
    bit          saw_running;
    string       fault_text;
    int          fault_cycles;
    logic [23:0] fault_mask;

    // Planted macro faults
    fault_text = "";
    fault_cycles = 0;
    void'($value$plusargs("macro_fault=%s", fault_text));
    void'($value$plusargs("macro_fault_cycles=%d", fault_cycles));
    fault_mask = macro_mask(fault_text);
    if (fault_mask != 0 && fault_cycles <= 0)
      fail("+macro_fault needs +macro_fault_cycles, or the clean BIST run fails too");

    // Identification and bypass
    u_tap.idle(2);
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after TAP reset reads %h, expected %h", out[31:0], IDCODE_VALUE));
    u_tap.shift_ir(IR_BYPASS, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
    u_tap.shift_dr(16, 64'hB5A3, out);
    if (out[15:0] != {16'hB5A3 << 1})
      fail($sformatf("BYPASS shifted %h out for %h in", out[15:0], 16'hB5A3));
    u_tap.shift_ir(4'h5, captured);
    u_tap.shift_dr(8, 64'hC3, out);
    if (out[7:0] != 8'h86)
      fail($sformatf("unused instruction 0x5 shifted %h out for C3 in, expected BYPASS", out[7:0]));
    u_tap.reset_by_tms();
    u_tap.shift_dr(32, 64'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE after a TMS reset reads %h", out[31:0]));
    u_tap.shift_dr_paused(32, 11, 3, 64'h0, out);
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE shifted through Pause-DR reads %h", out[31:0]));
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr(2, 64'h0, out);
    if (out[1:0] != 2'b00)
      fail($sformatf("MBIST_STATUS DONE RUNNING %b before any run", {out[0], out[1]}));

    // Timed BIST run, which must name the faulty macros. Only the TAP and the
    // BIST run before the fault is lifted, so its cycle count is fixed.
    timed_bist();
    if (fault_mask != 0 && fault_cycles > 0 && cycle >= fault_cycles)
      fail($sformatf("BIST DONE seen in cycle %0d, after the fault was lifted in cycle %0d", cycle, fault_cycles));
    while (cycle <= fault_cycles)
      @(posedge core_clk);

    // MBIST_START is ignored while a slice is busy, and the status stays
    launch(2, make_desc(PATTERN_RANDOM, 2, 3000, 3'd3, 90));
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
    read_mbist_status(status);
    $display("RESULT BIST with faulty macros %s: status %b, failing macros %s",
             macro_list(fault_mask), status, macro_list(status[25:2]));
    if (status[1:0] != 2'b01)
      fail($sformatf("MBIST_START while a slice is busy was not ignored: status %b", status[1:0]));
    if (status[25:2] != fault_mask)
      fail($sformatf("BIST failing macros %s, expected %s", macro_list(status[25:2]), macro_list(fault_mask)));
    finish_streams(8'h04, 8000);

    // Clean BIST run, with a START refused while it runs
    u_tap.shift_ir(IR_MBIST_START, captured);
    u_tap.shift_dr(1, 64'h1, out);
    saw_running = 0;
    polls = 0;
    forever begin
      read_mbist_status(status);
      polls++;
      if (status[1])
        saw_running = 1;
      if (status[1] && polls == 1) begin
        configure(4, make_desc(PATTERN_RANDOM, 4, 16, 3'd3, 91));
        start(4, RESP_SLVERR, resp);
      end
      if (status[0] || polls > 200)
        break;
    end
    $display("RESULT BIST status %b after %0d polls", status, polls);
    $display("RESULT BIST clean: %0d of 24 macros pass, failing macros %s",
             24 - $countones(status[25:2]), macro_list(status[25:2]));
    if (!status[0])
      fail("BIST did not finish");
    if (status[1])
      fail("BIST reports RUNNING together with DONE");
    if (!saw_running)
      fail("BIST never reported RUNNING");
    if (status[25:2] != 0)
      fail($sformatf("BIST FAIL bits %b", status[25:2]));
    expect_quiet(50);
    check_function(92);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  int watchdog_cycles = 0;

  initial begin
    case (test_name)
      "workload":      watchdog_cycles = 40000;
      "conflict_free": watchdog_cycles = 30000;
      "idx_latency":   watchdog_cycles = 30000;
      "bist":          watchdog_cycles = 80000;
      default:         watchdog_cycles = 120000;
    endcase
    #(real'(watchdog_cycles) * period_ns + 50.0);
    fail($sformatf("watchdog: run %s did not finish within %0d core cycles", test_name, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #0.001;
    $display("RUN test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload":      run_workload();
      "conflict_free": run_conflict_free(20, 1);
      "stalls":        run_stalls();
      "backpressure":  run_backpressure();
      "idx_latency":   run_idx_latency();
      "errors":        run_errors();
      "core_reset":    run_core_reset();
      "csr_reset":     run_csr_reset();
      "reset_min":     run_reset_min();
      "joint_reset":   run_joint_reset();
      "bist":          run_bist();
      "port_drain":    run_port_drain();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20)
      @(posedge core_clk);
    $display("RESULT bank requests %0d responses %0d, index reads %0d beats %0d, elements %0d",
             u_banks.requests_accepted, u_banks.responses_returned, u_idx.reads_accepted,
             u_idx.beats_returned, u_sinks.elements_total);
    $display("RESULT longest response wait at the bank pins %0d cycles", u_banks.wait_longest);
    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0) begin
      $display("%0d checks failed", error_count);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
