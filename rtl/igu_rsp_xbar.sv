// ============================================================================
// igu_rsp_xbar.sv : response skid buffers and per-slice arbiters
// ============================================================================
module igu_rsp_xbar
  import igu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,
  input  logic                          discard,

  input  logic [NUM_BANKS-1:0]          bank_rsp_valid,
  output logic [NUM_BANKS-1:0]          bank_rsp_ready,
  input  logic [NUM_BANKS*DATA_W-1:0]   bank_rsp_data,
  input  logic [NUM_BANKS*TAG_W-1:0]    bank_rsp_tag,

  input  logic [NUM_SLICES*SLOT_W-1:0]  head_slot,

  output logic [NUM_SLICES-1:0]         rsp_valid,
  output logic [NUM_SLICES*SLOT_W-1:0]  rsp_slot,
  output logic [NUM_SLICES*DATA_W-1:0]  rsp_data,
  output logic [NUM_BANKS-1:0]          rsp_accept
);

  function automatic logic is_head(input logic [TAG_W-1:0] tag,
                                   input logic [NUM_SLICES*SLOT_W-1:0] heads);
    return tag[SLOT_W-1:0] == heads[tag[TAG_W-1:SLOT_W]*SLOT_W +: SLOT_W];
  endfunction

  // Entries keep their slice as a one-hot field, decoded at the pins, so the
  // arbiters need no compare and the head lookup is a single AND-OR.
  function automatic logic is_head_of(input logic [SLOT_W-1:0] slot,
                                      input logic [NUM_SLICES-1:0] slice,
                                      input logic [NUM_SLICES*SLOT_W-1:0] heads);
    logic [SLOT_W-1:0] head;
    head = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      head = head | ({SLOT_W{slice[s]}} & heads[s*SLOT_W +: SLOT_W]);
    end
    return slot == head;
  endfunction

  // --------------------------------------------------------------------------
  // Port entries: two skid entries and one kept for a head response
  // --------------------------------------------------------------------------
  logic [1:0]            skid_valid_q [NUM_BANKS];
  logic [DATA_W-1:0]     skid_data_q  [NUM_BANKS][2];
  logic [SLOT_W-1:0]     skid_slot_q  [NUM_BANKS][2];
  logic [NUM_SLICES-1:0] skid_slice_q [NUM_BANKS][2];
  logic [NUM_BANKS-1:0]  skid_older_q;
  logic [NUM_BANKS-1:0]  kept_valid_q;
  logic [DATA_W-1:0]     kept_data_q  [NUM_BANKS];
  logic [SLOT_W-1:0]     kept_slot_q  [NUM_BANKS];
  logic [NUM_SLICES-1:0] kept_slice_q [NUM_BANKS];
  logic [NUM_BANKS-1:0]  ready_q;
  logic [NUM_BANKS-1:0]  kept_mode_q;
  logic [NUM_BANKS-1:0]  sample_valid_q;
  logic [TAG_W-1:0]      sample_tag_q [NUM_BANKS];

  // --------------------------------------------------------------------------
  // Port presentation
  // --------------------------------------------------------------------------
  // Each port offers one entry a cycle: the kept entry, else a skid entry
  // for a head slot, else the older skid entry.
  logic [1:0]            skid_head    [NUM_BANKS];
  logic [2:0]            offer_pick   [NUM_BANKS];
  logic [NUM_BANKS-1:0]  offer_head;
  logic [SLOT_W-1:0]     offer_slot   [NUM_BANKS];
  logic [NUM_SLICES-1:0] offer_slice  [NUM_BANKS];
  logic [DATA_W-1:0]     offer_data   [NUM_BANKS];

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int e = 0; e < 2; e++) begin
        skid_head[b][e] = skid_valid_q[b][e] && is_head_of(skid_slot_q[b][e], skid_slice_q[b][e], head_slot);
      end
      offer_pick[b] = 3'b000;
      if (kept_valid_q[b]) begin
        offer_pick[b] = 3'b100;
      end else if (skid_head[b][0]) begin
        offer_pick[b] = 3'b001;
      end else if (skid_head[b][1]) begin
        offer_pick[b] = 3'b010;
      end else if (skid_valid_q[b] == 2'b11) begin
        offer_pick[b] = skid_older_q[b] ? 3'b010 : 3'b001;
      end else begin
        offer_pick[b] = {1'b0, skid_valid_q[b]};
      end
      offer_head[b]  = kept_valid_q[b] | (skid_head[b] != 2'b00);
      offer_slot[b]  = ({SLOT_W{offer_pick[b][0]}} & skid_slot_q[b][0])
                     | ({SLOT_W{offer_pick[b][1]}} & skid_slot_q[b][1])
                     | ({SLOT_W{offer_pick[b][2]}} & kept_slot_q[b]);
      offer_slice[b] = ({NUM_SLICES{offer_pick[b][0]}} & skid_slice_q[b][0])
                     | ({NUM_SLICES{offer_pick[b][1]}} & skid_slice_q[b][1])
                     | ({NUM_SLICES{offer_pick[b][2]}} & kept_slice_q[b]);
      offer_data[b]  = ({DATA_W{offer_pick[b][0]}} & skid_data_q[b][0])
                     | ({DATA_W{offer_pick[b][1]}} & skid_data_q[b][1])
                     | ({DATA_W{offer_pick[b][2]}} & kept_data_q[b]);
    end
  end

  // --------------------------------------------------------------------------
  // Slice arbiters
  // --------------------------------------------------------------------------
  // A head response goes first, the rest round robin over the ports.
  logic [NUM_BANKS-1:0] candidate      [NUM_SLICES];
  logic [NUM_BANKS-1:0] head_candidate [NUM_SLICES];
  logic [NUM_BANKS-1:0] after_last_q   [NUM_SLICES];
  logic [NUM_BANKS-1:0] candidate_high [NUM_SLICES];
  logic [NUM_BANKS-1:0] rotate_win     [NUM_SLICES];
  logic [NUM_BANKS-1:0] win            [NUM_SLICES];
  logic [NUM_BANKS-1:0] port_won;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        candidate[s][b]      = offer_slice[b][s] && !discard;
        head_candidate[s][b] = candidate[s][b] && offer_head[b];
      end
      candidate_high[s] = candidate[s] & after_last_q[s];
      rotate_win[s] = '0;
      for (int b = NUM_BANKS - 1; b >= 0; b--) begin
        if (candidate[s][b]) begin
          rotate_win[s] = '0;
          rotate_win[s][b] = 1'b1;
        end
      end
      if (candidate_high[s] != '0) begin
        rotate_win[s] = '0;
        for (int b = NUM_BANKS - 1; b >= 0; b--) begin
          if (candidate_high[s][b]) begin
            rotate_win[s] = '0;
            rotate_win[s][b] = 1'b1;
          end
        end
      end
      win[s] = (head_candidate[s] != '0) ? head_candidate[s] : rotate_win[s];
    end
    port_won = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      port_won = port_won | win[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        after_last_q[s] <= '1;
      end else if (win[s] != '0) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          after_last_q[s][b] <= 1'b0;
          for (int w = 0; w < b; w++) begin
            if (win[s][w]) begin
              after_last_q[s][b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice output registers
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] rsp_valid_q;
  logic [SLOT_W-1:0]     rsp_slot_q [NUM_SLICES];
  logic [DATA_W-1:0]     rsp_data_q [NUM_SLICES];
  logic [SLOT_W-1:0]     win_slot   [NUM_SLICES];
  logic [DATA_W-1:0]     win_data   [NUM_SLICES];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      win_slot[s] = '0;
      win_data[s] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        win_slot[s] = win_slot[s] | ({SLOT_W{win[s][b]}} & offer_slot[b]);
        win_data[s] = win_data[s] | ({DATA_W{win[s][b]}} & offer_data[b]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        rsp_valid_q[s] <= 1'b0;
      end else begin
        rsp_valid_q[s] <= (win[s] != '0);
      end
      rsp_slot_q[s] <= win_slot[s];
      rsp_data_q[s] <= win_data[s];
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      rsp_valid[s]                  = rsp_valid_q[s];
      rsp_slot[s*SLOT_W +: SLOT_W]  = rsp_slot_q[s];
      rsp_data[s*DATA_W +: DATA_W]  = rsp_data_q[s];
    end
  end

  // --------------------------------------------------------------------------
  // Port entry update
  // --------------------------------------------------------------------------
  logic [NUM_BANKS-1:0] accept;
  logic [NUM_BANKS-1:0] store_skid;
  logic [NUM_BANKS-1:0] store_kept;
  logic [NUM_BANKS-1:0] store_index;
  logic [1:0]           leave_skid      [NUM_BANKS];
  logic [NUM_BANKS-1:0] leave_kept;
  logic [1:0]           skid_valid_next [NUM_BANKS];
  logic [NUM_BANKS-1:0] kept_valid_next;
  logic [NUM_BANKS-1:0] older_next;
  logic [NUM_BANKS-1:0] skid_room_next;
  logic [NUM_BANKS-1:0] head_waits;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      accept[b]      = bank_rsp_valid[b] & ready_q[b];
      store_kept[b]  = accept[b] & ~discard & kept_mode_q[b];
      store_skid[b]  = accept[b] & ~discard & ~kept_mode_q[b];
      store_index[b] = skid_valid_q[b][0];
      leave_skid[b]  = offer_pick[b][1:0] & {2{port_won[b]}};
      leave_kept[b]  = offer_pick[b][2] & port_won[b];

      for (int e = 0; e < 2; e++) begin
        skid_valid_next[b][e] = ~discard & ((skid_valid_q[b][e] & ~leave_skid[b][e])
                                          | (store_skid[b] & (store_index[b] == 1'(e))));
      end
      kept_valid_next[b] = ~discard & ((kept_valid_q[b] & ~leave_kept[b]) | store_kept[b]);

      if (skid_valid_next[b] == 2'b11) begin
        older_next[b] = store_skid[b] ? ~store_index[b] : skid_older_q[b];
      end else begin
        older_next[b] = skid_valid_next[b][1];
      end

      // A response that waited with ready low and answers its slice's head
      // slot is taken into the kept entry, once the skid entries are full.
      skid_room_next[b] = (skid_valid_next[b] != 2'b11);
      head_waits[b]     = sample_valid_q[b] & ~ready_q[b] & ~kept_valid_next[b]
                        & is_head(sample_tag_q[b], head_slot);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!port_rst_n) begin
        skid_valid_q[b]   <= '0;
        skid_older_q[b]   <= 1'b0;
        kept_valid_q[b]   <= 1'b0;
        ready_q[b]        <= 1'b0;
        kept_mode_q[b]    <= 1'b0;
        sample_valid_q[b] <= 1'b0;
      end else begin
        skid_valid_q[b]   <= skid_valid_next[b];
        skid_older_q[b]   <= older_next[b];
        kept_valid_q[b]   <= kept_valid_next[b];
        ready_q[b]        <= discard | skid_room_next[b] | head_waits[b];
        kept_mode_q[b]    <= ~discard & ~skid_room_next[b] & head_waits[b];
        sample_valid_q[b] <= bank_rsp_valid[b] & ~ready_q[b] & ~discard;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      sample_tag_q[b] <= bank_rsp_tag[b*TAG_W +: TAG_W];
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_store
    logic [NUM_SLICES-1:0] pin_slice;

    always_comb begin
      pin_slice = '0;
      pin_slice[bank_rsp_tag[b*TAG_W + SLOT_W +: 3]] = 1'b1;
    end

    for (genvar e = 0; e < 2; e++) begin : gen_skid
      logic                  skid_clk;
      logic [DATA_W-1:0]     data_q;
      logic [SLOT_W-1:0]     slot_q;
      logic [NUM_SLICES-1:0] slice_q;

      igu_clk_gate u_gate (
        .clk         (core_clk),
        .enable      (store_skid[b] && store_index[b] == 1'(e)),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        data_q  <= bank_rsp_data[b*DATA_W +: DATA_W];
        slot_q  <= bank_rsp_tag[b*TAG_W +: SLOT_W];
        slice_q <= pin_slice;
      end

      assign skid_data_q[b][e]  = data_q;
      assign skid_slot_q[b][e]  = slot_q;
      assign skid_slice_q[b][e] = slice_q;
    end

    logic                  kept_clk;
    logic [DATA_W-1:0]     kept_data;
    logic [SLOT_W-1:0]     kept_slot;
    logic [NUM_SLICES-1:0] kept_slice;

    igu_clk_gate u_kept_gate (
      .clk         (core_clk),
      .enable      (store_kept[b]),
      .test_enable (scan_en),
      .gated_clk   (kept_clk)
    );

    always_ff @(posedge kept_clk) begin
      kept_data  <= bank_rsp_data[b*DATA_W +: DATA_W];
      kept_slot  <= bank_rsp_tag[b*TAG_W +: SLOT_W];
      kept_slice <= pin_slice;
    end

    assign kept_data_q[b]  = kept_data;
    assign kept_slot_q[b]  = kept_slot;
    assign kept_slice_q[b] = kept_slice;
  end

  assign bank_rsp_ready = ready_q;
  assign rsp_accept     = accept;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check_port
    assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1)
                     !(store_skid[b] && skid_valid_q[b] == 2'b11))
      else $error("skid entries of bank port %0d overflow", b);
    assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1)
                     !(store_kept[b] && kept_valid_q[b]))
      else $error("kept entry of bank port %0d overflows", b);
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_check_slice
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(head_candidate[s]))
      else $error("two head responses for slice %0d", s);
  end

endmodule
