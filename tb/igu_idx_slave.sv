// ============================================================================
// igu_idx_slave.sv : AXI4 read slave holding the index arrays
// ============================================================================
module igu_idx_slave (
  input  logic         core_clk,
  input  logic         slave_rst_n,
  input  logic         core_rst_n,
  input  logic         idx_arvalid,
  output logic         idx_arready,
  input  logic [39:0]  idx_araddr,
  input  logic [2:0]   idx_arid,
  output logic         idx_rvalid,
  input  logic         idx_rready,
  output logic [255:0] idx_rdata,
  output logic [2:0]   idx_rid,
  output logic [1:0]   idx_rresp
);

  import igu_tb_pkg::*;

  localparam int MAX_OUTSTANDING = 16;

  // ==========================================================================
  // Settings
  // ==========================================================================

  int unsigned latency_min  = 20;
  int unsigned latency_max  = 20;
  int unsigned ready_percent = 100;
  bit          interleave    = 0;
  bit          hold          = 0;
  bit          checks_on     = 0;

  // ==========================================================================
  // State
  // ==========================================================================

  typedef struct packed {
    logic [39:0] addr;
    logic [31:0] due;
    logic        stale;
  } read_t;

  read_t       pending [SLICES][$];
  int unsigned last_due [SLICES] = '{default: 0};
  int          outstanding [SLICES] = '{default: 0};
  int          outstanding_max [SLICES] = '{default: 0};
  bit          presenting = 0;
  read_t       presented = 0;
  int unsigned beats_returned = 0;
  int unsigned reads_accepted = 0;

  logic        last_arvalid = 0;
  logic        last_arready = 0;
  logic [39:0] last_araddr = 0;
  logic [2:0]  last_arid = 0;
  bit          stale_ar = 0;

  initial begin
    idx_arready = 0;
    idx_rvalid  = 0;
    idx_rdata   = 0;
    idx_rid     = 0;
    idx_rresp   = 0;
  end

  function automatic void clear();
    for (int s = 0; s < SLICES; s++) begin
      pending[s].delete();
      outstanding[s] = 0;
      last_due[s] = 0;
    end
    presenting = 0;
    last_arvalid = 0;
    stale_ar = 0;
  endfunction

  function automatic int owed_count();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++)
      total += outstanding[s];
    return total;
  endfunction

  // Reads accepted before a core reset belong to streams that it ended.
  always @(negedge core_rst_n) begin
    for (int s = 0; s < SLICES; s++)
      foreach (pending[s][k])
        pending[s][k].stale = 1;
    if (presenting)
      presented.stale = 1;
    stale_ar = idx_arvalid;
  end

  // ==========================================================================
  // Address channel checks
  // ==========================================================================

  task automatic check_read(input logic [39:0] addr, input logic [2:0] id, input bit stale);
    longint beat;
    if (addr[4:0] != 0)
      fail($sformatf("idx_araddr %h is not 32-byte aligned", addr));
    if (outstanding[id] >= MAX_OUTSTANDING)
      fail($sformatf("index read accepted with %0d reads already outstanding on ID %0d", outstanding[id], id));
    if (stale)
      return;
    if (!stream_live[id]) begin
      fail($sformatf("index read %h on ID %0d while slice %0d runs no stream", addr, id, id));
      return;
    end
    beat = ((longint'(addr) - longint'(active_desc[id].idx_base)) & 40'hFF_FFFF_FFFF) / 32;
    if (beat != next_fetch_beat[id])
      fail($sformatf("slice %0d read index beat %0d (address %h), expected beat %0d", id, beat, addr, next_fetch_beat[id]));
    if (beat >= beat_count(active_desc[id]))
      fail($sformatf("slice %0d read index beat %0d of a stream of %0d beats", id, beat, beat_count(active_desc[id])));
    if (error_beat_cycle[id] >= 0 && longint'(cycle) > error_beat_cycle[id] + 40)
      fail($sformatf("slice %0d read index beat %0d, %0d cycles after its error response",
                     id, beat, longint'(cycle) - error_beat_cycle[id]));
    next_fetch_beat[id] = beat + 1;
    if (verbose && beat == 0)
      note($sformatf("slice %0d read its first index beat", id));
  endtask

  // ==========================================================================
  // Slave
  // ==========================================================================

  always @(posedge core_clk) begin
    if (!slave_rst_n) begin
      clear();
      idx_arready <= 0;
      idx_rvalid  <= 0;
    end else begin

      // Protocol on the address channel
      if (checks_on) begin
        if ($isunknown(idx_arvalid))
          fail("idx_arvalid unknown");
        if (idx_arvalid && $isunknown({idx_araddr, idx_arid}))
          fail("idx_araddr or idx_arid unknown while idx_arvalid");
        if ($isunknown(idx_rready))
          fail("idx_rready unknown");
        if (last_arvalid && !last_arready && (!idx_arvalid || idx_araddr != last_araddr || idx_arid != last_arid))
          fail($sformatf("idx_arvalid withdrawn or payload changed before idx_arready (was %h id %0d)",
                         last_araddr, last_arid));
      end
      last_arvalid = idx_arvalid;
      last_arready = idx_arready;
      last_araddr  = idx_araddr;
      last_arid    = idx_arid;

      // Read data transfer
      if (presenting && idx_rready) begin
        presenting = 0;
        beats_returned++;
        outstanding[idx_rid]--;
        if (idx_rresp != 0 && !presented.stale && error_beat_cycle[idx_rid] < 0)
          error_beat_cycle[idx_rid] = cycle;
      end

      // Read address transfer
      if (idx_arvalid && idx_arready) begin
        read_t entry;
        int unsigned latency;
        check_read(idx_araddr, idx_arid, stale_ar || !core_rst_n);
        stale_ar = 0;
        latency = random_range(latency_min, latency_max);
        entry.addr  = idx_araddr;
        entry.due   = cycle + latency;
        entry.stale = !core_rst_n;
        // Beats of one ID keep their order.
        if (entry.due < last_due[idx_arid])
          entry.due = last_due[idx_arid];
        last_due[idx_arid] = entry.due;
        pending[idx_arid].push_back(entry);
        outstanding[idx_arid]++;
        if (outstanding[idx_arid] > outstanding_max[idx_arid])
          outstanding_max[idx_arid] = outstanding[idx_arid];
        reads_accepted++;
      end

      // Next beat: the oldest due beat, or a random ID's when interleaving
      if (!presenting && !hold) begin
        int chosen;
        int unsigned oldest;
        int candidates;
        chosen = -1;
        candidates = 0;
        oldest = 32'hFFFF_FFFF;
        for (int s = 0; s < SLICES; s++) begin
          if (pending[s].size() != 0 && pending[s][0].due <= cycle + 1) begin
            candidates++;
            if (interleave) begin
              if (random_range(1, candidates) == 1)
                chosen = s;
            end else if (pending[s][0].due < oldest) begin
              oldest = pending[s][0].due;
              chosen = s;
            end
          end
        end
        if (chosen >= 0) begin
          presented = pending[chosen].pop_front();
          presenting = 1;
          idx_rid   <= 3'(chosen);
          idx_rdata <= index_beat(presented.addr);
          idx_rresp <= error_beats.exists(longint'(presented.addr)) ? error_beats[longint'(presented.addr)] : 2'd0;
        end
      end
      idx_rvalid <= presenting;

      idx_arready <= chance(ready_percent);
    end
  end

endmodule
