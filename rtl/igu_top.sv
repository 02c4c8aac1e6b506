// ============================================================================
// igu_top.sv : Mullet-IGU top level
// ============================================================================
module igu_top
  import igu_pkg::*;
(
  // Clocks and resets
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          csr_rst_n,
  output logic                          csr_clk,
  input  logic                          tap_tck,
  input  logic                          tap_trst_n,

  // Bank requests
  output logic [NUM_BANKS-1:0]          bank_req_valid,
  input  logic [NUM_BANKS-1:0]          bank_req_ready,
  output logic [NUM_BANKS*ADDR_W-1:0]   bank_req_addr,
  output logic [NUM_BANKS*TAG_W-1:0]    bank_req_tag,

  // Bank responses
  input  logic [NUM_BANKS-1:0]          bank_rsp_valid,
  output logic [NUM_BANKS-1:0]          bank_rsp_ready,
  input  logic [NUM_BANKS*DATA_W-1:0]   bank_rsp_data,
  input  logic [NUM_BANKS*TAG_W-1:0]    bank_rsp_tag,

  // Index read port
  output logic                          idx_arvalid,
  input  logic                          idx_arready,
  output logic [ADDR_W-1:0]             idx_araddr,
  output logic [2:0]                    idx_arid,
  input  logic                          idx_rvalid,
  output logic                          idx_rready,
  input  logic [BEAT_W-1:0]             idx_rdata,
  input  logic [2:0]                    idx_rid,
  input  logic [1:0]                    idx_rresp,

  // Element streams
  output logic [NUM_SLICES-1:0]         elem_valid,
  input  logic [NUM_SLICES-1:0]         elem_ready,
  output logic [NUM_SLICES*DATA_W-1:0]  elem_data,

  // Descriptor registers
  input  logic                          csr_awvalid,
  output logic                          csr_awready,
  input  logic [11:0]                   csr_awaddr,
  input  logic                          csr_wvalid,
  output logic                          csr_wready,
  input  logic [31:0]                   csr_wdata,
  input  logic [3:0]                    csr_wstrb,
  output logic                          csr_bvalid,
  input  logic                          csr_bready,
  output logic [1:0]                    csr_bresp,
  input  logic                          csr_arvalid,
  output logic                          csr_arready,
  input  logic [11:0]                   csr_araddr,
  output logic                          csr_rvalid,
  input  logic                          csr_rready,
  output logic [31:0]                   csr_rdata,
  output logic [1:0]                    csr_rresp,

  // Test
  input  logic                          tap_tms,
  input  logic                          tap_tdi,
  output logic                          tap_tdo,
  input  logic                          scan_en,
  input  logic                          scan_mode,
  input  logic [35:0]                   scan_in,
  output logic [35:0]                   scan_out
);

  // --------------------------------------------------------------------------
  // Resets and the register clock
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic csr_reset_core_n;
  logic port_rst_n;
  logic reg_clk;
  logic reg_phase;

  igu_rst_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  igu_rst_sync u_csr_rst_sync (
    .clk       (core_clk),
    .rst_n_in  (csr_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (csr_reset_core_n)
  );

  // The port stage is reset only in a joint reset.
  assign port_rst_n = core_reset_n | csr_reset_core_n;

  igu_clk_div u_clk_div (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .reg_rst_n  (csr_reset_core_n),
    .scan_mode  (scan_mode),
    .reg_clk    (reg_clk),
    .csr_clk    (csr_clk),
    .reg_phase  (reg_phase)
  );

  // --------------------------------------------------------------------------
  // Slice boundary, slice side
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]            slice_stat_busy;
  logic [NUM_SLICES-1:0]            slice_stat_done;
  logic [NUM_SLICES-1:0]            slice_stat_error;
  logic [NUM_SLICES-1:0]            slice_fetch_valid;
  logic [NUM_SLICES*35-1:0]         slice_fetch_addr;
  logic [NUM_SLICES-1:0]            slice_beat_credit;
  logic [NUM_SLICES-1:0]            slice_alloc_new_valid;
  logic [NUM_SLICES*3-1:0]          slice_alloc_new_bank;
  logic [NUM_SLICES-1:0]            slice_req_valid;
  logic [NUM_SLICES*37-1:0]         slice_req_addr;
  logic [NUM_SLICES*SLOT_W-1:0]     slice_req_slot;
  logic [NUM_SLICES*SLOT_W-1:0]     slice_rsp_head_slot;
  logic [3*NUM_SLICES-1:0]          slice_mbist_fail;

  // --------------------------------------------------------------------------
  // Slice input registers
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]            stat_busy_q;
  logic [NUM_SLICES-1:0]            stat_done_q;
  logic [NUM_SLICES-1:0]            stat_error_q;
  logic [NUM_SLICES-1:0]            fetch_valid_q;
  logic [NUM_SLICES*35-1:0]         fetch_addr_q;
  logic [NUM_SLICES-1:0]            beat_credit_q;
  logic [NUM_SLICES-1:0]            alloc_new_valid_q;
  logic [NUM_SLICES*3-1:0]          alloc_new_bank_q;
  logic [NUM_SLICES-1:0]            req_valid_q;
  logic [NUM_SLICES*37-1:0]         req_addr_q;
  logic [NUM_SLICES*SLOT_W-1:0]     req_slot_q;
  logic [NUM_SLICES*SLOT_W-1:0]     head_slot_q;
  logic [3*NUM_SLICES-1:0]          mbist_fail_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stat_busy_q       <= '0;
      stat_done_q       <= '0;
      stat_error_q      <= '0;
      fetch_valid_q     <= '0;
      beat_credit_q     <= '0;
      alloc_new_valid_q <= '0;
      req_valid_q       <= '0;
      head_slot_q       <= '0;
      mbist_fail_q      <= '0;
    end else begin
      stat_busy_q       <= slice_stat_busy;
      stat_done_q       <= slice_stat_done;
      stat_error_q      <= slice_stat_error;
      fetch_valid_q     <= slice_fetch_valid;
      beat_credit_q     <= slice_beat_credit;
      alloc_new_valid_q <= slice_alloc_new_valid;
      req_valid_q       <= slice_req_valid;
      head_slot_q       <= slice_rsp_head_slot;
      mbist_fail_q      <= slice_mbist_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    fetch_addr_q     <= slice_fetch_addr;
    alloc_new_bank_q <= slice_alloc_new_bank;
    req_addr_q       <= slice_req_addr;
    req_slot_q       <= slice_req_slot;
  end

  // --------------------------------------------------------------------------
  // Slice resets
  // --------------------------------------------------------------------------
  // One register a slice, so that the reset crosses the boundary as a single
  // wire span like every other slice input.
  logic [NUM_SLICES-1:0] slice_rst_n_q;

  always_ff @(posedge core_clk) begin
    slice_rst_n_q <= {NUM_SLICES{core_reset_n}};
  end

  // --------------------------------------------------------------------------
  // Port stage drain after a core reset
  // --------------------------------------------------------------------------
  // The drain ends when no port owes a response or beat. A core reset empties
  // the response skid buffers and discards whatever arrives until then.
  logic drain_q;
  logic discard_q;
  logic idx_port_idle;
  logic req_port_idle;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      drain_q <= 1'b0;
    end else if (!core_reset_n) begin
      drain_q <= 1'b1;
    end else if (idx_port_idle && req_port_idle) begin
      drain_q <= 1'b0;
    end
  end

  // Registered, so that its wide fan-out starts at a register. It follows a
  // core reset by one cycle, in which the slices are already in reset.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      discard_q <= 1'b0;
    end else begin
      discard_q <= drain_q | ~core_reset_n;
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor registers
  // --------------------------------------------------------------------------
  logic [NUM_SLICES*35-1:0] cfg_idx_base;
  logic [NUM_SLICES*32-1:0] cfg_idx_count;
  logic [NUM_SLICES*37-1:0] cfg_elem_base;
  logic [NUM_SLICES*3-1:0]  cfg_elem_shift;
  logic [NUM_SLICES-1:0]    csr_start;
  logic [NUM_SLICES-1:0]    busy_q;
  logic [NUM_SLICES-1:0]    done_q;
  logic [NUM_SLICES-1:0]    error_q;
  logic                     mbist_running;
  logic [NUM_SLICES-1:0]    csr_busy_q;
  logic [NUM_SLICES-1:0]    csr_done_q;
  logic [NUM_SLICES-1:0]    csr_error_q;
  logic                     csr_core_ready_q;
  logic                     csr_mbist_running_q;

  // Status for the register domain changes only at core edges where the
  // register clock falls, so it is stable at every register clock edge.
  // Sampling it on the shared edge would race in zero-delay simulation.
  always_ff @(posedge core_clk) begin
    if (reg_phase) begin
      csr_busy_q          <= busy_q & {NUM_SLICES{core_reset_n}};
      csr_done_q          <= done_q & {NUM_SLICES{core_reset_n}};
      csr_error_q         <= error_q & {NUM_SLICES{core_reset_n}};
      csr_core_ready_q    <= core_reset_n;
      csr_mbist_running_q <= mbist_running & core_reset_n;
    end
  end

  igu_csr u_csr (
    .reg_clk        (reg_clk),
    .csr_rst_n      (csr_rst_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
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
    .cfg_idx_base   (cfg_idx_base),
    .cfg_idx_count  (cfg_idx_count),
    .cfg_elem_base  (cfg_elem_base),
    .cfg_elem_shift (cfg_elem_shift),
    .start_pulse    (csr_start),
    .stat_busy      (csr_busy_q),
    .stat_done      (csr_done_q),
    .stat_error     (csr_error_q),
    .core_ready     (csr_core_ready_q),
    .mbist_running  (csr_mbist_running_q)
  );

  // --------------------------------------------------------------------------
  // Descriptor to the slices
  // --------------------------------------------------------------------------
  // One register stage halves the 500 um run from the north band to the far
  // slices. The last descriptor write comes at least a register cycle before
  // START, the slice samples its descriptor one cycle after cfg_start, and
  // writes are refused while it is busy, so the stage costs no cycle.
  logic [NUM_SLICES*35-1:0] cfg_idx_base_q;
  logic [NUM_SLICES*32-1:0] cfg_idx_count_q;
  logic [NUM_SLICES*37-1:0] cfg_elem_base_q;
  logic [NUM_SLICES*3-1:0]  cfg_elem_shift_q;

  always_ff @(posedge core_clk) begin
    cfg_idx_base_q   <= cfg_idx_base;
    cfg_idx_count_q  <= cfg_idx_count;
    cfg_elem_base_q  <= cfg_elem_base;
    cfg_elem_shift_q <= cfg_elem_shift;
  end

  // --------------------------------------------------------------------------
  // Start and status
  // --------------------------------------------------------------------------
  // The start pulse of the register domain is sampled directly, a
  // single-cycle path at the core period, and its rising edge starts the
  // slice. A start is held while the port stage drains or BIST runs.
  // A register reset clears the descriptor that the slice is about to load,
  // so a start is dropped, and its status left alone, once that reset is
  // asserted before the start leaves for the slice.
  logic [NUM_SLICES-1:0] start_in_q;
  logic [NUM_SLICES-1:0] start_prev_q;
  logic [NUM_SLICES-1:0] start_edge;
  logic [NUM_SLICES-1:0] start_held_q;
  logic [NUM_SLICES-1:0] start_wanted;
  logic [NUM_SLICES-1:0] cfg_start_q;
  logic                  start_allowed;

  assign start_edge    = start_in_q & ~start_prev_q;
  assign start_wanted  = start_edge | start_held_q;
  assign start_allowed = ~drain_q & ~mbist_running;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      start_in_q   <= '0;
      start_prev_q <= '0;
      start_held_q <= '0;
      cfg_start_q  <= '0;
    end else begin
      start_in_q   <= csr_start;
      start_prev_q <= start_in_q;
      start_held_q <= start_wanted & {NUM_SLICES{~start_allowed & csr_reset_core_n}};
      cfg_start_q  <= start_wanted & {NUM_SLICES{start_allowed & csr_reset_core_n}};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_reset_n) begin
        busy_q[s]  <= 1'b0;
        done_q[s]  <= 1'b0;
        error_q[s] <= 1'b0;
      end else if (start_edge[s] && csr_reset_core_n) begin
        busy_q[s]  <= 1'b1;
        done_q[s]  <= 1'b0;
        error_q[s] <= 1'b0;
      end else if (start_held_q[s] && !csr_reset_core_n) begin
        busy_q[s]  <= 1'b0;
      end else if (stat_done_q[s]) begin
        busy_q[s]  <= 1'b0;
        done_q[s]  <= 1'b1;
        error_q[s] <= stat_error_q[s];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory test
  // --------------------------------------------------------------------------
  logic                    mbist_start_level;
  logic                    mbist_done;
  logic [3*NUM_SLICES-1:0] mbist_fail;
  logic                    slice_busy_any;
  logic                    mbist_en;
  logic                    mbist_we;
  logic                    mbist_re;
  logic [6:0]              mbist_addr;
  logic                    mbist_checker;
  logic                    mbist_value;
  logic                    mbist_compare;
  logic                    mbist_clear;

  assign slice_busy_any = |(busy_q | stat_busy_q);

  igu_tap u_tap (
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .mbist_start_level (mbist_start_level),
    .mbist_done        (mbist_done),
    .mbist_running     (mbist_running),
    .mbist_fail        (mbist_fail)
  );

  igu_mbist_ctrl u_mbist_ctrl (
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .start_level   (mbist_start_level),
    .slice_busy    (slice_busy_any),
    .fail_in       (mbist_fail_q),
    .mbist_en      (mbist_en),
    .mbist_we      (mbist_we),
    .mbist_re      (mbist_re),
    .mbist_addr    (mbist_addr),
    .mbist_checker (mbist_checker),
    .mbist_value   (mbist_value),
    .mbist_compare (mbist_compare),
    .mbist_clear   (mbist_clear),
    .done          (mbist_done),
    .running       (mbist_running),
    .fail          (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Index port
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] fetch_credit;
  logic [NUM_SLICES-1:0] beat_valid;
  logic [BEAT_W-1:0]     beat_data;
  logic                  beat_error;

  igu_idx_arb u_idx_arb (
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .port_rst_n   (port_rst_n),
    .discard      (discard_q),
    .scan_en      (scan_en),
    .fetch_valid  (fetch_valid_q),
    .fetch_addr   (fetch_addr_q),
    .fetch_credit (fetch_credit),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_error   (beat_error),
    .beat_credit  (beat_credit_q),
    .idx_arvalid  (idx_arvalid),
    .idx_arready  (idx_arready),
    .idx_araddr   (idx_araddr),
    .idx_arid     (idx_arid),
    .idx_rvalid   (idx_rvalid),
    .idx_rready   (idx_rready),
    .idx_rdata    (idx_rdata),
    .idx_rid      (idx_rid),
    .idx_rresp    (idx_rresp),
    .port_idle    (idx_port_idle)
  );

  // --------------------------------------------------------------------------
  // Bank allocation and crossbars
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]        alloc_grant_valid;
  logic [NUM_SLICES*3-1:0]      alloc_grant_bank;
  logic [NUM_BANKS-1:0]         fifo_pop;
  logic [NUM_BANKS-1:0]         rsp_accept;
  logic [NUM_SLICES-1:0]        rsp_valid;
  logic [NUM_SLICES*SLOT_W-1:0] rsp_slot;
  logic [NUM_SLICES*DATA_W-1:0] rsp_data;

  igu_bank_alloc u_bank_alloc (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .new_valid   (alloc_new_valid_q),
    .new_bank    (alloc_new_bank_q),
    .fifo_pop    (fifo_pop),
    .grant_valid (alloc_grant_valid),
    .grant_bank  (alloc_grant_bank)
  );

  igu_req_xbar u_req_xbar (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid_q),
    .req_addr       (req_addr_q),
    .req_slot       (req_slot_q),
    .fifo_pop       (fifo_pop),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req_addr  (bank_req_addr),
    .bank_req_tag   (bank_req_tag),
    .rsp_accept     (rsp_accept),
    .port_idle      (req_port_idle)
  );

  igu_rsp_xbar u_rsp_xbar (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .discard        (discard_q),
    .bank_rsp_valid (bank_rsp_valid),
    .bank_rsp_ready (bank_rsp_ready),
    .bank_rsp_data  (bank_rsp_data),
    .bank_rsp_tag   (bank_rsp_tag),
    .head_slot      (head_slot_q),
    .rsp_valid      (rsp_valid),
    .rsp_slot       (rsp_slot),
    .rsp_data       (rsp_data),
    .rsp_accept     (rsp_accept)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The top's own chains are stitched after placement.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in[3:0];
  assign scan_out[3:0]  = 4'b0;

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  igu_slice u_slice_0 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[0]),
    .cfg_start         (cfg_start_q[0]),
    .cfg_idx_base      (cfg_idx_base_q[34:0]),
    .cfg_idx_count     (cfg_idx_count_q[31:0]),
    .cfg_elem_base     (cfg_elem_base_q[36:0]),
    .cfg_elem_shift    (cfg_elem_shift_q[2:0]),
    .stat_busy         (slice_stat_busy[0]),
    .stat_done         (slice_stat_done[0]),
    .stat_error        (slice_stat_error[0]),
    .fetch_valid       (slice_fetch_valid[0]),
    .fetch_addr        (slice_fetch_addr[34:0]),
    .fetch_credit      (fetch_credit[0]),
    .beat_valid        (beat_valid[0]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[0]),
    .alloc_new_valid   (slice_alloc_new_valid[0]),
    .alloc_new_bank    (slice_alloc_new_bank[2:0]),
    .alloc_grant_valid (alloc_grant_valid[0]),
    .alloc_grant_bank  (alloc_grant_bank[2:0]),
    .req_valid         (slice_req_valid[0]),
    .req_addr          (slice_req_addr[36:0]),
    .req_slot          (slice_req_slot[7:0]),
    .rsp_valid         (rsp_valid[0]),
    .rsp_slot          (rsp_slot[7:0]),
    .rsp_data          (rsp_data[63:0]),
    .rsp_head_slot     (slice_rsp_head_slot[7:0]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[2:0]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .elem_valid        (elem_valid[0]),
    .elem_ready        (elem_ready[0]),
    .elem_data         (elem_data[63:0])
  );

  igu_slice u_slice_1 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[1]),
    .cfg_start         (cfg_start_q[1]),
    .cfg_idx_base      (cfg_idx_base_q[69:35]),
    .cfg_idx_count     (cfg_idx_count_q[63:32]),
    .cfg_elem_base     (cfg_elem_base_q[73:37]),
    .cfg_elem_shift    (cfg_elem_shift_q[5:3]),
    .stat_busy         (slice_stat_busy[1]),
    .stat_done         (slice_stat_done[1]),
    .stat_error        (slice_stat_error[1]),
    .fetch_valid       (slice_fetch_valid[1]),
    .fetch_addr        (slice_fetch_addr[69:35]),
    .fetch_credit      (fetch_credit[1]),
    .beat_valid        (beat_valid[1]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[1]),
    .alloc_new_valid   (slice_alloc_new_valid[1]),
    .alloc_new_bank    (slice_alloc_new_bank[5:3]),
    .alloc_grant_valid (alloc_grant_valid[1]),
    .alloc_grant_bank  (alloc_grant_bank[5:3]),
    .req_valid         (slice_req_valid[1]),
    .req_addr          (slice_req_addr[73:37]),
    .req_slot          (slice_req_slot[15:8]),
    .rsp_valid         (rsp_valid[1]),
    .rsp_slot          (rsp_slot[15:8]),
    .rsp_data          (rsp_data[127:64]),
    .rsp_head_slot     (slice_rsp_head_slot[15:8]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[5:3]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .elem_valid        (elem_valid[1]),
    .elem_ready        (elem_ready[1]),
    .elem_data         (elem_data[127:64])
  );

  igu_slice u_slice_2 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[2]),
    .cfg_start         (cfg_start_q[2]),
    .cfg_idx_base      (cfg_idx_base_q[104:70]),
    .cfg_idx_count     (cfg_idx_count_q[95:64]),
    .cfg_elem_base     (cfg_elem_base_q[110:74]),
    .cfg_elem_shift    (cfg_elem_shift_q[8:6]),
    .stat_busy         (slice_stat_busy[2]),
    .stat_done         (slice_stat_done[2]),
    .stat_error        (slice_stat_error[2]),
    .fetch_valid       (slice_fetch_valid[2]),
    .fetch_addr        (slice_fetch_addr[104:70]),
    .fetch_credit      (fetch_credit[2]),
    .beat_valid        (beat_valid[2]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[2]),
    .alloc_new_valid   (slice_alloc_new_valid[2]),
    .alloc_new_bank    (slice_alloc_new_bank[8:6]),
    .alloc_grant_valid (alloc_grant_valid[2]),
    .alloc_grant_bank  (alloc_grant_bank[8:6]),
    .req_valid         (slice_req_valid[2]),
    .req_addr          (slice_req_addr[110:74]),
    .req_slot          (slice_req_slot[23:16]),
    .rsp_valid         (rsp_valid[2]),
    .rsp_slot          (rsp_slot[23:16]),
    .rsp_data          (rsp_data[191:128]),
    .rsp_head_slot     (slice_rsp_head_slot[23:16]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[8:6]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .elem_valid        (elem_valid[2]),
    .elem_ready        (elem_ready[2]),
    .elem_data         (elem_data[191:128])
  );

  igu_slice u_slice_3 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[3]),
    .cfg_start         (cfg_start_q[3]),
    .cfg_idx_base      (cfg_idx_base_q[139:105]),
    .cfg_idx_count     (cfg_idx_count_q[127:96]),
    .cfg_elem_base     (cfg_elem_base_q[147:111]),
    .cfg_elem_shift    (cfg_elem_shift_q[11:9]),
    .stat_busy         (slice_stat_busy[3]),
    .stat_done         (slice_stat_done[3]),
    .stat_error        (slice_stat_error[3]),
    .fetch_valid       (slice_fetch_valid[3]),
    .fetch_addr        (slice_fetch_addr[139:105]),
    .fetch_credit      (fetch_credit[3]),
    .beat_valid        (beat_valid[3]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[3]),
    .alloc_new_valid   (slice_alloc_new_valid[3]),
    .alloc_new_bank    (slice_alloc_new_bank[11:9]),
    .alloc_grant_valid (alloc_grant_valid[3]),
    .alloc_grant_bank  (alloc_grant_bank[11:9]),
    .req_valid         (slice_req_valid[3]),
    .req_addr          (slice_req_addr[147:111]),
    .req_slot          (slice_req_slot[31:24]),
    .rsp_valid         (rsp_valid[3]),
    .rsp_slot          (rsp_slot[31:24]),
    .rsp_data          (rsp_data[255:192]),
    .rsp_head_slot     (slice_rsp_head_slot[31:24]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[11:9]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[19:16]),
    .scan_out          (scan_out[19:16]),
    .elem_valid        (elem_valid[3]),
    .elem_ready        (elem_ready[3]),
    .elem_data         (elem_data[255:192])
  );

  igu_slice u_slice_4 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[4]),
    .cfg_start         (cfg_start_q[4]),
    .cfg_idx_base      (cfg_idx_base_q[174:140]),
    .cfg_idx_count     (cfg_idx_count_q[159:128]),
    .cfg_elem_base     (cfg_elem_base_q[184:148]),
    .cfg_elem_shift    (cfg_elem_shift_q[14:12]),
    .stat_busy         (slice_stat_busy[4]),
    .stat_done         (slice_stat_done[4]),
    .stat_error        (slice_stat_error[4]),
    .fetch_valid       (slice_fetch_valid[4]),
    .fetch_addr        (slice_fetch_addr[174:140]),
    .fetch_credit      (fetch_credit[4]),
    .beat_valid        (beat_valid[4]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[4]),
    .alloc_new_valid   (slice_alloc_new_valid[4]),
    .alloc_new_bank    (slice_alloc_new_bank[14:12]),
    .alloc_grant_valid (alloc_grant_valid[4]),
    .alloc_grant_bank  (alloc_grant_bank[14:12]),
    .req_valid         (slice_req_valid[4]),
    .req_addr          (slice_req_addr[184:148]),
    .req_slot          (slice_req_slot[39:32]),
    .rsp_valid         (rsp_valid[4]),
    .rsp_slot          (rsp_slot[39:32]),
    .rsp_data          (rsp_data[319:256]),
    .rsp_head_slot     (slice_rsp_head_slot[39:32]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[14:12]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[23:20]),
    .scan_out          (scan_out[23:20]),
    .elem_valid        (elem_valid[4]),
    .elem_ready        (elem_ready[4]),
    .elem_data         (elem_data[319:256])
  );

  igu_slice u_slice_5 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[5]),
    .cfg_start         (cfg_start_q[5]),
    .cfg_idx_base      (cfg_idx_base_q[209:175]),
    .cfg_idx_count     (cfg_idx_count_q[191:160]),
    .cfg_elem_base     (cfg_elem_base_q[221:185]),
    .cfg_elem_shift    (cfg_elem_shift_q[17:15]),
    .stat_busy         (slice_stat_busy[5]),
    .stat_done         (slice_stat_done[5]),
    .stat_error        (slice_stat_error[5]),
    .fetch_valid       (slice_fetch_valid[5]),
    .fetch_addr        (slice_fetch_addr[209:175]),
    .fetch_credit      (fetch_credit[5]),
    .beat_valid        (beat_valid[5]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[5]),
    .alloc_new_valid   (slice_alloc_new_valid[5]),
    .alloc_new_bank    (slice_alloc_new_bank[17:15]),
    .alloc_grant_valid (alloc_grant_valid[5]),
    .alloc_grant_bank  (alloc_grant_bank[17:15]),
    .req_valid         (slice_req_valid[5]),
    .req_addr          (slice_req_addr[221:185]),
    .req_slot          (slice_req_slot[47:40]),
    .rsp_valid         (rsp_valid[5]),
    .rsp_slot          (rsp_slot[47:40]),
    .rsp_data          (rsp_data[383:320]),
    .rsp_head_slot     (slice_rsp_head_slot[47:40]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[17:15]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[27:24]),
    .scan_out          (scan_out[27:24]),
    .elem_valid        (elem_valid[5]),
    .elem_ready        (elem_ready[5]),
    .elem_data         (elem_data[383:320])
  );

  igu_slice u_slice_6 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[6]),
    .cfg_start         (cfg_start_q[6]),
    .cfg_idx_base      (cfg_idx_base_q[244:210]),
    .cfg_idx_count     (cfg_idx_count_q[223:192]),
    .cfg_elem_base     (cfg_elem_base_q[258:222]),
    .cfg_elem_shift    (cfg_elem_shift_q[20:18]),
    .stat_busy         (slice_stat_busy[6]),
    .stat_done         (slice_stat_done[6]),
    .stat_error        (slice_stat_error[6]),
    .fetch_valid       (slice_fetch_valid[6]),
    .fetch_addr        (slice_fetch_addr[244:210]),
    .fetch_credit      (fetch_credit[6]),
    .beat_valid        (beat_valid[6]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[6]),
    .alloc_new_valid   (slice_alloc_new_valid[6]),
    .alloc_new_bank    (slice_alloc_new_bank[20:18]),
    .alloc_grant_valid (alloc_grant_valid[6]),
    .alloc_grant_bank  (alloc_grant_bank[20:18]),
    .req_valid         (slice_req_valid[6]),
    .req_addr          (slice_req_addr[258:222]),
    .req_slot          (slice_req_slot[55:48]),
    .rsp_valid         (rsp_valid[6]),
    .rsp_slot          (rsp_slot[55:48]),
    .rsp_data          (rsp_data[447:384]),
    .rsp_head_slot     (slice_rsp_head_slot[55:48]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[20:18]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[31:28]),
    .scan_out          (scan_out[31:28]),
    .elem_valid        (elem_valid[6]),
    .elem_ready        (elem_ready[6]),
    .elem_data         (elem_data[447:384])
  );

  igu_slice u_slice_7 (
    .core_clk          (core_clk),
    .core_rst_n        (slice_rst_n_q[7]),
    .cfg_start         (cfg_start_q[7]),
    .cfg_idx_base      (cfg_idx_base_q[279:245]),
    .cfg_idx_count     (cfg_idx_count_q[255:224]),
    .cfg_elem_base     (cfg_elem_base_q[295:259]),
    .cfg_elem_shift    (cfg_elem_shift_q[23:21]),
    .stat_busy         (slice_stat_busy[7]),
    .stat_done         (slice_stat_done[7]),
    .stat_error        (slice_stat_error[7]),
    .fetch_valid       (slice_fetch_valid[7]),
    .fetch_addr        (slice_fetch_addr[279:245]),
    .fetch_credit      (fetch_credit[7]),
    .beat_valid        (beat_valid[7]),
    .beat_data         (beat_data),
    .beat_error        (beat_error),
    .beat_credit       (slice_beat_credit[7]),
    .alloc_new_valid   (slice_alloc_new_valid[7]),
    .alloc_new_bank    (slice_alloc_new_bank[23:21]),
    .alloc_grant_valid (alloc_grant_valid[7]),
    .alloc_grant_bank  (alloc_grant_bank[23:21]),
    .req_valid         (slice_req_valid[7]),
    .req_addr          (slice_req_addr[295:259]),
    .req_slot          (slice_req_slot[63:56]),
    .rsp_valid         (rsp_valid[7]),
    .rsp_slot          (rsp_slot[63:56]),
    .rsp_data          (rsp_data[511:448]),
    .rsp_head_slot     (slice_rsp_head_slot[63:56]),
    .mbist_en          (mbist_en),
    .mbist_we          (mbist_we),
    .mbist_re          (mbist_re),
    .mbist_addr        (mbist_addr),
    .mbist_checker     (mbist_checker),
    .mbist_value       (mbist_value),
    .mbist_compare     (mbist_compare),
    .mbist_clear       (mbist_clear),
    .mbist_fail        (slice_mbist_fail[23:21]),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[35:32]),
    .scan_out          (scan_out[35:32]),
    .elem_valid        (elem_valid[7]),
    .elem_ready        (elem_ready[7]),
    .elem_data         (elem_data[511:448])
  );

endmodule
