// ============================================================================
// igu_bank_alloc.sv : wavefront allocator of banks to slices
// ============================================================================
module igu_bank_alloc
  import igu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst_n,

  input  logic [NUM_SLICES-1:0]     new_valid,
  input  logic [NUM_SLICES*3-1:0]   new_bank,
  input  logic [NUM_BANKS-1:0]      fifo_pop,

  output logic [NUM_SLICES-1:0]     grant_valid,
  output logic [NUM_SLICES*3-1:0]   grant_bank
);

  localparam int N = NUM_BANKS;

  // --------------------------------------------------------------------------
  // Entry counts and bank credits
  // --------------------------------------------------------------------------
  // Each count and credit keeps a registered non-zero flag, and both next
  // values are prepared from the registers, so the late grant and FIFO pop
  // only select among them.
  logic [ENTRY_COUNT_W-1:0] count_q      [NUM_SLICES][N];
  logic [N-1:0]             count_live_q [NUM_SLICES];
  logic [3:0]               credit_q     [N];
  logic [N-1:0]             credit_live_q;
  logic [N-1:0]             report       [NUM_SLICES];
  logic [N-1:0]             grant        [NUM_SLICES];
  logic [N-1:0]             request      [NUM_SLICES];
  logic [N-1:0]             bank_granted;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int b = 0; b < N; b++) begin
        report[s][b]  = new_valid[s] && (new_bank[s*3 +: 3] == 3'(b));
        request[s][b] = count_live_q[s][b] & credit_live_q[b];
      end
    end
  end

  // A count falls in the cycle in which its grant is decided, so a later
  // grant never counts the same entry again.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int b = 0; b < N; b++) begin
        if (!core_rst_n) begin
          count_q[s][b]      <= '0;
          count_live_q[s][b] <= 1'b0;
        end else if (grant[s][b]) begin
          if (!report[s][b]) begin
            count_q[s][b]      <= count_q[s][b] - 1'b1;
            count_live_q[s][b] <= (count_q[s][b][ENTRY_COUNT_W-1:1] != '0);
          end
        end else if (report[s][b]) begin
          count_q[s][b]      <= count_q[s][b] + 1'b1;
          count_live_q[s][b] <= 1'b1;
        end
      end
    end
  end

  // A grant takes a credit of its bank's request FIFO, and the pop of that
  // FIFO returns it.
  always_comb begin
    bank_granted = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      bank_granted = bank_granted | grant[s];
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < N; b++) begin
      if (!core_rst_n) begin
        credit_q[b]      <= 4'(REQ_FIFO_DEPTH);
        credit_live_q[b] <= 1'b1;
      end else if (bank_granted[b]) begin
        if (!fifo_pop[b]) begin
          credit_q[b]      <= credit_q[b] - 4'd1;
          credit_live_q[b] <= (credit_q[b][3:1] != 3'd0);
        end
      end else if (fifo_pop[b]) begin
        credit_q[b]      <= credit_q[b] + 4'd1;
        credit_live_q[b] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Wavefront
  // --------------------------------------------------------------------------
  // The requests are turned so that row s holds the diagonals of slice s,
  // starting at the priority diagonal. Column tokens then move from row s+1
  // to row s at each step, a fixed array of eight steps for every start.
  logic [2:0]   start_q;
  logic [2:0]   start_back;
  logic [N-1:0] diagonal_request [NUM_SLICES];
  logic [N-1:0] turned_request   [NUM_SLICES];
  logic [N-1:0] turned_grant     [NUM_SLICES];
  logic [N-1:0] diagonal_grant   [NUM_SLICES];
  logic [N:0]   row_token        [NUM_SLICES];
  logic [N:0]   column_token     [NUM_SLICES];

  assign start_back = 3'd0 - start_q;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int d = 0; d < N; d++) begin
        diagonal_request[s][d] = request[s][(s + d) % N];
      end
      turned_request[s] = 8'({diagonal_request[s], diagonal_request[s]} >> start_q);
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      row_token[s][0]    = 1'b1;
      column_token[s][0] = 1'b1;
    end
    for (int k = 0; k < N; k++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        turned_grant[s][k] = turned_request[s][k] & row_token[s][k] & column_token[s][k];
      end
      for (int s = 0; s < NUM_SLICES; s++) begin
        row_token[s][k+1]    = row_token[s][k] & ~turned_grant[s][k];
        column_token[s][k+1] = column_token[(s + 1) % NUM_SLICES][k] & ~turned_grant[(s + 1) % NUM_SLICES][k];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      diagonal_grant[s] = 8'({turned_grant[s], turned_grant[s]} >> start_back);
      for (int b = 0; b < N; b++) begin
        grant[s][b] = diagonal_grant[s][(b - s + N) % N];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_q <= '0;
    end else begin
      start_q <= start_q + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Grant registers
  // --------------------------------------------------------------------------
  logic [NUM_SLICES-1:0]   grant_valid_q;
  logic [NUM_SLICES*3-1:0] grant_bank_q;
  logic [2:0]              grant_code [NUM_SLICES];

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      grant_code[s] = '0;
      for (int b = 0; b < N; b++) begin
        grant_code[s] = grant_code[s] | ({3{grant[s][b]}} & 3'(b));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (!core_rst_n) begin
        grant_valid_q[s] <= 1'b0;
      end else begin
        grant_valid_q[s] <= (grant[s] != '0);
      end
      grant_bank_q[s*3 +: 3] <= grant_code[s];
    end
  end

  assign grant_valid = grant_valid_q;
  assign grant_bank  = grant_bank_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  for (genvar b = 0; b < N; b++) begin : gen_check_bank
    logic [NUM_SLICES-1:0] column;
    for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_column
      assign column[s] = grant[s][b];
    end
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(column))
      else $error("bank %0d granted to two slices", b);
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) !(fifo_pop[b] && !bank_granted[b] && credit_q[b] == 4'(REQ_FIFO_DEPTH)))
      else $error("bank %0d credit above the FIFO depth", b);
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : gen_check_slice
    assert property (@(posedge core_clk) disable iff (core_rst_n !== 1'b1) $onehot0(grant[s]))
      else $error("slice %0d granted two banks", s);
  end

endmodule
