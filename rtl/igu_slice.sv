// ============================================================================
// igu_slice.sv : gather slice partition
// ============================================================================
module igu_slice
  import igu_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst_n,

  input  logic                cfg_start,
  input  logic [ADDR_W-6:0]   cfg_idx_base,
  input  logic [31:0]         cfg_idx_count,
  input  logic [ADDR_W-4:0]   cfg_elem_base,
  input  logic [2:0]          cfg_elem_shift,
  output logic                stat_busy,
  output logic                stat_done,
  output logic                stat_error,

  output logic                fetch_valid,
  output logic [ADDR_W-6:0]   fetch_addr,
  input  logic                fetch_credit,
  input  logic                beat_valid,
  input  logic [BEAT_W-1:0]   beat_data,
  input  logic                beat_error,
  output logic                beat_credit,

  output logic                alloc_new_valid,
  output logic [2:0]          alloc_new_bank,
  input  logic                alloc_grant_valid,
  input  logic [2:0]          alloc_grant_bank,

  output logic                req_valid,
  output logic [ADDR_W-4:0]   req_addr,
  output logic [SLOT_W-1:0]   req_slot,
  input  logic                rsp_valid,
  input  logic [SLOT_W-1:0]   rsp_slot,
  input  logic [DATA_W-1:0]   rsp_data,
  output logic [SLOT_W-1:0]   rsp_head_slot,

  input  logic                mbist_en,
  input  logic                mbist_we,
  input  logic                mbist_re,
  input  logic [6:0]          mbist_addr,
  input  logic                mbist_checker,
  input  logic                mbist_value,
  input  logic                mbist_compare,
  input  logic                mbist_clear,
  output logic [2:0]          mbist_fail,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  output logic                elem_valid,
  input  logic                elem_ready,
  output logic [DATA_W-1:0]   elem_data
);

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // ==========================================================================
  // West input registers
  // ==========================================================================
  logic                cfg_start_q;
  logic [ADDR_W-6:0]   cfg_idx_base_q;
  logic [31:0]         cfg_idx_count_q;
  logic [ADDR_W-4:0]   cfg_elem_base_q;
  logic [2:0]          cfg_elem_shift_q;
  logic                fetch_credit_q;
  logic                beat_valid_q;
  logic [BEAT_W-1:0]   beat_data_q;
  logic                beat_error_q;
  logic                grant_valid_q;
  logic [2:0]          grant_bank_q;
  logic                rsp_valid_q;
  logic [SLOT_W-1:0]   rsp_slot_q;
  logic [DATA_W-1:0]   rsp_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_start_q    <= 1'b0;
      fetch_credit_q <= 1'b0;
      beat_valid_q   <= 1'b0;
      grant_valid_q  <= 1'b0;
      rsp_valid_q    <= 1'b0;
    end else begin
      cfg_start_q    <= cfg_start;
      fetch_credit_q <= fetch_credit;
      beat_valid_q   <= beat_valid;
      grant_valid_q  <= alloc_grant_valid;
      rsp_valid_q    <= rsp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_idx_base_q   <= cfg_idx_base;
    cfg_idx_count_q  <= cfg_idx_count;
    cfg_elem_base_q  <= cfg_elem_base;
    cfg_elem_shift_q <= cfg_elem_shift;
    beat_data_q      <= beat_data;
    beat_error_q     <= beat_error;
    grant_bank_q     <= alloc_grant_bank;
    rsp_slot_q       <= rsp_slot;
    rsp_data_q       <= rsp_data;
  end

  // ==========================================================================
  // BIST command bus
  // ==========================================================================
  // The bus is registered at the west pins and once more before the collars,
  // because the reorder macros sit at the far end of the slice.
  logic       bist_en_q;
  logic       bist_we_q;
  logic       bist_re_q;
  logic [6:0] bist_addr_q;
  logic       bist_checker_q;
  logic       bist_value_q;
  logic       bist_compare_q;
  logic       bist_clear_q;
  logic       bist_en;
  logic       bist_we;
  logic       bist_re;
  logic [6:0] bist_addr;
  logic       bist_checker;
  logic       bist_value;
  logic       bist_compare;
  logic       bist_clear;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_en_q      <= 1'b0;
      bist_we_q      <= 1'b0;
      bist_re_q      <= 1'b0;
      bist_compare_q <= 1'b0;
      bist_clear_q   <= 1'b0;
      bist_en        <= 1'b0;
      bist_we        <= 1'b0;
      bist_re        <= 1'b0;
      bist_compare   <= 1'b0;
      bist_clear     <= 1'b0;
    end else begin
      bist_en_q      <= mbist_en;
      bist_we_q      <= mbist_we;
      bist_re_q      <= mbist_re;
      bist_compare_q <= mbist_compare;
      bist_clear_q   <= mbist_clear;
      bist_en        <= bist_en_q;
      bist_we        <= bist_we_q;
      bist_re        <= bist_re_q;
      bist_compare   <= bist_compare_q;
      bist_clear     <= bist_clear_q;
    end
  end

  always_ff @(posedge core_clk) begin
    bist_addr_q    <= mbist_addr;
    bist_checker_q <= mbist_checker;
    bist_value_q   <= mbist_value;
    bist_addr      <= bist_addr_q;
    bist_checker   <= bist_checker_q;
    bist_value     <= bist_value_q;
  end

  // ==========================================================================
  // Slice control
  // ==========================================================================
  logic              stream_start;
  logic [ADDR_W-6:0] idx_base;
  logic [31:0]       idx_count;
  logic [ADDR_W-4:0] elem_base;
  logic [2:0]        elem_shift;
  logic              fetch_finished;
  logic              fetch_error;
  logic              elem_taken;
  logic              queue_write_valid;
  logic [DATA_W-1:0] queue_write_data;
  logic              queue_write_pair;

  igu_slice_ctrl u_slice_ctrl (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .cfg_start          (cfg_start_q),
    .cfg_idx_base       (cfg_idx_base_q),
    .cfg_idx_count      (cfg_idx_count_q),
    .cfg_elem_base      (cfg_elem_base_q),
    .cfg_elem_shift     (cfg_elem_shift_q),
    .stream_start       (stream_start),
    .idx_base           (idx_base),
    .idx_count          (idx_count),
    .elem_base          (elem_base),
    .elem_shift         (elem_shift),
    .fetch_finished     (fetch_finished),
    .fetch_error        (fetch_error),
    .index_written      (queue_write_valid),
    .index_written_pair (queue_write_pair),
    .elem_taken         (elem_taken),
    .stat_busy          (stat_busy),
    .stat_done          (stat_done),
    .stat_error         (stat_error)
  );

  // ==========================================================================
  // Index fetcher and queue
  // ==========================================================================
  logic              index_valid;
  logic [31:0]       index_value;
  logic              index_pop;
  logic              idx_wr_en;
  logic [6:0]        idx_wr_addr;
  logic [DATA_W-1:0] idx_wr_data;
  logic              idx_rd_en;
  logic [6:0]        idx_rd_addr;
  logic [DATA_W-1:0] idx_rd_data;

  igu_idx_fetch u_idx_fetch (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stream_start      (stream_start),
    .idx_base          (idx_base),
    .idx_count         (idx_count),
    .finished          (fetch_finished),
    .error             (fetch_error),
    .fetch_valid       (fetch_valid),
    .fetch_addr        (fetch_addr),
    .fetch_credit      (fetch_credit_q),
    .beat_valid        (beat_valid_q),
    .beat_data         (beat_data_q),
    .beat_error        (beat_error_q),
    .beat_credit       (beat_credit),
    .index_pop         (index_pop),
    .queue_write_valid (queue_write_valid),
    .queue_write_data  (queue_write_data),
    .queue_write_pair  (queue_write_pair)
  );

  igu_idx_queue u_idx_queue (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .clear       (stream_start),
    .write_valid (queue_write_valid),
    .write_data  (queue_write_data),
    .write_pair  (queue_write_pair),
    .out_valid   (index_valid),
    .out_index   (index_value),
    .out_pop     (index_pop),
    .mem_wr_en   (idx_wr_en),
    .mem_wr_addr (idx_wr_addr),
    .mem_wr_data (idx_wr_data),
    .mem_rd_en   (idx_rd_en),
    .mem_rd_addr (idx_rd_addr),
    .mem_rd_data (idx_rd_data)
  );

  igu_mbist_collar u_collar_idx (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wr_en         (idx_wr_en),
    .wr_addr       (idx_wr_addr),
    .wr_data       (idx_wr_data),
    .rd_en         (idx_rd_en),
    .rd_addr       (idx_rd_addr),
    .rd_data       (idx_rd_data),
    .mbist_en      (bist_en),
    .mbist_we      (bist_we),
    .mbist_re      (bist_re),
    .mbist_addr    (bist_addr),
    .mbist_checker (bist_checker),
    .mbist_value   (bist_value),
    .mbist_compare (bist_compare),
    .mbist_clear   (bist_clear),
    .mbist_fail    (mbist_fail[0])
  );

  // ==========================================================================
  // Address generator and issue window
  // ==========================================================================
  logic [SLOT_W:0]   head_pointer;
  logic              push_valid;
  logic              push_ready;
  logic [ADDR_W-4:0] push_addr;
  logic [SLOT_W-1:0] push_slot;

  igu_addr_gen u_addr_gen (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .elem_base       (elem_base),
    .elem_shift      (elem_shift),
    .index_valid     (index_valid),
    .index_value     (index_value),
    .index_pop       (index_pop),
    .head_pointer    (head_pointer),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_addr       (push_addr),
    .push_slot       (push_slot),
    .alloc_new_valid (alloc_new_valid),
    .alloc_new_bank  (alloc_new_bank)
  );

  igu_issue_window u_issue_window (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_valid  (push_valid),
    .push_ready  (push_ready),
    .push_addr   (push_addr),
    .push_slot   (push_slot),
    .grant_valid (grant_valid_q),
    .grant_bank  (grant_bank_q),
    .req_valid   (req_valid),
    .req_addr    (req_addr),
    .req_slot    (req_slot)
  );

  // ==========================================================================
  // Reorder buffer
  // ==========================================================================
  logic              even_wr_en;
  logic [6:0]        even_wr_addr;
  logic [DATA_W-1:0] even_wr_data;
  logic              even_rd_en;
  logic [6:0]        even_rd_addr;
  logic [DATA_W-1:0] even_rd_data;
  logic              odd_wr_en;
  logic [6:0]        odd_wr_addr;
  logic [DATA_W-1:0] odd_wr_data;
  logic              odd_rd_en;
  logic [6:0]        odd_rd_addr;
  logic [DATA_W-1:0] odd_rd_data;

  igu_reorder u_reorder (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rsp_valid     (rsp_valid_q),
    .rsp_slot      (rsp_slot_q),
    .rsp_data      (rsp_data_q),
    .head_pointer  (head_pointer),
    .rsp_head_slot (rsp_head_slot),
    .even_wr_en    (even_wr_en),
    .even_wr_addr  (even_wr_addr),
    .even_wr_data  (even_wr_data),
    .even_rd_en    (even_rd_en),
    .even_rd_addr  (even_rd_addr),
    .even_rd_data  (even_rd_data),
    .odd_wr_en     (odd_wr_en),
    .odd_wr_addr   (odd_wr_addr),
    .odd_wr_data   (odd_wr_data),
    .odd_rd_en     (odd_rd_en),
    .odd_rd_addr   (odd_rd_addr),
    .odd_rd_data   (odd_rd_data),
    .elem_valid    (elem_valid),
    .elem_ready    (elem_ready),
    .elem_data     (elem_data),
    .elem_taken    (elem_taken)
  );

  igu_mbist_collar u_collar_even (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wr_en         (even_wr_en),
    .wr_addr       (even_wr_addr),
    .wr_data       (even_wr_data),
    .rd_en         (even_rd_en),
    .rd_addr       (even_rd_addr),
    .rd_data       (even_rd_data),
    .mbist_en      (bist_en),
    .mbist_we      (bist_we),
    .mbist_re      (bist_re),
    .mbist_addr    (bist_addr),
    .mbist_checker (bist_checker),
    .mbist_value   (bist_value),
    .mbist_compare (bist_compare),
    .mbist_clear   (bist_clear),
    .mbist_fail    (mbist_fail[1])
  );

  igu_mbist_collar u_collar_odd (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .wr_en         (odd_wr_en),
    .wr_addr       (odd_wr_addr),
    .wr_data       (odd_wr_data),
    .rd_en         (odd_rd_en),
    .rd_addr       (odd_rd_addr),
    .rd_data       (odd_rd_data),
    .mbist_en      (bist_en),
    .mbist_we      (bist_we),
    .mbist_re      (bist_re),
    .mbist_addr    (bist_addr),
    .mbist_checker (bist_checker),
    .mbist_value   (bist_value),
    .mbist_compare (bist_compare),
    .mbist_clear   (bist_clear),
    .mbist_fail    (mbist_fail[2])
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // The chains are stitched in the layout, which drives scan_out from the
  // last flop of each chain.
  logic scan_unused;

  assign scan_unused = scan_mode ^ (^scan_in);
  assign scan_out    = '0;

endmodule
