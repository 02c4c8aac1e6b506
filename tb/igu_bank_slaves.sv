// ============================================================================
// igu_bank_slaves.sv : eight scratchpad bank models and their checks
// ============================================================================
module igu_bank_slaves (
  input  logic         core_clk,
  input  logic         slave_rst_n,
  input  logic         core_rst_n,
  input  logic [7:0]   bank_req_valid,
  output logic [7:0]   bank_req_ready,
  input  logic [319:0] bank_req_addr,
  input  logic [87:0]  bank_req_tag,
  output logic [7:0]   bank_rsp_valid,
  input  logic [7:0]   bank_rsp_ready,
  output logic [511:0] bank_rsp_data,
  output logic [87:0]  bank_rsp_tag,
  input  logic [7:0]   elem_ready
);

  import igu_tb_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int unsigned latency_min [BANKS] = '{default: 0};
  int unsigned latency_max [BANKS] = '{default: 0};
  int unsigned ready_percent [BANKS] = '{default: 0};
  bit          hold [BANKS] = '{default: 0};
  bit          newest_first [BANKS] = '{default: 0};
  logic [10:0] forced [BANKS][$];
  logic [7:0]  slice_mask [BANKS] = '{default: 0};
  int          budget [BANKS] = '{default: 0};
  bit          random_order   = 0;
  bit          stagger_req    = 0;
  bit          stagger_rsp    = 0;
  int unsigned stagger_period = 160;
  int unsigned stagger_length = 40;
  bit          checks_on      = 0;
  int unsigned wait_limit     = 0;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      latency_min[b]   = 20;
      latency_max[b]   = 20;
      ready_percent[b] = 100;
      hold[b]          = 0;
      newest_first[b]  = 0;
      slice_mask[b]    = 8'hFF;
      budget[b]        = -1;
    end
    bank_req_ready = 0;
    bank_rsp_valid = 0;
    bank_rsp_data  = 0;
    bank_rsp_tag   = 0;
  end

  function automatic void set_latency(input int unsigned low, input int unsigned high);
    for (int b = 0; b < BANKS; b++) begin
      latency_min[b] = low;
      latency_max[b] = high;
    end
  endfunction

  function automatic void set_ready_percent(input int unsigned percent);
    for (int b = 0; b < BANKS; b++)
      ready_percent[b] = percent;
  endfunction

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct packed {
    logic [10:0] tag;
    logic [39:0] addr;
    logic [31:0] due;
    logic        stale;
    logic        offered;
  } entry_t;

  entry_t      pending [BANKS][$];
  bit          presenting [BANKS] = '{default: 0};
  entry_t      presented [BANKS] = '{default: 0};
  bit          tag_owed [2048] = '{default: 0};
  int unsigned owed_total = 0;
  bit          stale_request [BANKS] = '{default: 0};
  int unsigned stale_grace_until = 0;
  longint      requests_accepted = 0;
  longint      responses_returned = 0;
  logic [7:0]  last_valid = 0;
  logic [7:0]  last_ready = 0;
  logic [319:0] last_addr = 0;
  logic [87:0] last_tag = 0;
  int unsigned waited [BANKS] = '{default: 0};
  int unsigned wait_longest = 0;

  function automatic void clear();
    for (int b = 0; b < BANKS; b++) begin
      pending[b].delete();
      presenting[b] = 0;
      waited[b] = 0;
      stale_request[b] = 0;
    end
    for (int t = 0; t < 2048; t++)
      tag_owed[t] = 0;
    owed_total = 0;
    last_valid = 0;
  endfunction

  function automatic int owed_count();
    return owed_total;
  endfunction

  // Requests and responses in flight at a core reset belong to ended streams.
  always @(negedge core_rst_n) begin
    for (int b = 0; b < BANKS; b++) begin
      foreach (pending[b][k])
        pending[b][k].stale = 1;
      if (presenting[b])
        presented[b].stale = 1;
      stale_request[b] = bank_req_valid[b];
    end
    stale_grace_until = cycle + 2;
  end

  function automatic bit stalled(input int b, input int unsigned offset);
    return ((cycle + offset * b) % stagger_period) < stagger_length;
  endfunction

  // ==========================================================================
  // Request checks
  // ==========================================================================

  function automatic void accept_request(input int b, input logic [39:0] addr, input logic [10:0] tag);
    entry_t entry;
    logic [2:0] slice;
    bit stale;
    slice = tag[10:8];
    if (addr[5:3] != 3'(b))
      fail($sformatf("bank request on port %0d has addr[5:3] = %0d (address %h)", b, addr[5:3], addr));
    if (addr[2:0] != 0)
      fail($sformatf("bank request on port %0d is not 8-byte aligned (address %h)", b, addr));
    if (tag_owed[tag])
      fail($sformatf("bank request on port %0d reuses tag %h (slice %0d slot %0d) whose response is still owed",
                     b, tag, slice, tag[7:0]));
    stale = stale_request[b] || !core_rst_n || cycle <= stale_grace_until;
    stale_request[b] = 0;
    if (!stale) begin
      if (!stream_live[slice])
        fail($sformatf("bank request on port %0d for slice %0d, which runs no stream (address %h)", b, slice, addr));
      request_count[slice]++;
    end
    entry.tag     = tag;
    entry.addr    = addr;
    entry.due     = cycle + random_range(latency_min[b], latency_max[b]);
    entry.stale   = stale;
    entry.offered = 0;
    pending[b].push_back(entry);
    tag_owed[tag] = 1;
    owed_total++;
    requests_accepted++;
  endfunction

  // ==========================================================================
  // Banks
  // ==========================================================================

  always @(posedge core_clk) begin
    if (!slave_rst_n) begin
      clear();
      bank_req_ready <= 0;
      bank_rsp_valid <= 0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic [39:0] addr;
        logic [10:0] tag;
        addr = bank_req_addr[40 * b +: 40];
        tag  = bank_req_tag[11 * b +: 11];

        // Request protocol
        if (checks_on) begin
          if ($isunknown(bank_req_valid[b]) || $isunknown(bank_rsp_ready[b]))
            fail($sformatf("bank_req_valid or bank_rsp_ready of port %0d unknown", b));
          else if (bank_req_valid[b] && $isunknown({addr, tag}))
            fail($sformatf("bank request payload of port %0d unknown while valid", b));
          if (last_valid[b] && !last_ready[b] &&
              (!bank_req_valid[b] || addr != last_addr[40 * b +: 40] || tag != last_tag[11 * b +: 11]))
            fail($sformatf("bank request on port %0d withdrawn or changed before ready (was %h tag %h)",
                           b, last_addr[40 * b +: 40], last_tag[11 * b +: 11]));
        end

        // Head-latency reference: first edge offered with elem_ready high
        if (presenting[b] && !presented[b].offered && !presented[b].stale &&
            elem_ready[presented[b].tag[10:8]]) begin
          longint key;
          key = offer_key(presented[b].tag[10:8], presented[b].addr);
          presented[b].offered = 1;
          if (first_offered.exists(key))
            first_offered[key] = -1;
          else
            first_offered[key] = cycle;
        end

        // Wait at the pins
        if (presenting[b] && bank_rsp_valid[b] && !bank_rsp_ready[b] && !presented[b].stale && core_rst_n) begin
          waited[b]++;
          if (waited[b] > wait_longest)
            wait_longest = waited[b];
          response_wait_bound : assert (wait_limit == 0 || waited[b] != wait_limit + 1)
            else fail($sformatf("response on bank port %0d (tag %h) offered for more than %0d cycles",
                                b, presented[b].tag, wait_limit));
        end

        // Response taken
        if (presenting[b] && bank_rsp_ready[b]) begin
          waited[b] = 0;
          presenting[b] = 0;
          tag_owed[presented[b].tag] = 0;
          owed_total--;
          responses_returned++;
        end

        // Request taken
        if (bank_req_valid[b] && bank_req_ready[b])
          accept_request(b, addr, tag);

        // Next response
        if (!presenting[b] && !hold[b] && budget[b] != 0 && !(stagger_rsp && stalled(b, 23))) begin
          int chosen;
          int candidates;
          chosen = -1;
          candidates = 0;
          foreach (pending[b][k]) begin
            if (forced[b].size() != 0) begin
              if (pending[b][k].due <= cycle + 1 && pending[b][k].tag == forced[b][0]) begin
                chosen = k;
                void'(forced[b].pop_front());
                break;
              end
            end else if (pending[b][k].due <= cycle + 1 && slice_mask[b][pending[b][k].tag[10:8]]) begin
              candidates++;
              if (chosen < 0 || newest_first[b] || (random_order && random_range(1, candidates) == 1))
                chosen = k;
              if (!random_order && !newest_first[b])
                break;
            end
          end
          if (chosen >= 0) begin
            presented[b] = pending[b][chosen];
            pending[b].delete(chosen);
            presenting[b] = 1;
            if (budget[b] > 0)
              budget[b]--;
            bank_rsp_data[64 * b +: 64] <= bank_data(presented[b].addr);
            bank_rsp_tag[11 * b +: 11]  <= presented[b].tag;
          end
        end
        bank_rsp_valid[b] <= presenting[b];

        bank_req_ready[b] <= chance(ready_percent[b]) && !(stagger_req && stalled(b, 37));
      end
      last_valid = bank_req_valid;
      last_ready = bank_req_ready;
      last_addr  = bank_req_addr;
      last_tag   = bank_req_tag;
    end
  end

endmodule
