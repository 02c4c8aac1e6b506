// ============================================================================
// igu_elem_sinks.sv : element stream sinks and scoreboard
// ============================================================================
module igu_elem_sinks (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [7:0]   elem_valid,
  output logic [7:0]   elem_ready,
  input  logic [511:0] elem_data
);

  import igu_tb_pkg::*;

  localparam int HEAD_LATENCY_LIMIT = 9;

  // ==========================================================================
  // Settings and state
  // ==========================================================================

  int unsigned ready_percent [SLICES] = '{default: 0};
  bit          ready_toggle [SLICES] = '{default: 0};
  bit          checks_on = 0;

  longint      delivered [SLICES] = '{default: 0};
  longint      last_departure [SLICES] = '{default: 0};
  longint      last_ready_low [SLICES] = '{default: 0};
  longint      elements_total = 0;
  longint      head_checks = 0;
  longint      head_latency_max = 0;
  longint      head_latency_sum = 0;
  longint      head_position [SLICES] = '{default: 0};
  longint      head_latency [SLICES] = '{default: 0};

  logic [7:0]   last_valid = 0;
  logic [7:0]   last_ready = 0;
  logic [511:0] last_data = 0;
  bit           reset_since_edge = 0;
  int           reset_edges = 0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      ready_percent[s]  = 100;
      delivered[s]      = 0;
      last_departure[s] = -1;
      last_ready_low[s] = -1;
    end
  end

  function automatic void set_ready_percent(input int unsigned percent);
    for (int s = 0; s < SLICES; s++)
      ready_percent[s] = percent;
  endfunction

  function automatic void arm(input int s);
    head_position[s] = -1;
    delivered[s] = 0;
    last_departure[s] = -1;
  endfunction

  // The execution array shares core_rst_n, so its ready falls with it.
  logic [7:0] ready_q = 0;

  assign elem_ready = ready_q & {8{core_rst_n}};

  always @(negedge core_rst_n)
    reset_since_edge = 1;

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  function automatic void take_element(input int s, input logic [63:0] data);
    logic [39:0] addr;
    logic [63:0] expected;
    longint key;
    longint offered;
    longint position;

    if (!stream_live[s]) begin
      fail($sformatf("element %h on stream %0d, which runs no stream", data, s));
      return;
    end
    position = delivered[s];
    if (position >= stream_expected[s]) begin
      fail($sformatf("stream %0d delivered element %0d (%h), but only %0d are expected",
                     s, position, data, stream_expected[s]));
      return;
    end

    addr = element_address(active_desc[s], position);
    expected = bank_data(addr);
    if (data !== expected)
      fail($sformatf("stream %0d element %0d: expected %h (address %h), got %h",
                     s, position, expected, addr, data));

    // A response that found the head slot waiting leaves within the limit.
    key = offer_key(3'(s), addr);
    if (first_offered.exists(key)) begin
      offered = first_offered[key];
      first_offered.delete(key);
      if (offered >= 0 && last_departure[s] <= offered && last_ready_low[s] < offered) begin
        head_checks++;
        head_position[s] = position;
        head_latency[s] = longint'(cycle) - offered;
        head_latency_sum += longint'(cycle) - offered;
        if (longint'(cycle) - offered > head_latency_max)
          head_latency_max = longint'(cycle) - offered;
        if (longint'(cycle) - offered > HEAD_LATENCY_LIMIT)
          fail($sformatf("stream %0d element %0d completed the head slot and left %0d cycles after its response was offered at cycle %0d (limit %0d)",
                         s, position, longint'(cycle) - offered, offered, HEAD_LATENCY_LIMIT));
      end
    end

    delivered[s]++;
    last_departure[s] = cycle;
  endfunction

  always @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      logic [63:0] data;
      data = elem_data[64 * s +: 64];

      if (checks_on) begin
        if ($isunknown(elem_valid[s]))
          fail($sformatf("elem_valid[%0d] unknown", s));
        else if (elem_valid[s] && $isunknown(data))
          fail($sformatf("elem_data of stream %0d unknown while valid", s));
        if (reset_edges >= 3 && !core_rst_n && elem_valid[s])
          fail($sformatf("elem_valid[%0d] high in the %0dth cycle of a core reset", s, reset_edges + 1));
        if (last_valid[s] && !last_ready[s] && !reset_since_edge && core_rst_n &&
            (!elem_valid[s] || data != last_data[64 * s +: 64]))
          fail($sformatf("element on stream %0d withdrawn or changed before elem_ready (was %h)",
                         s, last_data[64 * s +: 64]));
      end

      if (!elem_ready[s])
        last_ready_low[s] = cycle;
      if (elem_valid[s] && elem_ready[s]) begin
        elements_total++;
        take_element(s, data);
      end

      if (ready_toggle[s])
        ready_q[s] <= core_rst_n && !ready_q[s];
      else
        ready_q[s] <= core_rst_n && (ready_percent[s] >= 100 || chance(ready_percent[s]));
    end
    last_valid = elem_valid;
    last_ready = elem_ready;
    last_data  = elem_data;
    reset_edges = core_rst_n ? 0 : reset_edges + 1;
    reset_since_edge = !core_rst_n;
  end

endmodule
