// ============================================================================
// igu_mbist_ctrl.sv : March C- sequencer for all memory collars
// ============================================================================
module igu_mbist_ctrl
  import igu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,

  input  logic                    start_level,
  input  logic                    slice_busy,
  input  logic [3*NUM_SLICES-1:0] fail_in,

  output logic                    mbist_en,
  output logic                    mbist_we,
  output logic                    mbist_re,
  output logic [6:0]              mbist_addr,
  output logic                    mbist_checker,
  output logic                    mbist_value,
  output logic                    mbist_compare,
  output logic                    mbist_clear,

  output logic                    done,
  output logic                    running,
  output logic [3*NUM_SLICES-1:0] fail
);

  // Cycles from the last command to a settled fail flag at the top: the
  // slice's retiming register, the macro read, the collar compare, the
  // slice output and the top input register, with three cycles to spare.
  localparam int FLUSH_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    CLEAR = 2'd1,
    MARCH = 2'd2,
    FLUSH = 2'd3
  } mbist_state_t;

  // --------------------------------------------------------------------------
  // Start from the TAP
  // --------------------------------------------------------------------------
  logic start_sync;
  logic start_prev_q;
  logic start_edge;

  igu_sync u_start_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (start_level),
    .sync_out (start_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_prev_q <= 1'b0;
    end else begin
      start_prev_q <= start_sync;
    end
  end

  assign start_edge = start_sync & ~start_prev_q;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0); the values are inverted data backgrounds.
  mbist_state_t state_q;
  logic         background_q;
  logic [2:0]   element_q;
  logic         op_q;
  logic [6:0]   count_q;
  logic [3:0]   flush_q;

  logic         single_op;
  logic         last_op;
  logic         last_address;
  logic         last_element;
  logic         op_read;
  logic         op_value;
  logic         descending;

  assign single_op    = (element_q == 3'd0) || (element_q == 3'd5);
  assign last_op      = single_op || op_q;
  assign last_address = (count_q == 7'd127);
  assign last_element = (element_q == 3'd5);
  assign op_read      = (element_q != 3'd0) && !op_q;
  assign descending   = (element_q == 3'd3) || (element_q == 3'd4);

  always_comb begin
    if (op_read) begin
      op_value = (element_q == 3'd2) || (element_q == 3'd4);
    end else begin
      op_value = (element_q == 3'd1) || (element_q == 3'd3);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q      <= IDLE;
      background_q <= 1'b0;
      element_q    <= '0;
      op_q         <= 1'b0;
      count_q      <= '0;
      flush_q      <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_edge && !slice_busy) begin
            state_q <= CLEAR;
          end
        end
        CLEAR: begin
          state_q      <= MARCH;
          background_q <= 1'b0;
          element_q    <= '0;
          op_q         <= 1'b0;
          count_q      <= '0;
        end
        MARCH: begin
          if (!last_op) begin
            op_q <= 1'b1;
          end else begin
            op_q    <= 1'b0;
            count_q <= count_q + 7'd1;
            if (last_address) begin
              if (!last_element) begin
                element_q <= element_q + 3'd1;
              end else if (!background_q) begin
                element_q    <= '0;
                background_q <= 1'b1;
              end else begin
                state_q <= FLUSH;
                flush_q <= '0;
              end
            end
          end
        end
        FLUSH: begin
          flush_q <= flush_q + 4'd1;
          if (flush_q == 4'(FLUSH_CYCLES - 1)) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Command bus register
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_en      <= 1'b0;
      mbist_we      <= 1'b0;
      mbist_re      <= 1'b0;
      mbist_addr    <= '0;
      mbist_checker <= 1'b0;
      mbist_value   <= 1'b0;
      mbist_compare <= 1'b0;
      mbist_clear   <= 1'b0;
    end else begin
      mbist_en      <= (state_q != IDLE);
      mbist_clear   <= (state_q == CLEAR);
      mbist_we      <= (state_q == MARCH) && !op_read;
      mbist_re      <= (state_q == MARCH) && op_read;
      mbist_compare <= (state_q == MARCH) && op_read;
      mbist_addr    <= descending ? ~count_q : count_q;
      mbist_checker <= background_q;
      mbist_value   <= op_value;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  logic                    done_q;
  logic                    running_q;
  logic [3*NUM_SLICES-1:0] fail_q;
  logic                    run_end;

  assign run_end = (state_q == FLUSH) && (flush_q == 4'(FLUSH_CYCLES - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_q    <= 1'b0;
      running_q <= 1'b0;
      fail_q    <= '0;
    end else if (state_q == IDLE && start_edge && !slice_busy) begin
      done_q    <= 1'b0;
      running_q <= 1'b1;
      fail_q    <= '0;
    end else if (run_end) begin
      done_q    <= 1'b1;
      running_q <= 1'b0;
      fail_q    <= fail_in;
    end
  end

  assign done    = done_q;
  assign running = running_q;
  assign fail    = fail_q;

endmodule
