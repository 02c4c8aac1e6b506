// ============================================================================
// igu_tap.sv : IEEE 1149.1 test access port
// ============================================================================
module igu_tap (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,

  output logic        mbist_start_level,
  input  logic        mbist_done,
  input  logic        mbist_running,
  input  logic [23:0] mbist_fail
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------
  // Every code not listed, 0xF among them, selects the bypass register.
  localparam logic [3:0]  INSTR_IDCODE       = 4'h1;
  localparam logic [3:0]  INSTR_MBIST_START  = 4'h8;
  localparam logic [3:0]  INSTR_MBIST_STATUS = 4'h9;
  localparam logic [3:0]  IR_CAPTURE         = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE       = 32'h100A_7001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  tap_state_t state_q;
  tap_state_t state_next;

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tap_tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tap_tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tap_tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tap_tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tap_tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tap_tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tap_tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tap_tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tap_tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tap_tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------
  logic [3:0] ir_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tap_tck) begin
    if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_CAPTURE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
    end
  end

  // The instruction changes on the rising edge that leaves Update-IR, half a
  // cycle after the standard's falling edge, which no tester can observe.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      instruction_q <= INSTR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // --------------------------------------------------------------------------
  // Status from the core domain
  // --------------------------------------------------------------------------
  logic [25:0] status_async;
  logic [25:0] status_sync;

  assign status_async = {mbist_fail, mbist_running, mbist_done};

  // The status is stable whenever it is read, so each bit is synchronized on
  // its own and needs no reset.
  for (genvar i = 0; i < 26; i++) begin : gen_status
    igu_sync u_sync (
      .clk      (tap_tck),
      .rst_n    (1'b1),
      .async_in (status_async[i]),
      .sync_out (status_sync[i])
    );
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------
  logic [31:0] dr_shift_q;

  always_ff @(posedge tap_tck) begin
    if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        INSTR_IDCODE:       dr_shift_q <= IDCODE_VALUE;
        INSTR_MBIST_STATUS: dr_shift_q <= {6'b0, status_sync};
        default:            dr_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        INSTR_IDCODE:       dr_shift_q <= {tap_tdi, dr_shift_q[31:1]};
        INSTR_MBIST_STATUS: dr_shift_q <= {6'b0, tap_tdi, dr_shift_q[25:1]};
        default:            dr_shift_q <= {31'b0, tap_tdi};
      endcase
    end
  end

  // BIST start, a level of one TCK cycle after Update-DR
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      mbist_start_level <= 1'b0;
    end else begin
      mbist_start_level <= (state_q == UPDATE_DR) && (instruction_q == INSTR_MBIST_START) && dr_shift_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Test data out, falling edge
  // --------------------------------------------------------------------------
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tap_tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tap_tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tap_tdo <= dr_shift_q[0];
    end else begin
      tap_tdo <= 1'b0;
    end
  end

endmodule
