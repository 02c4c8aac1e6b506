// ============================================================================
// igu_control_monitor.sv : unknown control outputs of igu_tb's design
// ============================================================================
// A second top beside igu_tb. Every control output of the top and of each
// slice is sampled at each falling core clock edge once the reset of its
// domain is released, and a payload is sampled while its valid is high.
module igu_control_monitor;

  import igu_tb_pkg::*;

  localparam int REPORT_LIMIT = 20;

  bit     core_live = 0;
  bit     csr_live  = 0;
  bit     tap_live  = 0;
  longint samples   = 0;
  longint unknowns  = 0;
  int     counts [string];

  always @(posedge igu_tb.core_rst_n)
    core_live = 1;

  always @(posedge igu_tb.csr_rst_n)
    csr_live = 1;

  always @(posedge igu_tb.tap_trst_n)
    tap_live = 1;

  function automatic void probe(input string name, input logic [511:0] value, input int width);
    string bits;
    samples++;
    if (!$isunknown(value))
      return;
    unknowns++;
    counts[name] = counts.exists(name) ? counts[name] + 1 : 1;
    bits = $sformatf("%b", value);
    if (unknowns <= REPORT_LIMIT)
      $display("[cycle %0d] UNKNOWN %s = %s", cycle, name, bits.substr(512 - width, 511));
  endfunction

  // ==========================================================================
  // Top outputs
  // ==========================================================================

  always @(negedge igu_tb.core_clk) begin
    if (core_live) begin
      probe("csr_clk", igu_tb.csr_clk, 1);
      probe("bank_req_valid", igu_tb.bank_req_valid, 8);
      probe("bank_rsp_ready", igu_tb.bank_rsp_ready, 8);
      probe("idx_arvalid", igu_tb.idx_arvalid, 1);
      probe("idx_rready", igu_tb.idx_rready, 1);
      probe("elem_valid", igu_tb.elem_valid, 8);
      for (int b = 0; b < BANKS; b++)
        if (igu_tb.bank_req_valid[b] === 1'b1)
          probe($sformatf("bank_req_addr and tag of port %0d", b),
                {igu_tb.bank_req_addr[40 * b +: 40], igu_tb.bank_req_tag[11 * b +: 11]}, 51);
      if (igu_tb.idx_arvalid === 1'b1)
        probe("idx_araddr and idx_arid", {igu_tb.idx_araddr, igu_tb.idx_arid}, 43);
      for (int s = 0; s < SLICES; s++)
        if (igu_tb.elem_valid[s] === 1'b1)
          probe($sformatf("elem_data of stream %0d", s), igu_tb.elem_data[64 * s +: 64], 64);
    end
    if (csr_live) begin
      probe("csr_awready", igu_tb.csr_awready, 1);
      probe("csr_wready", igu_tb.csr_wready, 1);
      probe("csr_bvalid", igu_tb.csr_bvalid, 1);
      probe("csr_arready", igu_tb.csr_arready, 1);
      probe("csr_rvalid", igu_tb.csr_rvalid, 1);
      if (igu_tb.csr_bvalid === 1'b1)
        probe("csr_bresp", igu_tb.csr_bresp, 2);
      if (igu_tb.csr_rvalid === 1'b1)
        probe("csr_rresp and csr_rdata", {igu_tb.csr_rresp, igu_tb.csr_rdata}, 34);
    end
    if (tap_live)
      probe("tap_tdo", igu_tb.tap_tdo, 1);
  end

  // ==========================================================================
  // Slice outputs
  // ==========================================================================

  `define IGU_SLICE_PROBES(s) \
    probe($sformatf("u_slice_%0d stat_busy, stat_done, stat_error, mbist_fail", s), \
          {igu_tb.dut.u_slice_``s``.stat_busy, igu_tb.dut.u_slice_``s``.stat_done, \
           igu_tb.dut.u_slice_``s``.stat_error, igu_tb.dut.u_slice_``s``.mbist_fail}, 6); \
    probe($sformatf("u_slice_%0d fetch_valid, beat_credit, alloc_new_valid, req_valid, elem_valid", s), \
          {igu_tb.dut.u_slice_``s``.fetch_valid, igu_tb.dut.u_slice_``s``.beat_credit, \
           igu_tb.dut.u_slice_``s``.alloc_new_valid, igu_tb.dut.u_slice_``s``.req_valid, \
           igu_tb.dut.u_slice_``s``.elem_valid}, 5);

  always @(negedge igu_tb.core_clk) begin
    if (core_live) begin
      `IGU_SLICE_PROBES(0)
      `IGU_SLICE_PROBES(1)
      `IGU_SLICE_PROBES(2)
      `IGU_SLICE_PROBES(3)
      `IGU_SLICE_PROBES(4)
      `IGU_SLICE_PROBES(5)
      `IGU_SLICE_PROBES(6)
      `IGU_SLICE_PROBES(7)
    end
  end

  `undef IGU_SLICE_PROBES

  // ==========================================================================
  // Result
  // ==========================================================================

  final begin
    foreach (counts[name])
      $display("UNKNOWN total %0d samples of %s", counts[name], name);
    $display("CONTROL samples %0d unknown %0d signals %0d", samples, unknowns, counts.num());
    if (samples == 0)
      $display("CONTROL FAIL nothing sampled");
    else if (unknowns != 0)
      $display("CONTROL FAIL");
    else
      $display("CONTROL PASS");
  end

endmodule
