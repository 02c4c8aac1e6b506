-- ===========================================================================
-- igu_pipeline.m : one slice and its allocator loop, cycle by cycle
-- ===========================================================================

-- Sizes
const
  BANKS  : 2;
  WINDOW : 2;
  SLOTS  : 3;
  FIFO   : 2;
  SKID   : 2;

  NONE   : BANKS;
  NOSLOT : SLOTS;

-- Faults
-- Each switch set to true brings back one counterexample of the findings.
const
  FAULT_LEVEL_DEMAND    : false;
  FAULT_DRAIN_NO_FLIGHT : false;
  FAULT_READY_REGISTER  : false;

-- Types
type
  Bank      : 0..BANKS - 1;
  BankOpt   : 0..BANKS;
  Slot      : 0..SLOTS - 1;
  SlotOpt   : 0..SLOTS;
  Seq       : 0..2 * SLOTS - 1;

  -- Seq is the slot with a lap bit. It also stands for the data.
  Entry : record
    bank : Bank;
    seq  : Seq;
  end;

  Carried : record
    valid : boolean;
    bank  : Bank;
    seq   : Seq;
  end;

  Held : record
    valid : boolean;
    seq   : Seq;
  end;

-- State
var
  -- issue window, oldest first
  window  : array [0..WINDOW - 1] of Entry;
  wlen    : 0..WINDOW;
  tail    : Seq;

  -- new-entry reports: slice register, top input register
  new_out : BankOpt;
  new_in  : BankOpt;

  -- allocator
  count   : array [Bank] of 0..WINDOW;
  credit  : array [Bank] of 0..FIFO;

  -- grant: top register, slice register
  grant_top   : BankOpt;
  grant_slice : BankOpt;

  -- request: slice register, top input register
  req_out : Carried;
  req_in  : Carried;

  -- bank FIFOs, port registers and banks
  fifo    : array [Bank] of array [0..FIFO - 1] of Seq;
  flen    : array [Bank] of 0..FIFO;
  port    : array [Bank] of Held;
  at_bank : array [Slot] of Held;

  -- response input register and reorder buffer
  rsp_in  : Held;
  valid   : array [Slot] of boolean;
  data    : array [Slot] of Seq;
  head    : Seq;

  -- drain: macro read, output register, skid buffer
  read      : Held;
  out       : Held;
  skid      : array [0..SKID - 1] of Seq;
  sklen     : 0..SKID;
  ready_reg : boolean;
  taken     : Seq;

-- Helpers
function slot_of(seq : Seq) : Slot;
begin
  return seq % SLOTS;
end;

function next_seq(seq : Seq) : Seq;
begin
  return (seq + 1) % (2 * SLOTS);
end;

function in_use() : 0..2 * SLOTS;
begin
  return (tail + 2 * SLOTS - head) % (2 * SLOTS);
end;

function oldest_of(b : Bank) : 0..WINDOW;
begin
  for i := 0 to WINDOW - 1 do
    if i < wlen then
      if window[i].bank = b then
        return i;
      endif;
    endif;
  end;
  return WINDOW;
end;

function entries_of(b : Bank) : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for i := 0 to WINDOW - 1 do
    if i < wlen then
      if window[i].bank = b then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function drain_room() : boolean;
var held : 0..SKID + 2;
begin
  held := sklen + (out.valid ? 1 : 0);
  if !FAULT_DRAIN_NO_FLIGHT & read.valid then
    held := held + 1;
  endif;
  return held < SKID + 1;
end;

-- Start
startstate "reset released"
begin
  undefine window;
  wlen := 0;
  tail := 0;
  new_out := NONE;
  new_in := NONE;
  for b : Bank do
    count[b] := 0;
    credit[b] := FIFO;
    undefine fifo[b];
    flen[b] := 0;
    port[b].valid := false;
    undefine port[b].seq;
  end;
  grant_top := NONE;
  grant_slice := NONE;
  req_out.valid := false;
  undefine req_out.bank;
  undefine req_out.seq;
  req_in := req_out;
  for k : Slot do
    at_bank[k].valid := false;
    undefine at_bank[k].seq;
    valid[k] := false;
    undefine data[k];
  end;
  rsp_in.valid := false;
  undefine rsp_in.seq;
  head := 0;
  read := rsp_in;
  out := rsp_in;
  undefine skid;
  sklen := 0;
  ready_reg := false;
  taken := 0;
end;

-- One core cycle
-- The inputs are the bank of a new index (NONE for no index), the bank that
-- the allocator's round robin offers this slice (NONE when another slice
-- wins), each bank's request ready, the slot that the banks answer (NOSLOT
-- for none) and elem_ready. Every register below takes its next value from
-- the values at the start of the cycle.
ruleset new_bank : BankOpt; offer : BankOpt; ready0 : boolean; ready1 : boolean;
        answer : SlotOpt; elem_ready : boolean do
  rule "cycle"
    (offer != NONE ->
       count[offer] > 0
       & credit[offer] > 0)
    & (answer != NOSLOT -> at_bank[answer].valid)
  ==>
  var bank_ready : array [Bank] of boolean;
      pick       : 0..WINDOW;
      e          : Entry;
      w          : array [0..WINDOW - 1] of Entry;
      n          : 0..WINDOW;
      r          : Seq;
      take       : boolean;
      advance    : boolean;
      landed     : Held;
      next_port  : array [Bank] of Held;
      popped     : array [Bank] of boolean;
      room       : boolean;
      used       : 0..2 * SLOTS;
  begin
    room := drain_room();
    used := in_use();
    bank_ready[0] := ready0;
    bank_ready[1] := ready1;

    -- Drain to the east edge
    take := out.valid & elem_ready;
    if take then
      assert out.seq = taken "elements leave out of order";
      taken := next_seq(taken);
    endif;
    advance := !out.valid | (FAULT_READY_REGISTER ? ready_reg : elem_ready);
    ready_reg := elem_ready;
    landed := read;

    if advance then
      if sklen > 0 then
        out.valid := true;
        out.seq := skid[0];
        for i := 0 to SKID - 1 do
          if i + 1 < sklen then skid[i] := skid[i + 1]; endif;
        end;
        sklen := sklen - 1;
        undefine skid[sklen];
      elsif landed.valid then
        out := landed;
        landed.valid := false;
      else
        out.valid := false;
        undefine out.seq;
      endif;
    endif;
    if landed.valid then
      assert sklen < SKID "drain skid buffer overflow";
      skid[sklen] := landed.seq;
      sklen := sklen + 1;
    endif;

    -- Head read
    if valid[slot_of(head)] & room then
      assert data[slot_of(head)] = head "element is not its slot's data";
      read.valid := true;
      read.seq := data[slot_of(head)];
      valid[slot_of(head)] := false;
      undefine data[slot_of(head)];
      head := next_seq(head);
    else
      read.valid := false;
      undefine read.seq;
    endif;

    -- Reorder write
    if rsp_in.valid then
      r := rsp_in.seq;
      assert !valid[slot_of(r)] "duplicate response";
      valid[slot_of(r)] := true;
      data[slot_of(r)] := r;
    endif;

    -- Response from the banks
    if answer != NOSLOT then
      rsp_in := at_bank[answer];
      at_bank[answer].valid := false;
      undefine at_bank[answer].seq;
    else
      rsp_in.valid := false;
      undefine rsp_in.seq;
    endif;

    -- Bank ports and FIFO pop
    for b : Bank do
      next_port[b] := port[b];
      popped[b] := false;
      if port[b].valid & bank_ready[b] then
        assert !at_bank[slot_of(port[b].seq)].valid "slot already at a bank";
        at_bank[slot_of(port[b].seq)] := port[b];
        next_port[b].valid := false;
        undefine next_port[b].seq;
      endif;
      if !next_port[b].valid & flen[b] > 0 then
        next_port[b].valid := true;
        next_port[b].seq := fifo[b][0];
        for i := 0 to FIFO - 1 do
          if i + 1 < flen[b] then fifo[b][i] := fifo[b][i + 1]; endif;
        end;
        flen[b] := flen[b] - 1;
        undefine fifo[b][flen[b]];
        popped[b] := true;
      endif;
    end;
    port := next_port;

    -- FIFO write from the top input register
    if req_in.valid then
      assert flen[req_in.bank] < FIFO "request finds its bank FIFO full";
      fifo[req_in.bank][flen[req_in.bank]] := req_in.seq;
      flen[req_in.bank] := flen[req_in.bank] + 1;
      if FAULT_LEVEL_DEMAND then
        count[req_in.bank] := count[req_in.bank] - 1;
      endif;
    endif;
    req_in := req_out;

    -- Issue select
    w := window;
    n := wlen;
    if grant_slice != NONE then
      pick := oldest_of(grant_slice);
      assert pick < WINDOW "grant finds no entry";
      e := window[pick];
      for i := 0 to WINDOW - 1 do
        if i >= pick & i + 1 < wlen then w[i] := window[i + 1]; endif;
      end;
      n := n - 1;
      undefine w[n];
      req_out.valid := true;
      req_out.bank := e.bank;
      req_out.seq := e.seq;
    else
      req_out.valid := false;
      undefine req_out.bank;
      undefine req_out.seq;
    endif;
    grant_slice := grant_top;

    -- Allocator
    if new_in != NONE then
      assert count[new_in] < WINDOW "entry count overflow";
      count[new_in] := count[new_in] + 1;
    endif;
    new_in := new_out;
    grant_top := offer;
    if offer != NONE then
      if !FAULT_LEVEL_DEMAND then
        count[offer] := count[offer] - 1;
      endif;
      credit[offer] := credit[offer] - 1;
    endif;
    for b : Bank do
      if popped[b] then
        credit[b] := credit[b] + 1;
      endif;
    end;

    -- Address generator
    -- Window room and reorder credit are read from the registers, so an
    -- entry issued or a slot drained in this cycle frees room one cycle later.
    if new_bank != NONE & wlen < WINDOW & used < SLOTS then
      w[n].bank := new_bank;
      w[n].seq := tail;
      n := n + 1;
      tail := next_seq(tail);
      new_out := new_bank;
    else
      new_out := NONE;
    endif;
    window := w;
    wlen := n;
  end;
end;

-- Copies of a slot
function copies(k : Slot) : 0..16;
var c : 0..16;
begin
  c := 0;
  for i := 0 to WINDOW - 1 do
    if i < wlen then
      if slot_of(window[i].seq) = k then c := c + 1; endif;
    endif;
  end;
  if req_out.valid then
    if slot_of(req_out.seq) = k then c := c + 1; endif;
  endif;
  if req_in.valid then
    if slot_of(req_in.seq) = k then c := c + 1; endif;
  endif;
  for b : Bank do
    for i := 0 to FIFO - 1 do
      if i < flen[b] then
        if slot_of(fifo[b][i]) = k then c := c + 1; endif;
      endif;
    end;
    if port[b].valid then
      if slot_of(port[b].seq) = k then c := c + 1; endif;
    endif;
  end;
  if at_bank[k].valid then c := c + 1; endif;
  if rsp_in.valid then
    if slot_of(rsp_in.seq) = k then c := c + 1; endif;
  endif;
  if valid[k] then c := c + 1; endif;
  return c;
end;

function grants_to(b : Bank) : 0..4;
begin
  return (grant_top = b ? 1 : 0) + (grant_slice = b ? 1 : 0);
end;

function requests_to(b : Bank) : 0..2;
begin
  return (req_out.valid ? (req_out.bank = b ? 1 : 0) : 0)
       + (req_in.valid ? (req_in.bank = b ? 1 : 0) : 0);
end;

function reports_of(b : Bank) : 0..2;
begin
  return (new_out = b ? 1 : 0) + (new_in = b ? 1 : 0);
end;

function quiet() : boolean;
begin
  return in_use() = 0 & !read.valid & !out.valid & sklen = 0;
end;

-- Ownership
invariant "slot owned by exactly one place"
  in_use() <= SLOTS
  & forall k : Slot do
      copies(k) = (((k + 2 * SLOTS - slot_of(head)) % SLOTS < in_use()) ? 1 : 0)
    end;

-- Grants and credits
invariant "every reported entry is counted once"
  FAULT_LEVEL_DEMAND
  | forall b : Bank do
      count[b] + reports_of(b) + grants_to(b) = entries_of(b)
    end;

invariant "bank FIFO room covers grants in flight"
  forall b : Bank do
      credit[b] + grants_to(b) + requests_to(b) + flen[b] = FIFO
    end;

-- Drain
invariant "drain holds elements in order"
  (out.valid -> out.seq = taken)
  & forall i : 0..SKID - 1 do
      i < sklen -> skid[i] = (taken + i + (out.valid ? 1 : 0)) % (2 * SLOTS)
    end;

-- Progress
liveness "every outstanding request can complete"
  quiet();
