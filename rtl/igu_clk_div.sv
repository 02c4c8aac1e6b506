// ============================================================================
// igu_clk_div.sv : register clock divider with scan bypass
// ============================================================================
module igu_clk_div (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic reg_rst_n,
  input  logic scan_mode,
  output logic reg_clk,
  output logic csr_clk,
  output logic reg_phase
);

  logic divide_q;

  // The divider stops only in a joint reset, so the register clock keeps
  // running through a reset of either domain alone.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !reg_rst_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
    end
  end

  // Clock select, the source pin of the generated register clock
  assign reg_clk = scan_mode ? core_clk : divide_q;

  // Forwarded clock
  assign csr_clk = reg_clk;

  // High in the core cycle that ends with a falling register clock edge
  assign reg_phase = divide_q;

endmodule
