// ============================================================================
// igu_addr_gen.sv : element address and reorder slot allocation
// ============================================================================
module igu_addr_gen
  import igu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic [ADDR_W-4:0] elem_base,
  input  logic [2:0]        elem_shift,

  input  logic              index_valid,
  input  logic [31:0]       index_value,
  output logic              index_pop,

  input  logic [SLOT_W:0]   head_pointer,

  output logic              push_valid,
  input  logic              push_ready,
  output logic [ADDR_W-4:0] push_addr,
  output logic [SLOT_W-1:0] push_slot,

  output logic              alloc_new_valid,
  output logic [2:0]        alloc_new_bank
);

  // --------------------------------------------------------------------------
  // Reorder slot credit
  // --------------------------------------------------------------------------
  logic [SLOT_W:0] tail_pointer;
  logic            slots_full;

  assign slots_full = (tail_pointer[SLOT_W] != head_pointer[SLOT_W])
                    & (tail_pointer[SLOT_W-1:0] == head_pointer[SLOT_W-1:0]);

  // --------------------------------------------------------------------------
  // Pipeline handshake
  // --------------------------------------------------------------------------
  logic offset_valid;
  logic offset_ready;
  logic address_ready;

  assign address_ready = !push_valid | push_ready;
  assign offset_ready  = !offset_valid | address_ready;
  assign index_pop     = index_valid & offset_ready & !slots_full;

  // --------------------------------------------------------------------------
  // Stage 1: scaled index and slot
  // --------------------------------------------------------------------------
  logic [ADDR_W-4:0] scaled;
  logic [ADDR_W-4:0] offset;
  logic [SLOT_W-1:0] offset_slot;

  assign scaled = (ADDR_W-3)'(({8'd0, index_value} << elem_shift) >> 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      tail_pointer <= '0;
    end else begin
      if (offset_ready) begin
        offset_valid <= index_pop;
      end
      if (index_pop) begin
        tail_pointer <= tail_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (index_pop) begin
      offset      <= scaled;
      offset_slot <= tail_pointer[SLOT_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: element address
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (address_ready) begin
      push_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (address_ready && offset_valid) begin
      push_addr <= elem_base + offset;
      push_slot <= offset_slot;
    end
  end

  // --------------------------------------------------------------------------
  // New-entry report
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_new_valid <= 1'b0;
      alloc_new_bank  <= '0;
    end else begin
      alloc_new_valid <= push_valid & push_ready;
      if (push_valid && push_ready) begin
        alloc_new_bank <= push_addr[2:0];
      end
    end
  end

endmodule
