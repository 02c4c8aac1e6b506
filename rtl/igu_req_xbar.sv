// ============================================================================
// igu_req_xbar.sv : request crossbar, bank FIFOs and bank port registers
// ============================================================================
module igu_req_xbar
  import igu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          port_rst_n,
  input  logic                          scan_en,

  input  logic [NUM_SLICES-1:0]         req_valid,
  input  logic [NUM_SLICES*37-1:0]      req_addr,
  input  logic [NUM_SLICES*SLOT_W-1:0]  req_slot,
  output logic [NUM_BANKS-1:0]          fifo_pop,

  output logic [NUM_BANKS-1:0]          bank_req_valid,
  input  logic [NUM_BANKS-1:0]          bank_req_ready,
  output logic [NUM_BANKS*ADDR_W-1:0]   bank_req_addr,
  output logic [NUM_BANKS*TAG_W-1:0]    bank_req_tag,

  input  logic [NUM_BANKS-1:0]          rsp_accept,
  output logic                          port_idle
);

  // An entry holds address bits 39:6 and the tag; bits 5:3 are the bank.
  localparam int LINE_W   = ADDR_W - 6;
  localparam int ENTRY_W  = LINE_W + TAG_W;
  localparam int DEPTH    = REQ_FIFO_DEPTH;
  localparam int PTR_W    = $clog2(DEPTH);
  localparam int OWED_W   = 12;

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0] select   [NUM_BANKS];
  logic [ENTRY_W-1:0]    incoming [NUM_SLICES];
  logic [NUM_BANKS-1:0]  write;
  logic [ENTRY_W-1:0]    write_entry [NUM_BANKS];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      incoming[s] = {req_addr[s*37+3 +: LINE_W], 3'(s), req_slot[s*SLOT_W +: SLOT_W]};
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      write[b]       = 1'b0;
      write_entry[b] = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        select[b][s]   = req_valid[s] && (req_addr[s*37 +: 3] == 3'(b));
        write[b]       = write[b] | select[b][s];
        write_entry[b] = write_entry[b] | ({ENTRY_W{select[b][s]}} & incoming[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Bank FIFOs
  // --------------------------------------------------------------------------
  logic [ENTRY_W-1:0]   fifo_q      [NUM_BANKS][DEPTH];
  logic [PTR_W-1:0]     write_ptr_q [NUM_BANKS];
  logic [PTR_W-1:0]     read_ptr_q  [NUM_BANKS];
  logic [PTR_W:0]       fill_q      [NUM_BANKS];
  logic [NUM_BANKS-1:0] pop;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!core_rst_n) begin
        write_ptr_q[b] <= '0;
        read_ptr_q[b]  <= '0;
        fill_q[b]      <= '0;
      end else begin
        if (write[b]) begin
          write_ptr_q[b] <= write_ptr_q[b] + 1'b1;
        end
        if (pop[b]) begin
          read_ptr_q[b] <= read_ptr_q[b] + 1'b1;
        end
        if (write[b] && !pop[b]) begin
          fill_q[b] <= fill_q[b] + 1'b1;
        end else if (!write[b] && pop[b]) begin
          fill_q[b] <= fill_q[b] - 1'b1;
        end
      end
    end
  end

  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
      logic               entry_clk;
      logic [ENTRY_W-1:0] entry_q;

      igu_clk_gate u_gate (
        .clk         (core_clk),
        .enable      (write[b] && write_ptr_q[b] == PTR_W'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_entry[b];
      end

      assign fifo_q[b][e] = entry_q;
    end
  end

  // --------------------------------------------------------------------------
  // Bank port registers
  // --------------------------------------------------------------------------
  // Each register holds on bank_req_ready alone. No new request is presented
  // while the core domain is in reset.
  logic [NUM_BANKS-1:0] port_valid_q;
  logic [ENTRY_W-1:0]   port_entry_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] load;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      load[b] = ~port_valid_q[b] | bank_req_ready[b];
      pop[b]  = load[b] & (fill_q[b] != '0) & core_rst_n;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!port_rst_n) begin
        port_valid_q[b] <= 1'b0;
      end else if (load[b]) begin
        port_valid_q[b] <= pop[b];
      end
    end
  end

  // The port registers stay on the ungated clock, since a clock gate's delay
  // would come out of the output budget.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (pop[b]) begin
        port_entry_q[b] <= fifo_q[b][read_ptr_q[b]];
      end
    end
  end

  assign fifo_pop = pop;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req_valid[b]              = port_valid_q[b];
      bank_req_addr[b*ADDR_W +: ADDR_W] = {port_entry_q[b][TAG_W +: LINE_W], 3'(b), 3'b000};
      bank_req_tag[b*TAG_W +: TAG_W]    = port_entry_q[b][TAG_W-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Responses owed
  // --------------------------------------------------------------------------
  // A request is owed from the cycle its port register presents it, so a
  // drain after a core reset also waits for a request not yet accepted. The
  // count takes both events one cycle late, off the path from the ready and
  // valid inputs, and a port with an increment pending is never idle.
  logic [OWED_W-1:0]    owed_q [NUM_BANKS];
  logic [NUM_BANKS-1:0] pop_q;
  logic [NUM_BANKS-1:0] accept_q;
  logic [NUM_BANKS-1:0] owed_none;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (!port_rst_n) begin
        pop_q[b]    <= 1'b0;
        accept_q[b] <= 1'b0;
        owed_q[b]   <= '0;
      end else begin
        pop_q[b]    <= pop[b];
        accept_q[b] <= rsp_accept[b];
        if (pop_q[b] && !accept_q[b]) begin
          owed_q[b] <= owed_q[b] + 1'b1;
        end else if (!pop_q[b] && accept_q[b]) begin
          owed_q[b] <= owed_q[b] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      owed_none[b] = (owed_q[b] == '0) & ~pop_q[b];
    end
  end

  assign port_idle = &owed_none;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_check
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(select[b]))
      else $error("two requests for bank %0d in one cycle", b);
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(write[b] && !pop[b] && fill_q[b] == (PTR_W+1)'(DEPTH)))
      else $error("request FIFO %0d overflow", b);
    assert property (@(posedge core_clk) disable iff (port_rst_n !== 1'b1) !(accept_q[b] && owed_q[b] == '0 && !pop_q[b]))
      else $error("response on bank port %0d, which owes none", b);
  end

endmodule
