// ============================================================================
// igu_tb_pkg.sv : shared state and memory contents of the testbench
// ============================================================================
package igu_tb_pkg;

  // ==========================================================================
  // Run state
  // ==========================================================================

  localparam int SLICES      = 8;
  localparam int BANKS       = 8;
  localparam int ERROR_LIMIT = 20;

  int unsigned cycle = 0;
  int          error_count = 0;
  bit          verbose = 0;

  function automatic void fail(string message);
    $display("[cycle %0d] CHECK FAILED: %s", cycle, message);
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      $display("%0d checks failed, run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // One generator of the bench's own, so that a seed gives the same run in
  // every simulator whatever they do with $urandom.
  longint unsigned random_state = 64'h0123_4567_89AB_CDEF;

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic void seed_random(input int unsigned seed);
    random_state = mix64({32'h5EED_0000, seed});
  endfunction

  function automatic int unsigned random32();
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(random_state)[31:0];
  endfunction

  function automatic int unsigned random_range(input int unsigned low, input int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(input int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // ==========================================================================
  // Bank memory
  // ==========================================================================

  // Same function as the reference model: bank_data(addr) = mix64(addr[39:3]).
  function automatic logic [63:0] bank_data(input logic [39:0] addr);
    return mix64({27'd0, addr[39:3]});
  endfunction

  // ==========================================================================
  // Index memory
  // ==========================================================================

  // The index memory is a function of the address. Bits [39:37] select the
  // pattern and bits [36:34] the bank of the own-bank pattern:
  //   0  uniformly random 32-bit indices
  //   1  unit stride, index = addr[33:2]
  //   2  own bank, index = {addr[30:2], bank}, so elements keep one bank
  //   3  random indices below 1024, so that streams meet on one address
  localparam logic [2:0] PATTERN_RANDOM = 3'd0;
  localparam logic [2:0] PATTERN_UNIT   = 3'd1;
  localparam logic [2:0] PATTERN_BANK   = 3'd2;
  localparam logic [2:0] PATTERN_NARROW = 3'd3;

  function automatic logic [31:0] index_word(input logic [39:0] addr);
    logic [63:0] hash;
    hash = mix64({24'h1D_C0DE, addr});
    case (addr[39:37])
      PATTERN_UNIT:   return addr[33:2];
      PATTERN_BANK:   return {addr[30:2], addr[36:34]};
      PATTERN_NARROW: return {22'd0, hash[9:0]};
      default:        return hash[31:0];
    endcase
  endfunction

  function automatic logic [255:0] index_beat(input logic [39:0] addr);
    logic [255:0] beat;
    for (int k = 0; k < 8; k++)
      beat[32 * k +: 32] = index_word({addr[39:5], 5'd0} + 40'(4 * k));
    return beat;
  endfunction

  // Beats that return an error response, by beat address, with their RRESP.
  logic [1:0] error_beats [longint];

  // ==========================================================================
  // Streams
  // ==========================================================================

  typedef struct packed {
    logic [39:0] idx_base;
    logic [31:0] count;
    logic [39:0] elem_base;
    logic [2:0]  shift;
  } descriptor_t;

  function automatic logic [39:0] element_address(input descriptor_t desc, input longint position);
    logic [31:0] index;
    logic [39:0] sum;
    index = index_word(desc.idx_base + 40'(position * 4));
    sum = desc.elem_base + (40'(index) << desc.shift);
    return {sum[39:3], 3'd0};
  endfunction

  function automatic longint beat_count(input descriptor_t desc);
    return (longint'(desc.count) + 7) / 8;
  endfunction

  // Elements that the stream delivers: all of them, or those ahead of the
  // first beat with an error response.
  function automatic longint expected_elements(input descriptor_t desc);
    longint first_error;
    longint beats;
    longint beat;
    beats = beat_count(desc);
    first_error = beats;
    foreach (error_beats[addr]) begin
      beat = ((addr - longint'(desc.idx_base)) & 40'hFF_FFFF_FFFF) / 32;
      if (beat < first_error)
        first_error = beat;
    end
    if (first_error < beats)
      return first_error * 8;
    return longint'(desc.count);
  endfunction

  function automatic bit stream_has_error(input descriptor_t desc);
    return expected_elements(desc) < longint'(desc.count);
  endfunction

  function automatic logic [39:0] index_address(input logic [2:0] pattern, input logic [2:0] bank,
                                                input logic [33:0] offset);
    return {pattern, bank, offset[33:5], 5'd0};
  endfunction

  // Streams as the bench sees them: the descriptor of the slice's last
  // accepted START, and whether it may still deliver.
  descriptor_t active_desc [SLICES] = '{default: 0};
  bit          stream_live [SLICES] = '{default: 0};
  longint      stream_expected [SLICES] = '{default: 0};
  longint      request_count [SLICES] = '{default: 0};
  longint      next_fetch_beat [SLICES] = '{default: 0};
  longint      error_beat_cycle [SLICES] = '{default: 0};

  // First edge at which a response stood at the bank pins while its slice's
  // elem_ready was high, by {slice, addr[39:3]}; -1 where two responses in
  // flight share the key.
  longint first_offered [longint];

  function automatic longint offer_key(input logic [2:0] slice, input logic [39:0] addr);
    return longint'({slice, addr[39:3]});
  endfunction

endpackage
