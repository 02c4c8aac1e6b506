// ============================================================================
// igu_axil_master.sv : AXI4-Lite master and checker on csr_clk
// ============================================================================
module igu_axil_master (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  import igu_tb_pkg::*;

  localparam int ABORTED = -1;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  int          bready_delay = 0;
  int          rready_delay = 0;
  int          w_delay      = 0;
  int          aw_delay     = 0;
  bit          checks_on    = 0;

  int unsigned edge_count = 0;
  int unsigned write_accept_edge = 0;
  int unsigned read_accept_edge = 0;
  int unsigned write_accept_cycle = 0;
  bit          write_busy = 0;
  bit          read_busy = 0;
  event        write_handshake;
  logic [11:0] accepted_addr = 0;
  logic [31:0] accepted_data = 0;
  logic [3:0]  accepted_strb = 0;

  initial begin
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    arvalid = 0;
    rready  = 0;
    awaddr  = 0;
    wdata   = 0;
    wstrb   = 0;
    araddr  = 0;
  end

  // The master shares csr_rst_n, so its valids drop with it.
  always @(negedge csr_rst_n) begin
    awvalid = 0;
    wvalid  = 0;
    bready  = 0;
    arvalid = 0;
    rready  = 0;
  end

  // ==========================================================================
  // Timing
  // ==========================================================================

  // Outputs change a fixed delay after a csr_clk rising edge, and inputs are
  // taken from the values that a static process sampled at that edge. The
  // register clock comes out of a flip-flop in the unit, so a process resumed
  // at its edge could otherwise run on either side of the unit's updates.
  real         drive_delay = 0.1;
  realtime     slot_time = -1.0;
  event        sampled;
  logic        s_awready = 0;
  logic        s_wready = 0;
  logic        s_bvalid = 0;
  logic [1:0]  s_bresp = 0;
  logic        s_arready = 0;
  logic        s_rvalid = 0;
  logic [31:0] s_rdata = 0;
  logic [1:0]  s_rresp = 0;

  task automatic align();
    if ($realtime != slot_time) begin
      @(sampled);
      #(drive_delay);
      slot_time = $realtime;
    end
  endtask

  task automatic next_slot();
    #(drive_delay);
    slot_time = $realtime;
  endtask

  // ==========================================================================
  // Write
  // ==========================================================================

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output int resp);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int wait_count;
    while (write_busy)
      @(sampled);
    write_busy = 1;
    resp = ABORTED;
    align();
    if (!csr_rst_n) begin
      write_busy = 0;
      return;
    end
    awaddr  = addr;
    wdata   = data;
    wstrb   = strb;
    awvalid = (aw_delay == 0);
    wvalid  = (w_delay == 0);
    bready  = (bready_delay == 0);
    aw_done = 0;
    w_done  = 0;
    wait_count = 0;
    while (!(aw_done && w_done)) begin
      @(sampled or negedge csr_rst_n);
      if (!csr_rst_n) begin
        write_busy = 0;
        return;
      end
      aw_now = awvalid && s_awready;
      w_now  = wvalid && s_wready;
      if (aw_now) begin
        write_accept_edge  = edge_count;
        write_accept_cycle = cycle;
        accepted_addr = awaddr;
        accepted_data = wdata;
        accepted_strb = wstrb;
        -> write_handshake;
      end
      wait_count++;
      next_slot();
      if (!csr_rst_n) begin
        write_busy = 0;
        return;
      end
      if (aw_now) begin
        aw_done = 1;
        awvalid = 0;
      end
      if (w_now) begin
        w_done = 1;
        wvalid = 0;
      end
      if (!w_done && !wvalid && wait_count >= w_delay)
        wvalid = 1;
      if (!aw_done && !awvalid && wait_count >= aw_delay)
        awvalid = 1;
    end
    wait_count = 0;
    forever begin
      @(sampled or negedge csr_rst_n);
      if (!csr_rst_n) begin
        write_busy = 0;
        return;
      end
      b_now = s_bvalid && bready;
      if (b_now)
        resp = s_bresp;
      else if (s_bvalid)
        wait_count++;
      next_slot();
      if (!csr_rst_n) begin
        write_busy = 0;
        return;
      end
      if (b_now) begin
        bready = 0;
        break;
      end
      if (s_bvalid && wait_count >= bready_delay)
        bready = 1;
    end
    write_busy = 0;
  endtask

  // A second write presented while the first one's response is held, to see
  // that the port takes no write while a response waits.
  task automatic write_while_response_waits(input logic [11:0] first_addr, input logic [31:0] first_data,
                                            input logic [11:0] second_addr, input logic [31:0] second_data,
                                            input int hold, output int first_resp, output int second_resp);
    int held;
    bit first_taken;
    bit aw_now;
    bit b_now;
    while (write_busy)
      @(sampled);
    write_busy = 1;
    first_resp  = ABORTED;
    second_resp = ABORTED;
    align();
    awaddr  = first_addr;
    wdata   = first_data;
    wstrb   = 4'hF;
    awvalid = 1;
    wvalid  = 1;
    bready  = 0;
    first_taken = 0;
    held = 0;
    while (csr_rst_n) begin
      @(sampled or negedge csr_rst_n);
      aw_now = awvalid && s_awready;
      b_now  = s_bvalid && bready;
      if (aw_now && first_taken && first_resp == ABORTED)
        fail("second write accepted while the first write response was held");
      if (b_now) begin
        if (first_resp == ABORTED)
          first_resp = s_bresp;
        else
          second_resp = s_bresp;
      end
      if (s_bvalid && !b_now)
        held++;
      next_slot();
      if (aw_now && !first_taken) begin
        first_taken = 1;
        awaddr = second_addr;
        wdata  = second_data;
      end else if (aw_now) begin
        awvalid = 0;
        wvalid  = 0;
      end
      if (second_resp != ABORTED) begin
        bready = 0;
        break;
      end
      if (s_bvalid && held > hold)
        bready = 1;
    end
    write_busy = 0;
  endtask

  // ==========================================================================
  // Read
  // ==========================================================================

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output int resp);
    int wait_count;
    bit ar_now;
    bit r_now;
    while (read_busy)
      @(sampled);
    read_busy = 1;
    resp = ABORTED;
    data = 0;
    align();
    if (!csr_rst_n) begin
      read_busy = 0;
      return;
    end
    araddr  = addr;
    arvalid = 1;
    rready  = (rready_delay == 0);
    forever begin
      @(sampled or negedge csr_rst_n);
      if (!csr_rst_n) begin
        read_busy = 0;
        return;
      end
      ar_now = arvalid && s_arready;
      if (ar_now)
        read_accept_edge = edge_count;
      next_slot();
      if (!csr_rst_n) begin
        read_busy = 0;
        return;
      end
      if (ar_now) begin
        arvalid = 0;
        break;
      end
    end
    wait_count = 0;
    forever begin
      @(sampled or negedge csr_rst_n);
      if (!csr_rst_n) begin
        read_busy = 0;
        return;
      end
      r_now = s_rvalid && rready;
      if (r_now) begin
        resp = s_rresp;
        data = s_rdata;
      end else if (s_rvalid) begin
        wait_count++;
      end
      next_slot();
      if (!csr_rst_n) begin
        read_busy = 0;
        return;
      end
      if (r_now) begin
        rready = 0;
        break;
      end
      if (s_rvalid && wait_count >= rready_delay)
        rready = 1;
    end
    read_busy = 0;
  endtask

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = 0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = 0;
  logic [1:0]  last_rresp = 0;
  int unsigned aw_handshakes = 0;
  int unsigned b_handshakes = 0;
  int unsigned ar_handshakes = 0;
  int unsigned r_handshakes = 0;
  int          edges_since_release = 0;

  always @(posedge csr_clk) begin
    edge_count++;
    if (!csr_rst_n) begin
      edges_since_release = 0;
      last_bvalid = 0;
      last_rvalid = 0;
      aw_handshakes = 0;
      b_handshakes = 0;
      ar_handshakes = 0;
      r_handshakes = 0;
      if (checks_on && (awready || wready || arready || bvalid || rvalid))
        fail($sformatf("AXI4-Lite outputs not low in register reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       awready, wready, arready, bvalid, rvalid));
    end else begin
      edges_since_release++;

      if (checks_on) begin
        // Outputs stay low for two csr_clk edges after the release.
        if (edges_since_release <= 2 && (awready || wready || arready || bvalid || rvalid))
          fail($sformatf("AXI4-Lite output high at csr_clk edge %0d after register reset release", edges_since_release));

        if ($isunknown({awready, wready, arready, bvalid, rvalid}))
          fail("AXI4-Lite ready or valid output unknown");
        if (bvalid && $isunknown(bresp))
          fail("csr_bresp unknown while csr_bvalid");
        if (rvalid && $isunknown({rresp, rdata}))
          fail("csr_rdata or csr_rresp unknown while csr_rvalid");

        if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
          fail("csr_bvalid or csr_bresp changed before csr_bready");
        if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp))
          fail("csr_rvalid, csr_rdata or csr_rresp changed before csr_rready");

        if (awready != wready)
          fail($sformatf("csr_awready %b and csr_wready %b differ", awready, wready));
        if (awvalid && !wvalid && awready)
          fail("csr_awready high while csr_wvalid is low");
        if (wvalid && !awvalid && wready)
          fail("csr_wready high while csr_awvalid is low");
        if (bvalid && aw_handshakes == b_handshakes)
          fail("csr_bvalid with no write accepted");
        if (rvalid && ar_handshakes == r_handshakes)
          fail("csr_rvalid with no read accepted");
        if (awvalid && awready && aw_handshakes != b_handshakes + (bvalid && bready))
          fail("write accepted while a write response waits");
      end

      if (awvalid && awready)
        aw_handshakes++;
      if (bvalid && bready)
        b_handshakes++;
      if (arvalid && arready)
        ar_handshakes++;
      if (rvalid && rready)
        r_handshakes++;
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp  = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rdata  = rdata;
      last_rresp  = rresp;
    end
    s_awready = awready;
    s_wready  = wready;
    s_bvalid  = bvalid;
    s_bresp   = bresp;
    s_arready = arready;
    s_rvalid  = rvalid;
    s_rdata   = rdata;
    s_rresp   = rresp;
    -> sampled;
  end

  // The ready and valid outputs fall asynchronously with csr_rst_n.
  always @(negedge csr_rst_n) begin
    #0.02;
    if (checks_on && !csr_rst_n && (awready || wready || arready || bvalid || rvalid))
      fail($sformatf("AXI4-Lite outputs did not fall with csr_rst_n: awready %b wready %b arready %b bvalid %b rvalid %b",
                     awready, wready, arready, bvalid, rvalid));
  end

endmodule
