// ============================================================================
// igu_clk_mux.sv : glitch-safe structure of the register clock select
// ============================================================================
// The select is built from the kit's NAND gates so that case analysis on the
// select stops the unused leg. A complex gate from synthesis lets the core
// clock reach the register clock in the functional modes, which adds that
// leg's latency to the register clock and times a false gating check.
module igu_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;
  logic leg0_n;
  logic leg1_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  NAND2x1_ASAP7_75t_R u_leg0 (
    .A (clk0),
    .B (select_n),
    .Y (leg0_n)
  );

  NAND2x1_ASAP7_75t_R u_leg1 (
    .A (clk1),
    .B (select),
    .Y (leg1_n)
  );

  NAND2x2_ASAP7_75t_R u_out (
    .A (leg0_n),
    .B (leg1_n),
    .Y (clk_out)
  );

endmodule
