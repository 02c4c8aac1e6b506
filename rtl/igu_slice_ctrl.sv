// ============================================================================
// igu_slice_ctrl.sv : descriptor, stream counts and status
// ============================================================================
module igu_slice_ctrl
  import igu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_start,
  input  logic [ADDR_W-6:0] cfg_idx_base,
  input  logic [31:0]       cfg_idx_count,
  input  logic [ADDR_W-4:0] cfg_elem_base,
  input  logic [2:0]        cfg_elem_shift,

  output logic              stream_start,
  output logic [ADDR_W-6:0] idx_base,
  output logic [31:0]       idx_count,
  output logic [ADDR_W-4:0] elem_base,
  output logic [2:0]        elem_shift,

  input  logic              fetch_finished,
  input  logic              fetch_error,
  input  logic              index_written,
  input  logic              index_written_pair,
  input  logic              elem_taken,

  output logic              stat_busy,
  output logic              stat_done,
  output logic              stat_error
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    LOAD = 2'd1,
    RUN  = 2'd2
  } state_t;

  state_t state;
  logic   accept;
  logic   stream_end;

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------
  logic descriptor_clk;

  assign accept = cfg_start & (state == IDLE);

  igu_clk_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    idx_base   <= cfg_idx_base;
    idx_count  <= cfg_idx_count;
    elem_base  <= cfg_elem_base;
    elem_shift <= cfg_elem_shift;
  end

  // --------------------------------------------------------------------------
  // Stream counts
  // --------------------------------------------------------------------------
  // The stream ends once the fetcher has written its last index and every
  // index written has left as an element. After an index error the fetch
  // count stops at the last good beat, so the same test covers both ends.
  logic [31:0] fetched;
  logic [31:0] delivered;

  assign stream_start = (state == LOAD);
  assign stream_end   = (state == RUN) & fetch_finished & (fetched == delivered);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched   <= '0;
      delivered <= '0;
    end else if (stream_start) begin
      fetched   <= '0;
      delivered <= '0;
    end else begin
      if (index_written) begin
        fetched <= fetched + (index_written_pair ? 32'd2 : 32'd1);
      end
      if (elem_taken) begin
        delivered <= delivered + 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // State and status
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      stat_busy  <= 1'b0;
      stat_done  <= 1'b0;
      stat_error <= 1'b0;
    end else begin
      stat_done <= stream_end;
      unique case (state)
        IDLE: begin
          if (cfg_start) begin
            state      <= LOAD;
            stat_busy  <= 1'b1;
            stat_error <= 1'b0;
          end
        end
        LOAD: begin
          state <= RUN;
        end
        RUN: begin
          if (stream_end) begin
            state      <= IDLE;
            stat_busy  <= 1'b0;
            stat_error <= fetch_error;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
