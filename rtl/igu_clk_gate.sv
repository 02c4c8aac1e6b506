// ============================================================================
// igu_clk_gate.sv : wrapper of the kit's integrated clock gate
// ============================================================================
// The test enable is scan_en, not scan_mode, so that capture cycles follow the
// functional enable and scan observes it.
module igu_clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
