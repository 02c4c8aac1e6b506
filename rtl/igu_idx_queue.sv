// ============================================================================
// igu_idx_queue.sv : index queue, two indices a macro word
// ============================================================================
module igu_idx_queue
  import igu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  input  logic              write_valid,
  input  logic [DATA_W-1:0] write_data,
  input  logic              write_pair,

  output logic              out_valid,
  output logic [31:0]       out_index,
  input  logic              out_pop,

  output logic              mem_wr_en,
  output logic [6:0]        mem_wr_addr,
  output logic [DATA_W-1:0] mem_wr_data,
  output logic              mem_rd_en,
  output logic [6:0]        mem_rd_addr,
  input  logic [DATA_W-1:0] mem_rd_data
);

  localparam int POINTER_W = $clog2(QUEUE_INDICES) + 1;
  localparam int BUFFER    = 4;
  localparam int BUFFER_W  = $clog2(BUFFER);
  localparam int COUNT_W   = $clog2(BUFFER + 1);

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [POINTER_W-1:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (clear) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + (write_pair ? POINTER_W'(2) : POINTER_W'(1));
    end
  end

  assign mem_wr_en   = write_valid;
  assign mem_wr_addr = write_pointer[7:1];
  assign mem_wr_data = write_data;

  // --------------------------------------------------------------------------
  // Word reads
  // --------------------------------------------------------------------------
  // A word is read only once its write pointer has passed it, so a read never
  // meets a write of the same word on one edge. Only the last word of a
  // stream can hold a single index.
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] available;
  logic                 read_single;
  logic                 read;
  logic                 inflight_valid;
  logic                 inflight_pair;
  logic [COUNT_W-1:0]   inflight_count;
  logic [COUNT_W-1:0]   buffer_count;

  assign available      = write_pointer - read_pointer;
  assign read_single    = (available == POINTER_W'(1));
  assign inflight_count = inflight_valid ? (inflight_pair ? COUNT_W'(2) : COUNT_W'(1)) : '0;
  assign read           = (available != '0) & ((buffer_count + inflight_count) <= COUNT_W'(2));

  assign mem_rd_en   = read;
  assign mem_rd_addr = read_pointer[7:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer   <= '0;
      inflight_valid <= 1'b0;
      inflight_pair  <= 1'b0;
    end else if (clear) begin
      read_pointer   <= '0;
      inflight_valid <= 1'b0;
      inflight_pair  <= 1'b0;
    end else begin
      inflight_valid <= read;
      inflight_pair  <= !read_single;
      if (read) begin
        read_pointer <= read_pointer + (read_single ? POINTER_W'(1) : POINTER_W'(2));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  logic [31:0]         buffer_entry [BUFFER];
  logic [BUFFER_W-1:0] buffer_write_ptr;
  logic [BUFFER_W-1:0] buffer_write_next;
  logic [BUFFER_W-1:0] buffer_read_ptr;
  logic                pop;

  assign buffer_write_next = buffer_write_ptr + 1'b1;
  assign pop               = out_pop & out_valid;

  for (genvar entry = 0; entry < BUFFER; entry++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (inflight_valid && (buffer_write_ptr == BUFFER_W'(entry))) begin
        buffer_entry[entry] <= mem_rd_data[31:0];
      end else if (inflight_valid && inflight_pair && (buffer_write_next == BUFFER_W'(entry))) begin
        buffer_entry[entry] <= mem_rd_data[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      buffer_count     <= '0;
    end else if (clear) begin
      buffer_write_ptr <= '0;
      buffer_read_ptr  <= '0;
      buffer_count     <= '0;
    end else begin
      buffer_write_ptr <= buffer_write_ptr + BUFFER_W'(inflight_count);
      buffer_count     <= buffer_count + inflight_count - COUNT_W'(pop);
      if (pop) begin
        buffer_read_ptr <= buffer_read_ptr + 1'b1;
      end
    end
  end

  assign out_valid = (buffer_count != '0);
  assign out_index = buffer_entry[buffer_read_ptr];

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The reset reaches this unit through registers that start in any state,
  // so the checks wait until it has been seen low once.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  buffer_never_overflows : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (buffer_count + inflight_count) <= COUNT_W'(BUFFER));

  write_keeps_space : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    write_valid |-> ((write_pointer - read_pointer) <= POINTER_W'(QUEUE_INDICES - 2)));

endmodule
