// ============================================================================
// igu_tap_driver.sv : IEEE 1149.1 TAP driver and TDO check
// ============================================================================
module igu_tap_driver (
  input  logic tap_tck,
  input  logic tap_trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  import igu_tb_pkg::*;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  bit         checks_on = 0;
  longint     tck_edges = 0;

  initial begin
    tap_tms = 1;
    tap_tdi = 0;
    state = TEST_LOGIC_RESET;
  end

  function automatic tap_state_t next_state(input tap_state_t current, input logic tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          return TEST_LOGIC_RESET;
    endcase
  endfunction

  // ==========================================================================
  // State tracking and TDO check
  // ==========================================================================

  // TDO changes on the falling edge, so the value seen at a rising edge
  // belongs to the state held since the previous rising edge.
  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      tck_edges++;
      if (checks_on) begin
        if ($isunknown(tap_tdo))
          fail("tap_tdo unknown");
        else if (state != SHIFT_DR && state != SHIFT_IR && tap_tdo !== 1'b0)
          fail($sformatf("tap_tdo high in TAP state %s", state.name()));
      end
      state <= next_state(state, tap_tms);
    end
  end

  // ==========================================================================
  // Operations
  // ==========================================================================

  // One TCK cycle with the given TMS and TDI; returns TDO sampled at the
  // rising edge.
  task automatic clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic reset_by_tms();
    logic tdo;
    repeat (5)
      clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  task automatic idle(input int cycles);
    logic tdo;
    repeat (cycles)
      clock(0, 0, tdo);
  endtask

  // From Run-Test/Idle through Shift-IR, and back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic tdo;
    clock(1, 0, tdo);
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int k = 0; k < 4; k++) begin
      clock(k == 3, instruction[k], tdo);
      captured[k] = tdo;
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  // From Run-Test/Idle through Shift-DR with length bits, and back.
  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = 0;
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      clock(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

  // As shift_dr, but leaving Shift-DR through Exit1-DR and Pause-DR after
  // split bits and returning through Exit2-DR.
  task automatic shift_dr_paused(input int length, input int split, input int pause_cycles,
                                 input logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = 0;
    clock(1, 0, tdo);
    clock(0, 0, tdo);
    clock(0, 0, tdo);
    for (int k = 0; k < length; k++) begin
      clock(k == split - 1 || k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
      if (k == split - 1) begin
        repeat (pause_cycles + 1)
          clock(0, 0, tdo);
        clock(1, 0, tdo);
        clock(0, 0, tdo);
      end
    end
    clock(1, 0, tdo);
    clock(0, 0, tdo);
  endtask

endmodule
