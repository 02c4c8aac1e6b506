// ============================================================================
// igu_idx_fetch.sv : index array reader and beat staging buffer
// ============================================================================
module igu_idx_fetch
  import igu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                stream_start,
  input  logic [ADDR_W-6:0]   idx_base,
  input  logic [31:0]         idx_count,
  output logic                finished,
  output logic                error,

  output logic                fetch_valid,
  output logic [ADDR_W-6:0]   fetch_addr,
  input  logic                fetch_credit,

  input  logic                beat_valid,
  input  logic [BEAT_W-1:0]   beat_data,
  input  logic                beat_error,
  output logic                beat_credit,

  input  logic                index_pop,
  output logic                queue_write_valid,
  output logic [DATA_W-1:0]   queue_write_data,
  output logic                queue_write_pair
);

  localparam int WORDS_PER_BEAT  = BEAT_W / DATA_W;
  localparam int WORD_W          = $clog2(WORDS_PER_BEAT);
  localparam int BEAT_COUNT_W    = 30;
  localparam int OUTSTANDING_W   = $clog2(FETCH_MAX_OUT + 1);
  localparam int CREDIT_W        = $clog2(FETCH_CREDITS + 1);
  localparam int SPACE_W         = $clog2(QUEUE_INDICES + 1);
  localparam int STAGE_PTR_W     = $clog2(STAGING_BEATS);

  localparam logic [OUTSTANDING_W-1:0] OUTSTANDING_MAX = OUTSTANDING_W'(FETCH_MAX_OUT);
  localparam logic [CREDIT_W-1:0]      CREDIT_RESET    = CREDIT_W'(FETCH_CREDITS);
  localparam logic [SPACE_W-1:0]       SPACE_RESET     = SPACE_W'(QUEUE_INDICES);
  localparam logic [SPACE_W-1:0]       SPACE_PER_BEAT  = SPACE_W'(BEAT_W / 32);

  // --------------------------------------------------------------------------
  // Stream length
  // --------------------------------------------------------------------------
  logic [BEAT_COUNT_W-1:0] beat_total;
  logic [WORD_W-1:0]       last_beat_word;
  logic                    last_beat_odd;

  assign beat_total     = BEAT_COUNT_W'(idx_count[31:3]) + BEAT_COUNT_W'(|idx_count[2:0]);
  assign last_beat_odd  = idx_count[0];
  assign last_beat_word = WORD_W'((idx_count[2:0] - 3'd1) >> 1);

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  logic [BEAT_COUNT_W-1:0]  issue_beats_left;
  logic [ADDR_W-6:0]        issue_addr;
  logic [CREDIT_W-1:0]      fetch_credits;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [SPACE_W-1:0]       queue_space;
  logic                     error_seen;
  logic                     issue;

  assign issue = (issue_beats_left != '0)
               & !error_seen
               & (fetch_credits != '0)
               & (outstanding != OUTSTANDING_MAX)
               & (queue_space >= SPACE_PER_BEAT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_beats_left <= '0;
    end else if (stream_start) begin
      issue_beats_left <= beat_total;
    end else if (issue) begin
      issue_beats_left <= issue_beats_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_start) begin
      issue_addr <= idx_base;
    end else if (issue) begin
      issue_addr <= issue_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      fetch_addr    <= '0;
      fetch_credits <= CREDIT_RESET;
      outstanding   <= '0;
    end else begin
      fetch_valid   <= issue;
      if (issue) begin
        fetch_addr  <= issue_addr;
      end
      fetch_credits <= fetch_credits + CREDIT_W'(fetch_credit) - CREDIT_W'(issue);
      outstanding   <= outstanding + OUTSTANDING_W'(issue) - OUTSTANDING_W'(beat_valid);
    end
  end

  // Queue space is reserved a whole beat at a time and returned one index at a
  // time as the address generator reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_space <= SPACE_RESET;
      error_seen  <= 1'b0;
    end else if (stream_start) begin
      queue_space <= SPACE_RESET;
      error_seen  <= 1'b0;
    end else begin
      queue_space <= queue_space + SPACE_W'(index_pop) - (issue ? SPACE_PER_BEAT : '0);
      if (beat_valid && beat_error) begin
        error_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffer
  // --------------------------------------------------------------------------
  logic [BEAT_W-1:0]        stage_data  [STAGING_BEATS];
  logic [STAGING_BEATS-1:0] stage_error;
  logic [STAGING_BEATS-1:0] stage_valid;
  logic [STAGING_BEATS-1:0] stage_load;
  logic [STAGING_BEATS-1:0] stage_clk;
  logic [STAGE_PTR_W-1:0]   stage_write_ptr;
  logic [STAGE_PTR_W-1:0]   stage_read_ptr;

  for (genvar entry = 0; entry < STAGING_BEATS; entry++) begin : g_stage
    assign stage_load[entry] = beat_valid & (stage_write_ptr == STAGE_PTR_W'(entry));

    igu_clk_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[entry])
    );

    logic [BEAT_W-1:0] data;
    logic              beat_failed;

    always_ff @(posedge stage_clk[entry]) begin
      data        <= beat_data;
      beat_failed <= beat_error;
    end

    assign stage_data[entry]  = data;
    assign stage_error[entry] = beat_failed;
  end

  // --------------------------------------------------------------------------
  // Drain to the index queue
  // --------------------------------------------------------------------------
  logic [BEAT_COUNT_W-1:0] drain_beats_left;
  logic [WORD_W-1:0]       drain_word;
  logic [WORD_W-1:0]       drain_word_last;
  logic                    drain_last_beat;
  logic                    drain_stopped;
  logic                    head_valid;
  logic                    head_discard;
  logic                    head_last_word;
  logic                    stage_pop;
  logic [BEAT_W-1:0]       head_data;

  assign head_valid      = stage_valid[stage_read_ptr];
  assign head_discard    = stage_error[stage_read_ptr] | drain_stopped;
  assign head_data       = stage_data[stage_read_ptr];
  assign drain_word_last = drain_last_beat ? last_beat_word : WORD_W'(WORDS_PER_BEAT - 1);
  assign head_last_word  = (drain_word == drain_word_last);
  assign stage_pop       = head_valid & (head_discard | head_last_word);

  assign queue_write_valid = head_valid & !head_discard;
  assign queue_write_data  = head_data[DATA_W*drain_word +: DATA_W];
  assign queue_write_pair  = !(drain_last_beat & head_last_word & last_beat_odd);

  // The last-beat flag is kept as a register, so that the word count of a
  // partial beat does not wait for a 30-bit compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_beats_left <= '0;
      drain_last_beat  <= 1'b0;
    end else if (stream_start) begin
      drain_beats_left <= beat_total;
      drain_last_beat  <= (beat_total == BEAT_COUNT_W'(1));
    end else if (stage_pop && !head_discard) begin
      drain_beats_left <= drain_beats_left - 1'b1;
      drain_last_beat  <= (drain_beats_left == BEAT_COUNT_W'(2));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid     <= '0;
      stage_write_ptr <= '0;
      stage_read_ptr  <= '0;
      drain_word      <= '0;
      drain_stopped   <= 1'b0;
      beat_credit     <= 1'b0;
    end else begin
      beat_credit <= stage_pop;

      if (beat_valid) begin
        stage_valid[stage_write_ptr] <= 1'b1;
        stage_write_ptr              <= stage_write_ptr + 1'b1;
      end

      if (stage_pop) begin
        stage_valid[stage_read_ptr] <= 1'b0;
        stage_read_ptr              <= stage_read_ptr + 1'b1;
        drain_word                  <= '0;
      end else if (queue_write_valid) begin
        drain_word <= drain_word + 1'b1;
      end

      if (stream_start) begin
        drain_stopped <= 1'b0;
      end else if (head_valid && stage_error[stage_read_ptr]) begin
        drain_stopped <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign finished = ((issue_beats_left == '0) | error_seen)
                  & (outstanding == '0)
                  & (stage_valid == '0);
  assign error    = drain_stopped;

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

  beat_has_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    beat_valid |-> !stage_valid[stage_write_ptr]);

  beat_was_requested : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    beat_valid |-> (outstanding != '0));

endmodule
