-- ===========================================================================
-- igu_messages.m : slot, grant, credit and reset message protocol
-- ===========================================================================

-- Sizes
const
  SLICES   : 2;
  BANKS    : 2;
  WINDOW   : 2;
  SLOTS    : 2;
  FIFO     : 2;
  SKID     : 2;
  BANK_CAP : 2;
  RESETS   : 1;

  REQ_QUEUE : BANKS * FIFO;
  MAX_OWED  : BANK_CAP + 1;

-- Faults
-- Each switch set to true brings back one counterexample of the findings.
const
  FAULT_ROOM_FIFO_ONLY : false;
  FAULT_OWED_AT_ACCEPT : false;
  FAULT_SKID_KEPT      : false;
  FAULT_BANK_NO_RESET  : false;

-- Types
type
  Slice     : scalarset(SLICES);
  Bank      : scalarset(BANKS);
  Seq       : 0..2 * SLOTS - 1;
  Slot      : 0..SLOTS - 1;
  Epoch     : 0..RESETS;
  SlotState : enum { Free, Window, Flight, Valid };

  -- The tag is slice and slot (seq % SLOTS). Seq and epoch stand for the
  -- address, so they also serve as the data that the bank returns.
  Request : record
    slice : Slice;
    bank  : Bank;
    seq   : Seq;
    epoch : Epoch;
  end;

  Entry : record
    bank : Bank;
    seq  : Seq;
  end;

  SliceState : record
    slot   : array [Slot] of SlotState;
    data   : array [Slot] of Request;
    head   : Seq;
    tail   : Seq;
    window : array [0..WINDOW - 1] of Entry;
    wlen   : 0..WINDOW;
    grants : array [0..WINDOW - 1] of Bank;
    glen   : 0..WINDOW;
    reqs   : array [0..REQ_QUEUE - 1] of Request;
    rlen   : 0..REQ_QUEUE;
  end;

  PortState : record
    fifo       : array [0..FIFO - 1] of Request;
    flen       : 0..FIFO;
    credit     : 0..FIFO;
    port       : Request;
    port_valid : boolean;
    owed       : 0..MAX_OWED;
    held       : array [0..BANK_CAP - 1] of Request;
    hlen       : 0..BANK_CAP;
    skid       : array [0..SKID - 1] of Request;
    slen       : 0..SKID;
    kept       : Request;
    kept_valid : boolean;
  end;

-- State
var
  slice    : array [Slice] of SliceState;
  count    : array [Slice] of array [Bank] of 0..WINDOW;
  ports    : array [Bank] of PortState;
  draining : boolean;
  epoch    : Epoch;
  resets   : 0..RESETS;

-- Helpers
function slot_of(seq : Seq) : Slot;
begin
  return seq % SLOTS;
end;

function next_seq(seq : Seq) : Seq;
begin
  return (seq + 1) % (2 * SLOTS);
end;

function in_use(s : Slice) : 0..2 * SLOTS;
begin
  return (slice[s].tail + 2 * SLOTS - slice[s].head) % (2 * SLOTS);
end;

function is_head(r : Request) : boolean;
begin
  return slot_of(r.seq) = slot_of(slice[r.slice].head);
end;

function current(r : Request; s : Slice; k : Slot) : boolean;
begin
  return r.slice = s & slot_of(r.seq) = k & r.epoch = epoch;
end;

function head_waiting(s : Slice) : boolean;
begin
  for b : Bank do
    for i := 0 to SKID - 1 do
      if i < ports[b].slen then
        if ports[b].skid[i].slice = s & is_head(ports[b].skid[i]) then
          return true;
        endif;
      endif;
    end;
    if ports[b].kept_valid then
      if ports[b].kept.slice = s & is_head(ports[b].kept) then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure reset_slice(s : Slice);
begin
  for k : Slot do
    slice[s].slot[k] := Free;
    undefine slice[s].data[k];
  end;
  slice[s].head := 0;
  slice[s].tail := 0;
  undefine slice[s].window;
  slice[s].wlen := 0;
  undefine slice[s].grants;
  slice[s].glen := 0;
  undefine slice[s].reqs;
  slice[s].rlen := 0;
  for b : Bank do
    count[s][b] := 0;
  end;
end;

procedure reset_queues(b : Bank);
begin
  undefine ports[b].fifo;
  ports[b].flen := 0;
  ports[b].credit := FIFO;
end;

procedure empty_skid(b : Bank);
begin
  undefine ports[b].skid;
  ports[b].slen := 0;
  undefine ports[b].kept;
  ports[b].kept_valid := false;
end;

procedure reset_port(b : Bank);
begin
  undefine ports[b].port;
  ports[b].port_valid := false;
  ports[b].owed := 0;
  empty_skid(b);
end;

procedure reset_bank(b : Bank);
begin
  undefine ports[b].held;
  ports[b].hlen := 0;
end;

-- Start
startstate "joint reset released"
begin
  for s : Slice do
    reset_slice(s);
  end;
  for b : Bank do
    reset_queues(b);
    reset_port(b);
    reset_bank(b);
  end;
  draining := false;
  epoch := 0;
  resets := 0;
end;

-- Address generator
ruleset s : Slice; b : Bank do
  rule "alloc_new"
    !draining & slice[s].wlen < WINDOW & in_use(s) < SLOTS
  ==>
  var t : Seq;
  begin
    t := slice[s].tail;
    assert slice[s].slot[slot_of(t)] = Free "allocated slot is not free";
    slice[s].slot[slot_of(t)] := Window;
    slice[s].window[slice[s].wlen].bank := b;
    slice[s].window[slice[s].wlen].seq := t;
    slice[s].wlen := slice[s].wlen + 1;
    assert count[s][b] < WINDOW "entry count overflow";
    count[s][b] := count[s][b] + 1;
    slice[s].tail := next_seq(t);
  end;
end;

-- Allocator grants
ruleset s : Slice; b : Bank do
  rule "grant"
    count[s][b] > 0
    & (FAULT_ROOM_FIFO_ONLY ? ports[b].flen < FIFO : ports[b].credit > 0)
  ==>
  begin
    count[s][b] := count[s][b] - 1;
    if !FAULT_ROOM_FIFO_ONLY then
      ports[b].credit := ports[b].credit - 1;
    endif;
    assert slice[s].glen < WINDOW "grants overflow";
    slice[s].grants[slice[s].glen] := b;
    slice[s].glen := slice[s].glen + 1;
  end;
end;

-- Issue oldest entry of granted bank
ruleset s : Slice do
  rule "issue"
    slice[s].glen > 0
  ==>
  var b     : Bank;
      found : boolean;
      pick  : 0..WINDOW - 1;
      e     : Entry;
  begin
    b := slice[s].grants[0];
    for i := 0 to WINDOW - 1 do
      if i + 1 < slice[s].glen then
        slice[s].grants[i] := slice[s].grants[i + 1];
      endif;
    end;
    slice[s].glen := slice[s].glen - 1;
    undefine slice[s].grants[slice[s].glen];

    found := false;
    for i := 0 to WINDOW - 1 do
      if i < slice[s].wlen then
        if !found & slice[s].window[i].bank = b then
          found := true;
          pick := i;
        endif;
      endif;
    end;
    assert found "grant finds no entry";

    e := slice[s].window[pick];
    for i := 0 to WINDOW - 1 do
      if i >= pick & i + 1 < slice[s].wlen then
        slice[s].window[i] := slice[s].window[i + 1];
      endif;
    end;
    slice[s].wlen := slice[s].wlen - 1;
    undefine slice[s].window[slice[s].wlen];

    assert slice[s].slot[slot_of(e.seq)] = Window "issued slot not in window";
    slice[s].slot[slot_of(e.seq)] := Flight;
    assert slice[s].rlen < REQ_QUEUE "request path overflow";
    slice[s].reqs[slice[s].rlen].slice := s;
    slice[s].reqs[slice[s].rlen].bank := b;
    slice[s].reqs[slice[s].rlen].seq := e.seq;
    slice[s].reqs[slice[s].rlen].epoch := epoch;
    slice[s].rlen := slice[s].rlen + 1;
  end;
end;

-- Request FIFO write
ruleset s : Slice do
  rule "fifo_write"
    slice[s].rlen > 0
  ==>
  var r : Request;
  begin
    r := slice[s].reqs[0];
    for i := 0 to REQ_QUEUE - 1 do
      if i + 1 < slice[s].rlen then
        slice[s].reqs[i] := slice[s].reqs[i + 1];
      endif;
    end;
    slice[s].rlen := slice[s].rlen - 1;
    undefine slice[s].reqs[slice[s].rlen];

    assert ports[r.bank].flen < FIFO "request finds its bank FIFO full";
    ports[r.bank].fifo[ports[r.bank].flen] := r;
    ports[r.bank].flen := ports[r.bank].flen + 1;
  end;
end;

-- Request FIFO pop to port register
ruleset b : Bank do
  rule "fifo_pop"
    ports[b].flen > 0 & !ports[b].port_valid
  ==>
  begin
    ports[b].port := ports[b].fifo[0];
    ports[b].port_valid := true;
    for i := 0 to FIFO - 1 do
      if i + 1 < ports[b].flen then
        ports[b].fifo[i] := ports[b].fifo[i + 1];
      endif;
    end;
    ports[b].flen := ports[b].flen - 1;
    undefine ports[b].fifo[ports[b].flen];
    if !FAULT_ROOM_FIFO_ONLY then
      ports[b].credit := ports[b].credit + 1;
    endif;
    if !FAULT_OWED_AT_ACCEPT then
      ports[b].owed := ports[b].owed + 1;
    endif;
  end;
end;

-- Bank accepts
ruleset b : Bank do
  rule "bank_accept"
    ports[b].port_valid & ports[b].hlen < BANK_CAP
  ==>
  begin
    ports[b].held[ports[b].hlen] := ports[b].port;
    ports[b].hlen := ports[b].hlen + 1;
    undefine ports[b].port;
    ports[b].port_valid := false;
    if FAULT_OWED_AT_ACCEPT then
      ports[b].owed := ports[b].owed + 1;
    endif;
  end;
end;

-- Port stage takes a response, banks answer in any order
ruleset b : Bank; i : 0..BANK_CAP - 1 do
  rule "port_accept"
    i < ports[b].hlen
    & (draining
       | ports[b].slen < SKID
       | (is_head(ports[b].held[i]) & !ports[b].kept_valid))
  ==>
  var r : Request;
  begin
    r := ports[b].held[i];
    for j := 0 to BANK_CAP - 1 do
      if j >= i & j + 1 < ports[b].hlen then
        ports[b].held[j] := ports[b].held[j + 1];
      endif;
    end;
    ports[b].hlen := ports[b].hlen - 1;
    undefine ports[b].held[ports[b].hlen];

    assert ports[b].owed > 0 "response on a port that owes none";
    ports[b].owed := ports[b].owed - 1;
    if draining then
      -- discarded
    elsif ports[b].slen < SKID then
      ports[b].skid[ports[b].slen] := r;
      ports[b].slen := ports[b].slen + 1;
    else
      ports[b].kept := r;
      ports[b].kept_valid := true;
    endif;
  end;
end;

-- Response crossbar to reorder buffer
-- Index SKID selects the kept entry. Head responses go first.
ruleset s : Slice; b : Bank; i : 0..SKID do
  rule "deliver"
    (i < SKID ->  i < ports[b].slen & ports[b].skid[i].slice = s)
    & (i = SKID -> ports[b].kept_valid & ports[b].kept.slice = s)
    & (head_waiting(s) ->
         (i < SKID ? is_head(ports[b].skid[i]) : is_head(ports[b].kept)))
  ==>
  var r : Request;
      k : Slot;
  begin
    if i = SKID then
      r := ports[b].kept;
      undefine ports[b].kept;
      ports[b].kept_valid := false;
    else
      r := ports[b].skid[i];
      for j := 0 to SKID - 1 do
        if j >= i & j + 1 < ports[b].slen then
          ports[b].skid[j] := ports[b].skid[j + 1];
        endif;
      end;
      ports[b].slen := ports[b].slen - 1;
      undefine ports[b].skid[ports[b].slen];
    endif;

    k := slot_of(r.seq);
    assert slice[s].slot[k] = Flight "response for a slot that is not outstanding";
    assert r.epoch = epoch "stale response enters the new stream";
    slice[s].slot[k] := Valid;
    slice[s].data[k] := r;
  end;
end;

-- In-order drain
ruleset s : Slice do
  rule "drain"
    slice[s].slot[slot_of(slice[s].head)] = Valid
  ==>
  var k : Slot;
  begin
    k := slot_of(slice[s].head);
    assert slice[s].data[k].seq = slice[s].head "element is not its slot's data";
    assert slice[s].data[k].epoch = epoch "element from an old stream";
    slice[s].slot[k] := Free;
    undefine slice[s].data[k];
    slice[s].head := next_seq(slice[s].head);
  end;
end;

-- Core reset alone
-- The port stage keeps its presented requests and owed counts. The skid
-- entries are emptied because they hold responses of the old stream.
rule "core_reset"
  resets < RESETS
==>
begin
  for s : Slice do
    reset_slice(s);
  end;
  for b : Bank do
    reset_queues(b);
    if !FAULT_SKID_KEPT then
      empty_skid(b);
    endif;
  end;
  draining := true;
  epoch := epoch + 1;
  resets := resets + 1;
end;

rule "drain_end"
  draining & forall b : Bank do ports[b].owed = 0 end
==>
begin
  draining := false;
end;

-- Joint reset with the banks
rule "joint_reset"
  resets < RESETS
==>
begin
  for s : Slice do
    reset_slice(s);
  end;
  for b : Bank do
    reset_queues(b);
    reset_port(b);
    if !FAULT_BANK_NO_RESET then
      reset_bank(b);
    endif;
  end;
  draining := false;
  epoch := epoch + 1;
  resets := resets + 1;
end;

-- Copy counts
function in_window(s : Slice; k : Slot) : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < slice[s].wlen then
      if slot_of(slice[s].window[i].seq) = k then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function in_flight(s : Slice; k : Slot) : 0..16;
var n : 0..16;
begin
  n := 0;
  for t : Slice do
    for i := 0 to REQ_QUEUE - 1 do
      if i < slice[t].rlen then
        if current(slice[t].reqs[i], s, k) then n := n + 1; endif;
      endif;
    end;
  end;
  for b : Bank do
    for i := 0 to FIFO - 1 do
      if i < ports[b].flen then
        if current(ports[b].fifo[i], s, k) then n := n + 1; endif;
      endif;
    end;
    if ports[b].port_valid then
      if current(ports[b].port, s, k) then n := n + 1; endif;
    endif;
    for i := 0 to BANK_CAP - 1 do
      if i < ports[b].hlen then
        if current(ports[b].held[i], s, k) then n := n + 1; endif;
      endif;
    end;
    for i := 0 to SKID - 1 do
      if i < ports[b].slen then
        if current(ports[b].skid[i], s, k) then n := n + 1; endif;
      endif;
    end;
    if ports[b].kept_valid then
      if current(ports[b].kept, s, k) then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function entries_of(s : Slice; b : Bank) : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < slice[s].wlen then
      if slice[s].window[i].bank = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function reported(s : Slice; b : Bank) : 0..2 * WINDOW;
var n : 0..2 * WINDOW;
begin
  n := count[s][b];
  for i := 0 to WINDOW - 1 do
    if i < slice[s].glen then
      if slice[s].grants[i] = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function grants_in_flight(b : Bank) : 0..16;
var n : 0..16;
begin
  n := 0;
  for s : Slice do
    for i := 0 to WINDOW - 1 do
      if i < slice[s].glen then
        if slice[s].grants[i] = b then n := n + 1; endif;
      endif;
    end;
    for i := 0 to REQ_QUEUE - 1 do
      if i < slice[s].rlen then
        if slice[s].reqs[i].bank = b then n := n + 1; endif;
      endif;
    end;
  end;
  return n;
end;

function presented(b : Bank) : 0..MAX_OWED;
begin
  return (ports[b].port_valid ? 1 : 0) + ports[b].hlen;
end;

function stale_inside() : boolean;
begin
  for s : Slice do
    for i := 0 to REQ_QUEUE - 1 do
      if i < slice[s].rlen then
        if slice[s].reqs[i].epoch != epoch then return true; endif;
      endif;
    end;
  end;
  for b : Bank do
    for i := 0 to FIFO - 1 do
      if i < ports[b].flen then
        if ports[b].fifo[i].epoch != epoch then return true; endif;
      endif;
    end;
    for i := 0 to SKID - 1 do
      if i < ports[b].slen then
        if ports[b].skid[i].epoch != epoch then return true; endif;
      endif;
    end;
    if ports[b].kept_valid then
      if ports[b].kept.epoch != epoch then return true; endif;
    endif;
  end;
  return false;
end;

function quiet() : boolean;
begin
  return !draining
    & (forall s : Slice do forall k : Slot do slice[s].slot[k] = Free end end)
    & (forall b : Bank do presented(b) = 0 & ports[b].slen = 0
                          & !ports[b].kept_valid end);
end;

-- Ownership
invariant "slot owned by exactly one place"
  forall s : Slice do forall k : Slot do
    (slice[s].slot[k] = Free   -> in_window(s, k) = 0 & in_flight(s, k) = 0)
  & (slice[s].slot[k] = Window -> in_window(s, k) = 1 & in_flight(s, k) = 0)
  & (slice[s].slot[k] = Flight -> in_window(s, k) = 0 & in_flight(s, k) = 1)
  & (slice[s].slot[k] = Valid  -> in_window(s, k) = 0 & in_flight(s, k) = 0)
  end end;

invariant "slots in use match head and tail"
  forall s : Slice do
    in_use(s) <= SLOTS
    & forall k : Slot do
        (slice[s].slot[k] != Free)
        = ((k + 2 * SLOTS - slot_of(slice[s].head)) % SLOTS < in_use(s))
      end
  end;

-- Grants and credits
invariant "every reported entry is counted once"
  forall s : Slice do forall b : Bank do
    reported(s, b) = entries_of(s, b)
  end end;

invariant "bank FIFO room covers grants in flight"
  FAULT_ROOM_FIFO_ONLY
  | forall b : Bank do
      ports[b].credit + grants_in_flight(b) + ports[b].flen = FIFO
    end;

-- Reset
invariant "owed count matches the port and bank"
  FAULT_OWED_AT_ACCEPT | FAULT_BANK_NO_RESET
  | forall b : Bank do ports[b].owed = presented(b) end;

invariant "old stream stays beyond the port register"
  FAULT_SKID_KEPT | !stale_inside();

invariant "slices idle while the port stage drains"
  draining -> forall s : Slice do
    slice[s].wlen = 0 & in_use(s) = 0
  end;

-- Progress
liveness "every outstanding request can complete"
  quiet();
