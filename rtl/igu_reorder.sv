// ============================================================================
// igu_reorder.sv : reorder buffer and in-order element drain
// ============================================================================
module igu_reorder
  import igu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              rsp_valid,
  input  logic [SLOT_W-1:0] rsp_slot,
  input  logic [DATA_W-1:0] rsp_data,

  output logic [SLOT_W:0]   head_pointer,
  output logic [SLOT_W-1:0] rsp_head_slot,

  output logic              even_wr_en,
  output logic [6:0]        even_wr_addr,
  output logic [DATA_W-1:0] even_wr_data,
  output logic              even_rd_en,
  output logic [6:0]        even_rd_addr,
  input  logic [DATA_W-1:0] even_rd_data,

  output logic              odd_wr_en,
  output logic [6:0]        odd_wr_addr,
  output logic [DATA_W-1:0] odd_wr_data,
  output logic              odd_rd_en,
  output logic [6:0]        odd_rd_addr,
  input  logic [DATA_W-1:0] odd_rd_data,

  output logic              elem_valid,
  input  logic              elem_ready,
  output logic [DATA_W-1:0] elem_data,
  output logic              elem_taken
);

  localparam int SKID_PTR_W = $clog2(DRAIN_SKID);
  localparam int SKID_CNT_W = $clog2(DRAIN_SKID + 1);
  localparam int HELD_W     = $clog2(DRAIN_SKID + 3);

  localparam logic [SKID_PTR_W-1:0] SKID_LAST = SKID_PTR_W'(DRAIN_SKID - 1);

  // --------------------------------------------------------------------------
  // Response write
  // --------------------------------------------------------------------------
  assign even_wr_en   = rsp_valid & !rsp_slot[0];
  assign odd_wr_en    = rsp_valid & rsp_slot[0];
  assign even_wr_addr = rsp_slot[SLOT_W-1:1];
  assign odd_wr_addr  = rsp_slot[SLOT_W-1:1];
  assign even_wr_data = rsp_data;
  assign odd_wr_data  = rsp_data;

  // --------------------------------------------------------------------------
  // Valid map
  // --------------------------------------------------------------------------
  logic [REORDER_SLOTS-1:0] slot_valid;
  logic [REORDER_SLOTS-1:0] slot_set;
  logic [REORDER_SLOTS-1:0] slot_clear;
  logic                     head_valid;
  logic                     drain_read;

  assign slot_set   = REORDER_SLOTS'(rsp_valid) << rsp_slot;
  assign slot_clear = REORDER_SLOTS'(drain_read) << head_pointer[SLOT_W-1:0];
  assign head_valid = slot_valid[head_pointer[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_clear) | slot_set;
    end
  end

  // --------------------------------------------------------------------------
  // Head read
  // --------------------------------------------------------------------------
  // The room check counts the output register, the skid entries and the read
  // in flight from the registers alone. It never sees elem_ready, which
  // arrives late in the cycle.
  logic                  read_inflight;
  logic                  read_odd;
  logic [SKID_CNT_W-1:0] skid_count;
  logic [HELD_W-1:0]     drain_held;
  logic [SLOT_W:0]       head_next;

  assign drain_held = HELD_W'(elem_valid) + HELD_W'(skid_count) + HELD_W'(read_inflight);
  assign drain_read = head_valid & (drain_held <= HELD_W'(DRAIN_SKID));
  assign head_next  = head_pointer + (SLOT_W+1)'(drain_read);

  assign even_rd_en   = drain_read & !head_pointer[0];
  assign odd_rd_en    = drain_read & head_pointer[0];
  assign even_rd_addr = head_pointer[SLOT_W-1:1];
  assign odd_rd_addr  = head_pointer[SLOT_W-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pointer  <= '0;
      rsp_head_slot <= '0;
      read_inflight <= 1'b0;
      read_odd      <= 1'b0;
    end else begin
      head_pointer  <= head_next;
      rsp_head_slot <= head_next[SLOT_W-1:0];
      read_inflight <= drain_read;
      read_odd      <= head_pointer[0];
    end
  end

  // --------------------------------------------------------------------------
  // Head mux and skid buffer
  // --------------------------------------------------------------------------
  // Read data is written into the skid entry at the write pointer whenever it
  // lands, and the pointer moves only if the output register did not take it.
  // The entry load then does not wait for elem_ready.
  logic [DATA_W-1:0]     read_data;
  logic [DATA_W-1:0]     skid_data [DRAIN_SKID];
  logic [DATA_W-1:0]     skid_head;
  logic [SKID_PTR_W-1:0] skid_write_ptr;
  logic [SKID_PTR_W-1:0] skid_read_ptr;
  logic                  skid_empty;
  logic                  out_load;
  logic                  out_bypass;
  logic                  skid_push;
  logic                  skid_pop;

  assign read_data  = read_odd ? odd_rd_data : even_rd_data;
  assign skid_empty = (skid_count == '0);
  assign out_load   = elem_ready | !elem_valid;
  assign out_bypass = out_load & skid_empty;
  assign skid_push  = read_inflight & !out_bypass;
  assign skid_pop   = out_load & !skid_empty;

  for (genvar entry = 0; entry < DRAIN_SKID; entry++) begin : g_skid
    logic              entry_clk;
    logic [DATA_W-1:0] stored;

    igu_clk_gate u_skid_gate (
      .clk         (clk),
      .enable      (read_inflight & (skid_write_ptr == SKID_PTR_W'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= read_data;
    end

    assign skid_data[entry] = stored;
  end

  always_comb begin
    skid_head = '0;
    for (int entry = 0; entry < DRAIN_SKID; entry++) begin
      if (skid_read_ptr == SKID_PTR_W'(entry)) begin
        skid_head = skid_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= '0;
      skid_read_ptr  <= '0;
      skid_count     <= '0;
    end else begin
      if (skid_push) begin
        skid_write_ptr <= (skid_write_ptr == SKID_LAST) ? '0 : skid_write_ptr + 1'b1;
      end
      if (skid_pop) begin
        skid_read_ptr <= (skid_read_ptr == SKID_LAST) ? '0 : skid_read_ptr + 1'b1;
      end
      skid_count <= skid_count + SKID_CNT_W'(skid_push) - SKID_CNT_W'(skid_pop);
    end
  end

  // --------------------------------------------------------------------------
  // East output register
  // --------------------------------------------------------------------------
  // elem_ready drives this enable straight from the port.
  logic out_has_data;

  assign out_has_data = !skid_empty | read_inflight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
      elem_data  <= '0;
      elem_taken <= 1'b0;
    end else begin
      elem_taken <= elem_valid & elem_ready;
      if (out_load) begin
        elem_valid <= out_has_data;
      end
      if (out_load && out_has_data) begin
        elem_data <= skid_empty ? read_data : skid_head;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The reset reaches this unit through registers that start in any state,
  // so the checks wait until it has been seen low once.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  response_slot_is_free : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    rsp_valid |-> !slot_valid[rsp_slot]);

  skid_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    read_inflight |-> (skid_count < SKID_CNT_W'(DRAIN_SKID)));

endmodule
