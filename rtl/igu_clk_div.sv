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
  logic phase_q;

  // The divider stops only in a joint reset, so the register clock keeps
  // running through a reset of either domain alone. The phase register is a
  // copy of the divider for the logic, so that the divider drives the clock
  // select alone and repair never buffers the clock path for data loads.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n && !reg_rst_n) begin
      divide_q <= 1'b0;
      phase_q  <= 1'b0;
    end else begin
      divide_q <= ~divide_q;
      phase_q  <= ~phase_q;
    end
  end

  // Clock select, whose output is the source pin of the generated register clock
  igu_clk_mux u_clk_mux (
    .clk0    (divide_q),
    .clk1    (core_clk),
    .select  (scan_mode),
    .clk_out (reg_clk)
  );

  // Forwarded clock
  assign csr_clk = reg_clk;

  // High in the core cycle that ends with a falling register clock edge
  assign reg_phase = phase_q;

endmodule
