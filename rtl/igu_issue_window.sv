// ============================================================================
// igu_issue_window.sv : age-ordered issue window, one-cycle select
// ============================================================================
module igu_issue_window
  import igu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              push_valid,
  output logic              push_ready,
  input  logic [ADDR_W-4:0] push_addr,
  input  logic [SLOT_W-1:0] push_slot,

  input  logic              grant_valid,
  input  logic [2:0]        grant_bank,

  output logic              req_valid,
  output logic [ADDR_W-4:0] req_addr,
  output logic [SLOT_W-1:0] req_slot
);

  localparam int DEPTH   = WINDOW_DEPTH;
  localparam int LEVELS  = $clog2(DEPTH);
  localparam int ENTRY_W = (ADDR_W - 3) + SLOT_W;

  // Entry 0 is the oldest. The valid bits form a thermometer code, and the
  // entry bank is address bits 5:3, the low three bits of the stored address.
  logic [ENTRY_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]   valid;
  logic [ENTRY_W-1:0] push_entry;

  assign push_entry = {push_addr, push_slot};
  assign push_ready = !valid[DEPTH-1];

  // --------------------------------------------------------------------------
  // Bank match
  // --------------------------------------------------------------------------
  logic [DEPTH-1:0] match;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = grant_valid & valid[i] & (entry[i][SLOT_W +: 3] == grant_bank);
    end
  end

  // --------------------------------------------------------------------------
  // Oldest-first pick
  // --------------------------------------------------------------------------
  // A parallel prefix OR gives, for each entry, whether a match lies at or
  // below it. The same vector marks the entries that close up behind the
  // picked one, so the pick and the removal share one log-depth tree.
  logic [DEPTH-1:0] below;
  logic [DEPTH-1:0] pick;

  always_comb begin
    below = match;
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
  end

  assign pick = match & ~(below << 1);

  // --------------------------------------------------------------------------
  // Request register
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0] picked;

  always_comb begin
    for (int bit_index = 0; bit_index < ENTRY_W; bit_index++) begin
      logic [DEPTH-1:0] column;
      for (int i = 0; i < DEPTH; i++) begin
        column[i] = pick[i] & entry[i][bit_index];
      end
      picked[bit_index] = |column;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_addr  <= '0;
      req_slot  <= '0;
    end else begin
      req_valid <= |match;
      if (grant_valid) begin
        req_addr <= picked[SLOT_W +: ADDR_W-3];
        req_slot <= picked[SLOT_W-1:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Collapse and insert
  // --------------------------------------------------------------------------
  // Entries at or above the pick take their upper neighbour. A new entry goes
  // to the first free position, or one lower when an entry leaves below it.
  // The clock enable leaves out the choice between the two, which sits on the
  // select path; a first free entry clocked in vain stays invalid.
  logic             push_fire;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] first_free;
  logic [DEPTH-1:0] first_free_above;
  logic [DEPTH-1:0] load_new;
  logic [DEPTH-1:0] entry_enable;

  assign push_fire        = push_valid & push_ready;
  assign valid_above      = valid >> 1;
  assign first_free       = ~valid & {valid[DEPTH-2:0], 1'b1};
  assign first_free_above = first_free >> 1;
  assign load_new         = {DEPTH{push_fire}} & ((below & first_free_above) | (~below & first_free));
  assign entry_enable     = (below & valid) | ({DEPTH{push_fire}} & first_free);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] stored;
    logic [ENTRY_W-1:0] upper;

    if (i == DEPTH - 1) begin : g_top
      assign upper = push_entry;
    end else begin : g_inner
      assign upper = entry[i+1];
    end

    igu_clk_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_new[i] ? push_entry : upper;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= load_new | (below & valid_above) | (~below & valid);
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

  grant_finds_an_entry : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    grant_valid |-> (|match));

  valid_is_thermometer : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ((valid + 1'b1) & valid) == '0);

endmodule
