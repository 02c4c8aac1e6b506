// ============================================================================
// igu_idx_arb.sv : index read port arbiter and beat router
// ============================================================================
module igu_idx_arb
  import igu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       port_rst_n,
  input  logic                       discard,
  input  logic                       scan_en,

  input  logic [NUM_SLICES-1:0]      fetch_valid,
  input  logic [NUM_SLICES*35-1:0]   fetch_addr,
  output logic [NUM_SLICES-1:0]      fetch_credit,
  output logic [NUM_SLICES-1:0]      beat_valid,
  output logic [BEAT_W-1:0]          beat_data,
  output logic                       beat_error,
  input  logic [NUM_SLICES-1:0]      beat_credit,

  output logic                       idx_arvalid,
  input  logic                       idx_arready,
  output logic [ADDR_W-1:0]          idx_araddr,
  output logic [2:0]                 idx_arid,
  input  logic                       idx_rvalid,
  output logic                       idx_rready,
  input  logic [BEAT_W-1:0]          idx_rdata,
  input  logic [2:0]                 idx_rid,
  input  logic [1:0]                 idx_rresp,

  output logic                       port_idle
);

  // --------------------------------------------------------------------------
  // Fetch request entries, two a slice, head in entry 0
  // --------------------------------------------------------------------------
  logic [34:0]           head_addr_q [NUM_SLICES];
  logic [NUM_SLICES-1:0] head_valid_q;
  logic [NUM_SLICES-1:0] tail_valid_q;
  logic [NUM_SLICES-1:0] pop;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        head_valid_q[s] <= 1'b0;
        tail_valid_q[s] <= 1'b0;
      end else if (pop[s]) begin
        head_valid_q[s] <= tail_valid_q[s] | fetch_valid[s];
        tail_valid_q[s] <= tail_valid_q[s] & fetch_valid[s];
      end else if (fetch_valid[s]) begin
        head_valid_q[s] <= 1'b1;
        tail_valid_q[s] <= head_valid_q[s];
      end
    end
  end

  // The tail takes every request; the head takes the tail or the request
  // when it moves up or is empty.
  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_entry
    logic        head_clk;
    logic        tail_clk;
    logic [34:0] head_q;
    logic [34:0] tail_q;

    igu_clk_gate u_head_gate (
      .clk         (core_clk),
      .enable      (pop[s] | (fetch_valid[s] & ~head_valid_q[s])),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    igu_clk_gate u_tail_gate (
      .clk         (core_clk),
      .enable      (fetch_valid[s]),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
      head_q <= (pop[s] && tail_valid_q[s]) ? tail_q : fetch_addr[s*35 +: 35];
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= fetch_addr[s*35 +: 35];
    end

    assign head_addr_q[s] = head_q;
  end

  // --------------------------------------------------------------------------
  // Round-robin issue
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] request;
  logic [NUM_SLICES-1:0] after_last_q;
  logic [NUM_SLICES-1:0] request_high;
  logic [NUM_SLICES-1:0] grant;
  logic [2:0]            grant_slice;
  logic [34:0]           grant_addr;
  logic                  grant_any;
  logic                  ar_load;
  logic                  ar_present;

  // Read spacing
  // A slice gets one read every four cycles, the rate at which its staging
  // buffer empties, so that its beats never hold the shared channel.
  logic [1:0]            spacing_q [NUM_SLICES];
  logic [NUM_SLICES-1:0] spaced;

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        spacing_q[s] <= 2'd0;
      end else if (pop[s]) begin
        spacing_q[s] <= 2'd3;
      end else if (spacing_q[s] != 2'd0) begin
        spacing_q[s] <= spacing_q[s] - 2'd1;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      spaced[s] = (spacing_q[s] == 2'd0);
    end
  end

  assign request      = head_valid_q & spaced & {NUM_SLICES{core_rst_n}};
  assign request_high = request & after_last_q;

  always_comb begin
    grant = '0;
    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
      if (request[s]) begin
        grant = '0;
        grant[s] = 1'b1;
      end
    end
    if (request_high != '0) begin
      grant = '0;
      for (int s = NUM_SLICES - 1; s >= 0; s--) begin
        if (request_high[s]) begin
          grant = '0;
          grant[s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant_slice = '0;
    grant_addr  = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      grant_slice = grant_slice | ({3{grant[s]}} & 3'(s));
      grant_addr  = grant_addr | ({35{grant[s]}} & head_addr_q[s]);
    end
  end

  assign grant_any = (request != '0);

  // The address register holds on idx_arready alone.
  logic        arvalid_q;
  logic [34:0] araddr_q;
  logic [2:0]  arid_q;

  assign ar_load = ~arvalid_q | idx_arready;
  assign pop     = grant & {NUM_SLICES{ar_load}};

  assign ar_present = ar_load & grant_any;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      after_last_q <= '1;
      fetch_credit <= '0;
    end else begin
      fetch_credit <= pop;
      if (ar_present) begin
        for (int s = 0; s < NUM_SLICES; s++) begin
          after_last_q[s] <= (s > int'(grant_slice));
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      arvalid_q <= 1'b0;
    end else if (ar_load) begin
      arvalid_q <= grant_any;
    end
  end

  // On the ungated clock, like every port register
  always_ff @(posedge core_clk) begin
    if (ar_present) begin
      araddr_q <= grant_addr;
      arid_q   <= grant_slice;
    end
  end

  assign idx_arvalid = arvalid_q;
  assign idx_araddr  = {araddr_q, 5'b0};
  assign idx_arid    = arid_q;

  // --------------------------------------------------------------------------
  // Read data skid buffer
  // --------------------------------------------------------------------------
  logic [BEAT_W-1:0] skid_data_q  [2];
  logic [2:0]        skid_id_q    [2];
  logic [1:0]        skid_error_q;
  logic [1:0]        skid_count_q;
  logic              skid_write_q;
  logic              skid_read_q;
  logic              rready_q;

  logic              r_fire;
  logic              r_store;
  logic              head_present;
  logic [2:0]        head_id;
  logic              route;
  logic [1:0]        skid_count_next;

  assign r_fire       = idx_rvalid & rready_q;
  assign r_store      = r_fire & ~discard;
  assign head_present = (skid_count_q != 2'd0);
  assign head_id      = skid_id_q[skid_read_q];

  always_comb begin
    skid_count_next = skid_count_q;
    if (discard) begin
      skid_count_next = 2'd0;
    end else begin
      if (r_store && !route) begin
        skid_count_next = skid_count_q + 2'd1;
      end
      if (route && !r_store) begin
        skid_count_next = skid_count_q - 2'd1;
      end
    end
  end

  // Ready is registered, so it is high only while an entry stays free for
  // the beat that may arrive in the next cycle.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      skid_count_q <= '0;
      skid_write_q <= 1'b0;
      skid_read_q  <= 1'b0;
      rready_q     <= 1'b0;
    end else begin
      skid_count_q <= skid_count_next;
      rready_q     <= (skid_count_next != 2'd2);
      if (discard) begin
        skid_write_q <= 1'b0;
        skid_read_q  <= 1'b0;
      end else begin
        if (r_store) begin
          skid_write_q <= ~skid_write_q;
        end
        if (route) begin
          skid_read_q <= ~skid_read_q;
        end
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic              skid_clk;
    logic [BEAT_W-1:0] data_q;
    logic [2:0]        id_q;
    logic              error_q;

    igu_clk_gate u_gate (
      .clk         (core_clk),
      .enable      (r_store && skid_write_q == 1'(e)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data_q  <= idx_rdata;
      id_q    <= idx_rid;
      error_q <= (idx_rresp != 2'b00);
    end

    assign skid_data_q[e]  = data_q;
    assign skid_id_q[e]    = id_q;
    assign skid_error_q[e] = error_q;
  end

  assign idx_rready = rready_q;

  // --------------------------------------------------------------------------
  // Beat routing against the slices' staging credits
  // --------------------------------------------------------------------------
  logic [1:0]            beat_credits_q [NUM_SLICES];
  logic [NUM_SLICES-1:0] credit_free;
  logic [NUM_SLICES-1:0] route_to;
  logic [NUM_SLICES-1:0] beat_valid_q;
  logic [BEAT_W-1:0]     beat_data_q;
  logic                  beat_error_q;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_free[s] = (beat_credits_q[s] != 2'd0);
    end
  end

  assign route = head_present & credit_free[head_id] & ~discard;

  always_comb begin
    route_to = '0;
    route_to[head_id] = route;
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        beat_credits_q[s] <= 2'(BEAT_CREDITS);
      end else if (route_to[s] && !beat_credit[s]) begin
        beat_credits_q[s] <= beat_credits_q[s] - 2'd1;
      end else if (!route_to[s] && beat_credit[s]) begin
        beat_credits_q[s] <= beat_credits_q[s] + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid_q <= '0;
    end else begin
      beat_valid_q <= route_to;
    end
  end

  logic beat_clk;

  igu_clk_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (route),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data_q  <= skid_data_q[skid_read_q];
    beat_error_q <= skid_error_q[skid_read_q];
  end

  assign beat_valid = beat_valid_q;
  assign beat_data  = beat_data_q;
  assign beat_error = beat_error_q;

  // --------------------------------------------------------------------------
  // Reads owed, for the drain after a core reset
  // --------------------------------------------------------------------------
  // A read is owed from the cycle the address register presents it, so the
  // drain also waits for an address not yet accepted. The count takes both
  // events one cycle late, and an increment pending keeps the port busy.
  logic [7:0] owed_q;
  logic       ar_present_q;
  logic       r_fire_q;

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      ar_present_q <= 1'b0;
      r_fire_q     <= 1'b0;
      owed_q       <= '0;
    end else begin
      ar_present_q <= ar_present;
      r_fire_q     <= r_fire;
      if (ar_present_q && !r_fire_q) begin
        owed_q <= owed_q + 8'd1;
      end else if (!ar_present_q && r_fire_q) begin
        owed_q <= owed_q - 8'd1;
      end
    end
  end

  assign port_idle = (owed_q == 8'd0) & ~ar_present_q;

  assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1) !(r_fire_q && owed_q == 8'd0 && !ar_present_q))
    else $error("index beat with no read owed");

endmodule
