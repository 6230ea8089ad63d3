-- ============================================================================
-- pipeline.m
-- Header buffer release pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  -- 0 default, 1 link decided without the same edge's grant, 2 mark placed
  -- without it, 3 credit rule on the total of free entries, 4 reads take the
  -- bank port even when a write meets a full write buffer, 5 no late record,
  -- 6 wait bound one cycle short, 7 record handed to the lowest passed head,
  -- 8 record age cleared only when a head takes the record, 9 mark on an
  -- empty queue rides on the newest message in flight of any queue. Variants
  -- 5 and 7 give no trace at the sizes run (README section 3.4) and are not
  -- listed in the Makefile.
  VARIANT       : 0;

  -- 1 counts the waits of eligible heads and leaves the marks out. A mark
  -- takes a slot and changes nothing else that the arbiter sees.
  WAITS         : (VARIANT = 5 | VARIANT = 6 | VARIANT = 7) ? 1 : 0;

  -- A read meets a full write buffer and a write only with RING + 2 entries
  -- held in one bank, so variant 4 runs with 3 rows. With two queues the
  -- round robin alone grants a passed head at its next offer, so variants 5
  -- and 7 run with three.
  QUEUES        : (VARIANT = 5 | VARIANT = 7) ? 3 : 2;
  BANKS         : 2;
  ROWS          : (VARIANT = 4) ? 3 : 2;
  ENTRIES       : BANKS * ROWS;
  LINK_CREDITS  : ENTRIES;
  LINK_DEPTH    : QUEUES + 1;
  RING          : 1;    -- write buffer per bank, 2 in the block
  EGRESS_DEPTH  : 2;    -- egress buffer room, reads in flight included
  MARK_LIMIT    : 1;    -- outstanding marks per queue, 2 runs past five minutes
  MARKS         : (WAITS = 1) ? 0 : 1;
  IN_BLOCK      : ENTRIES + 1 + EGRESS_DEPTH;
  DRAIN_CYCLES  : 40;
  LATE_HOLD     : 8;    -- record age at which link credit return stops

  -- 1 keeps the record's age and the link credit hold. The pipeline run
  -- leaves them out, which keeps it within five minutes; the release run
  -- and variant 8 keep them (README section 3.5).
  AGES          : (WAITS = 1 | VARIANT = 8) ? 1 : 0;

  -- cycles of ready and a fabric credit, the tightest that holds
  BOUND         : ((QUEUES = 3) ? 10 : 6) - ((VARIANT = 6) ? 1 : 0);

type
  queue_t  : 0..QUEUES-1;
  entry_t  : 0..ENTRIES-1;
  bank_t   : 0..BANKS-1;
  credit_t : 0..LINK_CREDITS;
  seq_t    : 0..IN_BLOCK;
  input_t  : 0..2*QUEUES;   -- none, header of queue k-1, mark for queue k-QUEUES-1
  wait_t   : 0..BOUND;
  kind_t   : enum { NONE, HEADER, MARK };

  slot_t : record
    kind : kind_t;
    q    : queue_t;
    e    : entry_t;
  end;

  link_t : record
    word  : entry_t;
    value : entry_t;
  end;

  link_queue_t : record
    n : 0..LINK_DEPTH+2;
    l : array[0..LINK_DEPTH+1] of link_t;
  end;

  flight_t : record
    v     : boolean;
    q     : queue_t;
    e     : entry_t;
    seq   : seq_t;
    marks : array[queue_t] of boolean;
  end;

  list_t : record
    hv : boolean;
    h  : entry_t;
    sv : boolean;
    s  : entry_t;
    t  : entry_t;
  end;

  payload_t : record
    q   : queue_t;
    seq : seq_t;
  end;

  pending_t : record
    n     : 0..MARK_LIMIT;
    ahead : array[0..MARK_LIMIT-1] of seq_t;
  end;

  -- oldest first; a slot whose entry was read in the buffer stays as a hole
  ring_t : record
    n    : 0..RING+1;
    live : array[0..RING] of boolean;
    e    : array[0..RING] of entry_t;
  end;

  state_t : record
    held     : credit_t;                          -- partner
    lcr      : boolean;
    view     : credit_t;                          -- partner's credits as the block counts them
    owed     : credit_t;
    i1       : array[0..1] of slot_t;
    i2       : array[0..1] of slot_t;
    free     : array[entry_t] of boolean;
    data     : array[entry_t] of payload_t;       -- payload, wherever it is held
    written  : array[entry_t] of boolean;         -- payload in its bank
    ring     : array[bank_t] of ring_t;           -- payload write buffers
    open     : array[bank_t] of boolean;          -- a read granted now cannot wait
    young    : array[queue_t] of boolean;         -- head written at the last edge
    gnt_above : queue_t;                          -- last grant, round robin searches above it
    late     : array[queue_t] of boolean;         -- late record, at most one set
    late_age : 0..LATE_HOLD;                      -- cycles the record has been held
    wait     : array[queue_t] of wait_t;          -- cycles an eligible head has waited
    mark     : array[entry_t] of boolean;
    next     : array[entry_t] of entry_t;         -- next-pointer macros
    link     : array[bank_t] of link_queue_t;
    list     : array[queue_t] of list_t;
    rd       : flight_t;                          -- grant and read register
    r1       : flight_t;
    egress_n : 0..EGRESS_DEPTH;
    egress   : array[0..EGRESS_DEPTH-1] of flight_t;
    next_seq : array[queue_t] of seq_t;
    arrived  : array[queue_t] of boolean;
    pending  : array[queue_t] of pending_t;       -- marks not yet completed
  end;

var
  st : state_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank(e : entry_t) : bank_t;
begin
  return e % BANKS;
end;

function free_in(b : bank_t) : 0..ROWS;
var n : 0..ROWS;
begin
  n := 0;
  for e : entry_t do
    if st.free[e] & bank(e) = b then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free(b : bank_t) : entry_t;
begin
  for e : entry_t do
    if st.free[e] & bank(e) = b then
      return e;
    endif;
  endfor;
  error "credited slot dropped";
  return 0;
end;

function is_header(k : input_t) : boolean;
begin
  return k >= 1 & k <= QUEUES;
end;

function is_mark(k : input_t) : boolean;
begin
  return k > QUEUES;
end;

function input_queue(k : input_t) : queue_t;
begin
  return (k - 1) % QUEUES;
end;

function headers_in(a : input_t; b : input_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if is_header(a) then
    n := n + 1;
  endif;
  if is_header(b) then
    n := n + 1;
  endif;
  return n;
end;

function slot_headers() : 0..2;
var n : 0..2;
begin
  n := 0;
  for k := 0 to 1 do
    if st.i1[k].kind = HEADER then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function marks_queued(q : queue_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for k := 0 to 1 do
    if st.i1[k].kind = MARK then
      if st.i1[k].q = q then
        n := n + 1;
      endif;
    endif;
    if st.i2[k].kind = MARK then
      if st.i2[k].q = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function bank_written(b : bank_t) : boolean;
begin
  for k := 0 to 1 do
    if st.i2[k].kind = HEADER then
      if bank(st.i2[k].e) = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function in_ring(b : bank_t; e : entry_t) : boolean;
begin
  for i := 0 to RING-1 do
    if i < st.ring[b].n then
      if st.ring[b].live[i] then
        if st.ring[b].e[i] = e then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

function read_hits() : boolean;
begin
  return st.rd.v & in_ring(bank(st.rd.e), st.rd.e);
end;

-- The head of a ring leaves without the port when it is a hole or read now
function ring_skips(b : bank_t) : boolean;
begin
  if st.ring[b].n = 0 then
    return false;
  endif;
  if !st.ring[b].live[0] then
    return true;
  endif;
  if !st.rd.v then
    return false;
  endif;
  return st.rd.e = st.ring[b].e[0];
end;

-- Reads come first unless a write meets a full ring
function must_drain(b : bank_t) : boolean;
begin
  return VARIANT != 4 & bank_written(b) & st.ring[b].n = RING & !ring_skips(b);
end;

function read_waits() : boolean;
begin
  return st.rd.v & !read_hits() & must_drain(bank(st.rd.e));
end;

function room() : boolean;
var n : 0..EGRESS_DEPTH+2;
begin
  n := st.egress_n;
  if st.rd.v then
    n := n + 1;
  endif;
  if st.r1.v then
    n := n + 1;
  endif;
  return n < EGRESS_DEPTH;
end;

-- Eligibility from registered state. A head leaves only with its successor
-- in flops or as the queue's only entry.
function eligible(q : queue_t) : boolean;
begin
  if !st.list[q].hv then
    return false;
  endif;
  return st.list[q].sv | st.list[q].h = st.list[q].t;
end;

function any_young() : boolean;
begin
  return exists r : queue_t do eligible(r) & st.young[r] endexists;
end;

-- Bank open, or with no young head offered, a ring of RING - 1 entries whose
-- bank no read holds (section 3.2, third kind of offer)
function open_now(b : bank_t) : boolean;
begin
  if st.open[b] then
    return true;
  endif;
  if any_young() | st.ring[b].n != RING - 1 then
    return false;
  endif;
  if st.rd.v then
    return bank(st.rd.e) != b;
  endif;
  return true;
end;

-- offered when its read cannot wait
function offered(q : queue_t) : boolean;
begin
  return eligible(q) & (st.young[q] | open_now(bank(st.list[q].h)));
end;

-- A cycle without a fabric credit stands for every reason outside the model
-- that the class does not grant.
function can_grant(credit : boolean) : boolean;
begin
  return credit & room() & !read_waits();
end;

-- Grant, the recorded head first, then round robin above the last grant
function pick(credit : boolean) : 0..QUEUES;
var q : queue_t;
begin
  if !can_grant(credit) then
    return 0;
  endif;
  if VARIANT != 5 then
    for r : queue_t do
      if st.late[r] & offered(r) then
        return r + 1;
      endif;
    endfor;
  endif;
  for i := 1 to QUEUES do
    q := (st.gnt_above + i) % QUEUES;
    if offered(q) then
      return q + 1;
    endif;
  endfor;
  return 0;
end;

function recorded() : boolean;
begin
  return exists r : queue_t do st.late[r] endexists;
end;

-- a header of the class at I2, written at this edge
function arriving() : boolean;
begin
  return st.i2[0].kind = HEADER | st.i2[1].kind = HEADER;
end;

function in_block(var s : state_t; q : queue_t) : seq_t;
var n : seq_t;
begin
  n := 0;
  for e : entry_t do
    if !s.free[e] then
      if !isundefined(s.data[e].q) then
        if s.data[e].q = q then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  if s.r1.v then
    if s.r1.q = q then
      n := n + 1;
    endif;
  endif;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < s.egress_n then
      if s.egress[i].q = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function clear_flight() : flight_t;
var f : flight_t;
begin
  undefine f;
  f.v := false;
  return f;
end;

function empty_slot() : slot_t;
var s : slot_t;
begin
  undefine s;
  s.kind := NONE;
  return s;
end;

procedure complete(var s : state_t; q : queue_t);
begin
  assert s.pending[q].n > 0 "done count advances with no mark outstanding";
  assert s.pending[q].ahead[0] = 0 "done count advances before an older message was accepted";
  for i := 0 to MARK_LIMIT-1 do
    if i + 1 < s.pending[q].n then
      s.pending[q].ahead[i] := s.pending[q].ahead[i+1];
    else
      undefine s.pending[q].ahead[i];
    endif;
  endfor;
  s.pending[q].n := s.pending[q].n - 1;
end;

-- Sequence numbers count from the oldest message of a queue still in the
-- block, so that the order check adds no states of its own.
procedure renumber(var s : state_t; q : queue_t);
begin
  s.next_seq[q] := s.next_seq[q] - 1;
  for e : entry_t do
    if !isundefined(s.data[e].q) then
      if s.data[e].q = q then
        s.data[e].seq := s.data[e].seq - 1;
      endif;
    endif;
  endfor;
  if s.r1.v then
    if s.r1.q = q then
      s.r1.seq := s.r1.seq - 1;
    endif;
  endif;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < s.egress_n then
      if s.egress[i].q = q then
        s.egress[i].seq := s.egress[i].seq - 1;
      endif;
    endif;
  endfor;
end;

procedure push_ring(var s : state_t; b : bank_t; e : entry_t);
begin
  if s.ring[b].n >= RING then
    error "write buffer overflow, credited slot dropped";
  endif;
  s.ring[b].live[s.ring[b].n] := true;
  s.ring[b].e[s.ring[b].n] := e;
  s.ring[b].n := s.ring[b].n + 1;
end;

procedure pop_ring(var s : state_t; b : bank_t);
begin
  for i := 0 to RING-1 do
    s.ring[b].live[i] := s.ring[b].live[i+1];
    if isundefined(s.ring[b].e[i+1]) then
      undefine s.ring[b].e[i];
    else
      s.ring[b].e[i] := s.ring[b].e[i+1];
    endif;
  endfor;
  s.ring[b].live[RING] := false;
  undefine s.ring[b].e[RING];
  s.ring[b].n := s.ring[b].n - 1;
end;

procedure push_link(var s : state_t; b : bank_t; word : entry_t; value : entry_t);
begin
  assert s.link[b].n < LINK_DEPTH+2 "link queue model too small";
  s.link[b].l[s.link[b].n].word := word;
  s.link[b].l[s.link[b].n].value := value;
  s.link[b].n := s.link[b].n + 1;
end;

-- ----------------------------------------------------------------------------
-- One lclk cycle
-- ----------------------------------------------------------------------------

procedure cycle(k0 : input_t; k1 : input_t; ready : boolean; credit : boolean);
var g : 0..QUEUES;
    taken : boolean;
    released : boolean;
    r : queue_t;
    mark_meets_grant : boolean;
    mark_held : boolean;
    mark_passes : boolean;
    flight : 0..EGRESS_DEPTH;
    o : state_t;
    n : state_t;
    m : flight_t;
    e : entry_t;
    q : queue_t;
    b : bank_t;
    read_bank : 0..BANKS;
    headers : 0..2;
    freed : 0..1;
    linked : array[queue_t] of boolean;
    busy : array[bank_t] of boolean;
    used : array[bank_t] of boolean;
    found : boolean;
    value : entry_t;
    target : 0..ENTRIES;
    single_bank : bank_t;
    other : bank_t;
    hit : boolean;
    ported : array[bank_t] of boolean;
begin
  o := st;
  n := st;
  freed := 0;
  g := pick(credit);
  mark_meets_grant := false;
  mark_held := false;
  mark_passes := false;

  -- wait counts of eligible heads while ready and a fabric credit last
  for r : queue_t do
    if WAITS = 0 | g = r + 1 | !o.list[r].hv | !ready | !credit then
      n.wait[r] := 0;
    elsif eligible(r) then
      if o.wait[r] = BOUND then
        error "eligible head waits past the release bound";
      endif;
      n.wait[r] := o.wait[r] + 1;
    endif;
  endfor;

  -- late record, released at the recorded head's grant. When free or
  -- released it goes to the first passed head above the granted queue. A
  -- head is passed when another is granted and it is its queue's head.
  released := g != 0 & o.late[(g + QUEUES - 1) % QUEUES];
  taken := false;
  if g != 0 then
    n.gnt_above := g - 1;
    if VARIANT != 5 & (!recorded() | released) then
      for r : queue_t do
        n.late[r] := false;
      endfor;
      for i := 1 to QUEUES - 1 do
        if VARIANT = 7 then
          r := (i < g) ? i - 1 : i;
        else
          r := (g - 1 + i) % QUEUES;
        endif;
        if !taken & o.list[r].hv then
          n.late[r] := true;
          taken := true;
        endif;
      endfor;
    endif;
  endif;

  -- record age, cycles with another grant or a header at I2, from 0 at each take
  if VARIANT = 8 then
    if taken then
      n.late_age := 0;
    elsif recorded() & !released & (g != 0 | arriving()) & o.late_age != LATE_HOLD then
      n.late_age := o.late_age + 1;
    endif;
  elsif AGES = 0 | !recorded() | released then
    n.late_age := 0;
  elsif (g != 0 | arriving()) & o.late_age != LATE_HOLD then
    n.late_age := o.late_age + 1;
  endif;
  -- Without the age the pipeline run would miss this one.
  cover "link credit return held by the record" VARIANT = 5 | AGES = 0 | o.late_age = LATE_HOLD;

  -- egress, fabric accepts the head
  if o.egress_n > 0 & ready then
    m := o.egress[0];
    for i := 0 to EGRESS_DEPTH-2 do
      n.egress[i] := n.egress[i+1];
    endfor;
    n.egress[EGRESS_DEPTH-1] := clear_flight();
    n.egress_n := n.egress_n - 1;
    assert m.seq = 0 "message out of order within its queue";
    renumber(n, m.q);
    for i := 0 to MARK_LIMIT-1 do
      if i < n.pending[m.q].n then
        if n.pending[m.q].ahead[i] > 0 then
          n.pending[m.q].ahead[i] := n.pending[m.q].ahead[i] - 1;
        endif;
      endif;
    endfor;
    for r : queue_t do
      if m.marks[r] then
        complete(n, r);
      endif;
    endfor;
  endif;

  -- R2, read data into the egress buffer
  if o.r1.v then
    assert n.egress_n < EGRESS_DEPTH "egress buffer overflow";
    n.egress[n.egress_n] := n.r1;
    n.egress_n := n.egress_n + 1;
    n.r1 := clear_flight();
  endif;

  -- R1, payload read from the write buffer, or from the bank unless a write
  -- meets a full buffer there
  cover "payload read served by the write buffer" read_hits();
  cover "write meets a full write buffer" must_drain(0) | must_drain(1);
  for bb : bank_t do
    ported[bb] := false;
  endfor;
  if o.rd.v & !read_waits() then
    e := o.rd.e;
    hit := read_hits();
    assert !isundefined(n.data[e].q) "payload read of an unwritten entry";
    assert hit | n.written[e] "payload read of an entry not yet in its bank";
    assert n.data[e].q = o.rd.q "payload of another queue";
    if !hit then
      ported[bank(e)] := true;
    endif;
    n.r1 := o.rd;
    n.r1.seq := n.data[e].seq;
    undefine n.r1.e;
    n.rd := clear_flight();
    n.free[e] := true;
    undefine n.data[e];
    undefine n.next[e];
    n.mark[e] := false;
    n.written[e] := false;
    for i := 0 to RING-1 do
      if i < n.ring[bank(e)].n then
        if n.ring[bank(e)].live[i] then
          if n.ring[bank(e)].e[i] = e then
            n.ring[bank(e)].live[i] := false;
            undefine n.ring[bank(e)].e[i];
          endif;
        endif;
      endif;
    endfor;
    freed := 1;
  endif;

  -- write buffer drain, one entry or hole per bank, before the I3 writes
  for bb : bank_t do
    if ring_skips(bb) then
      pop_ring(n, bb);
    elsif o.ring[bb].n > 0 & !ported[bb] then
      n.written[o.ring[bb].e[0]] := true;
      pop_ring(n, bb);
    endif;
  endfor;

  -- R0, grant
  if g != 0 then
    q := g - 1;
    assert !n.rd.v "grant while the read register is held";
    n.rd.v := true;
    n.rd.q := q;
    n.rd.e := o.list[q].h;
    for r : queue_t do
      n.rd.marks[r] := false;
    endfor;
    n.rd.marks[q] := o.mark[o.list[q].h];
    n.mark[o.list[q].h] := false;
    if o.list[q].sv then
      n.list[q].h := o.list[q].s;
      n.list[q].sv := false;
      undefine n.list[q].s;
    else
      n.list[q].hv := false;
      undefine n.list[q].h;
      if VARIANT != 1 then
        undefine n.list[q].t;
      endif;
    endif;
  endif;

  -- I3, payload write into the buffer, link and marks in slot order
  for r : queue_t do
    linked[r] := false;
    n.young[r] := false;
  endfor;
  for k := 0 to 1 do
    if o.i2[k].kind = HEADER then
      q := o.i2[k].q;
      e := o.i2[k].e;
      push_ring(n, bank(e), e);
      n.data[e].q := q;
      n.data[e].seq := n.next_seq[q];
      n.next_seq[q] := n.next_seq[q] + 1;
      n.mark[e] := false;
      if n.list[q].hv | (VARIANT = 1 & (o.list[q].hv | linked[q])) then
        push_link(n, bank(n.list[q].t), n.list[q].t, e);
        n.list[q].t := e;
      else
        cover "entry loaded into the head as the lone head leaves" o.list[q].hv & g = q + 1 & !linked[q];
        n.list[q].hv := true;
        n.young[q] := true;
        n.list[q].h := e;
        n.list[q].t := e;
        n.list[q].sv := false;
        undefine n.list[q].s;
      endif;
      linked[q] := true;
    elsif o.i2[k].kind = MARK then
      q := o.i2[k].q;
      assert n.pending[q].n < MARK_LIMIT "mark limit of the model exceeded";
      n.pending[q].ahead[n.pending[q].n] := in_block(n, q);
      n.pending[q].n := n.pending[q].n + 1;

      target := ENTRIES;
      if VARIANT = 2 & !linked[q] then
        if o.list[q].hv then
          target := o.list[q].t;
        endif;
      elsif n.list[q].hv then
        target := n.list[q].t;
      endif;

      if o.list[q].hv & g = q + 1 & !o.list[q].sv & !linked[q] then
        mark_meets_grant := true;
      endif;
      -- youngest message of the queue at egress
      flight := EGRESS_DEPTH;
      for i := 0 to EGRESS_DEPTH-1 do
        if i < n.egress_n then
          if n.egress[i].q = q | VARIANT = 9 then
            flight := i;
          endif;
        endif;
      endfor;

      if target = ENTRIES then
        if (n.rd.v & n.rd.q != q) | (n.r1.v & n.r1.q != q) then
          mark_passes := true;
        endif;
        for i := 0 to EGRESS_DEPTH-1 do
          if i < n.egress_n then
            if n.egress[i].q != q then
              mark_passes := true;
            endif;
          endif;
        endfor;
      endif;

      if target != ENTRIES then
        assert !n.mark[target] "second mark on one entry";
        n.mark[target] := true;
      elsif n.rd.v & (n.rd.q = q | VARIANT = 9) then
        n.rd.marks[q] := true;
      elsif n.r1.v & (n.r1.q = q | VARIANT = 9) then
        n.r1.marks[q] := true;
      elsif flight != EGRESS_DEPTH then
        if !ready then
          mark_held := true;
        endif;
        n.egress[flight].marks[q] := true;
      else
        complete(n, q);
      endif;
    endif;
  endfor;

  -- Without marks the release run would miss these three.
  cover "mark meets the grant of its queue's lone entry" MARKS = 0 | mark_meets_grant;
  cover "mark attached to a message held at egress" MARKS = 0 | mark_held;
  cover "mark passes a message of another queue in flight" MARKS = 0 | mark_passes;

  -- I2, entry choice against the read of the next cycle
  headers := slot_headers();
  read_bank := BANKS;
  if g != 0 then
    read_bank := bank(o.list[g-1].h);
  elsif read_waits() then
    read_bank := bank(o.rd.e);
  endif;
  if headers = 2 then
    for k := 0 to 1 do
      e := lowest_free(k);
      n.i2[k].kind := HEADER;
      n.i2[k].q := o.i1[k].q;
      n.i2[k].e := e;
      n.free[e] := false;
    endfor;
  else
    for k := 0 to 1 do
      if o.i1[k].kind = HEADER then
        if read_bank = BANKS then
          if free_in(1) > free_in(0) then
            single_bank := 1;
          else
            single_bank := 0;
          endif;
        else
          single_bank := 1 - read_bank;
          other := read_bank;
          if free_in(single_bank) = 0 then
            single_bank := other;
          elsif free_in(other) > free_in(single_bank) &
                o.view - 1 > 2 * (free_in(single_bank) - 1) then
            single_bank := other;
          endif;
        endif;
        cover "single header written against the read" single_bank = read_bank;
        e := lowest_free(single_bank);
        n.i2[k].kind := HEADER;
        n.i2[k].q := o.i1[k].q;
        n.i2[k].e := e;
        n.free[e] := false;
      elsif o.i1[k].kind = MARK then
        n.i2[k] := o.i1[k];
      else
        n.i2[k] := empty_slot();
      endif;
    endfor;
  endif;

  -- A read granted in the next cycle cannot wait when the buffer then holds at
  -- most RING - 1, counting a header in I2 as a write to each bank
  for bb : bank_t do
    n.open[bb] := n.ring[bb].n + (headers > 0 ? 1 : 0) <= RING - 1;
  endfor;

  -- next-pointer macros, writes first from the link queue
  for bb : bank_t do
    busy[bb] := n.link[bb].n > 0;
    used[bb] := false;
    if busy[bb] then
      n.next[n.link[bb].l[0].word] := n.link[bb].l[0].value;
      for i := 0 to LINK_DEPTH do
        n.link[bb].l[i] := n.link[bb].l[i+1];
      endfor;
      undefine n.link[bb].l[LINK_DEPTH+1];
      n.link[bb].n := n.link[bb].n - 1;
    endif;
    assert n.link[bb].n <= LINK_DEPTH "link queue overflow";
  endfor;

  -- successor refill, from a queued link or the macro
  for r : queue_t do
    if o.list[r].hv & !o.list[r].sv & o.list[r].h != o.list[r].t then
      assert g != r + 1 "head granted with its successor unknown";
      e := o.list[r].h;
      b := bank(e);
      found := false;
      for i := 0 to LINK_DEPTH+1 do
        if i < o.link[b].n then
          if o.link[b].l[i].word = e then
            found := true;
            value := o.link[b].l[i].value;
          endif;
        endif;
      endfor;
      if !found & !busy[b] & !used[b] then
        assert !isundefined(o.next[e]) "refill read of an unwritten next pointer";
        found := true;
        value := o.next[e];
        used[b] := true;
      endif;
      if found then
        n.list[r].sv := true;
        n.list[r].s := value;
      endif;
    endif;
  endfor;

  -- link credits
  n.held := o.held - headers_in(k0, k1);
  if o.lcr then
    n.held := n.held + 1;
  endif;
  n.owed := o.owed + freed;
  n.view := o.view - headers;
  n.lcr := false;
  -- no credit returned while the record's age stands at LATE_HOLD
  if o.owed > 0 & o.late_age != LATE_HOLD then
    if (VARIANT = 3 & o.view + 1 <= free_in(0) + free_in(1)) |
       (VARIANT != 3 & o.view + 1 <= 2 * free_in(0) & o.view + 1 <= 2 * free_in(1)) then
      n.lcr := true;
      n.owed := n.owed - 1;
      n.view := n.view + 1;
    endif;
  endif;

  -- I1, slots of this class and marks that name it
  n.i1[0] := empty_slot();
  n.i1[1] := empty_slot();
  if k0 != 0 then
    n.i1[0].q := input_queue(k0);
    if is_header(k0) then
      n.i1[0].kind := HEADER;
      n.arrived[n.i1[0].q] := true;
    else
      n.i1[0].kind := MARK;
      n.arrived[n.i1[0].q] := false;
    endif;
  endif;
  if k1 != 0 then
    n.i1[1].q := input_queue(k1);
    if is_header(k1) then
      n.i1[1].kind := HEADER;
      n.arrived[n.i1[1].q] := true;
    else
      n.i1[1].kind := MARK;
      n.arrived[n.i1[1].q] := false;
    endif;
  endif;

  st := n;
end;

-- The partner sends only against credits, and a mark follows an arrival of
-- this class on its queue, as the issue counts give it.
function inputs_ok(k0 : input_t; k1 : input_t) : boolean;
var arrived : array[queue_t] of boolean;
    marks : array[queue_t] of 0..6;
begin
  if headers_in(k0, k1) > st.held then
    return false;
  endif;
  for q : queue_t do
    arrived[q] := st.arrived[q];
    marks[q] := st.pending[q].n + marks_queued(q);
  endfor;
  if is_header(k0) then
    arrived[input_queue(k0)] := true;
  elsif is_mark(k0) then
    if MARKS = 0 | !arrived[input_queue(k0)] | marks[input_queue(k0)] >= MARK_LIMIT then
      return false;
    endif;
    arrived[input_queue(k0)] := false;
    marks[input_queue(k0)] := marks[input_queue(k0)] + 1;
  endif;
  if is_mark(k1) then
    if MARKS = 0 | !arrived[input_queue(k1)] | marks[input_queue(k1)] >= MARK_LIMIT then
      return false;
    endif;
  endif;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Start, after reset with the block enabled
-- ----------------------------------------------------------------------------

startstate
begin
  undefine st;
  st.held := 0;
  st.lcr := false;
  st.view := 0;
  st.owed := LINK_CREDITS;
  for k := 0 to 1 do
    st.i1[k] := empty_slot();
    st.i2[k] := empty_slot();
  endfor;
  for e : entry_t do
    st.free[e] := true;
    st.mark[e] := false;
    st.written[e] := false;
  endfor;
  for b : bank_t do
    st.link[b].n := 0;
    st.ring[b].n := 0;
    for i := 0 to RING do
      st.ring[b].live[i] := false;
    endfor;
    st.open[b] := true;
  endfor;
  st.gnt_above := QUEUES - 1;
  st.late_age := 0;
  for q : queue_t do
    st.young[q] := false;
    st.late[q] := false;
    st.wait[q] := 0;
    st.list[q].hv := false;
    st.list[q].sv := false;
    st.next_seq[q] := 0;
    st.arrived[q] := false;
    st.pending[q].n := 0;
  endfor;
  st.rd := clear_flight();
  st.r1 := clear_flight();
  st.egress_n := 0;
  for i := 0 to EGRESS_DEPTH-1 do
    st.egress[i] := clear_flight();
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Clock edge with every choice of inputs
-- ----------------------------------------------------------------------------

-- A cycle without a fabric credit is tried only where a head could be granted.
ruleset k0 : input_t; k1 : input_t; ready : boolean; credit : boolean do
  rule "edge"
    (ready | st.egress_n > 0) & inputs_ok(k0, k1) &
    (credit | can_grant(true) & exists r : queue_t do eligible(r) endexists)
  ==>
  begin
    cycle(k0, k1, ready, credit);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Drain check
-- ----------------------------------------------------------------------------

-- From the current state the partner stops sending, and the fabric holds
-- ready and a credit. Every message must leave, every mark complete and every
-- credit return within DRAIN_CYCLES.
-- This stands in for a liveness property, which the checker proves far too
-- slowly at this state count.
function drained() : boolean;
begin
  return st.held = LINK_CREDITS &
         st.egress_n = 0 & !st.rd.v & !st.r1.v &
         (forall b : bank_t do st.ring[b].n = 0 endforall) &
         (forall e : entry_t do st.free[e] endforall) &
         (forall q : queue_t do st.pending[q].n = 0 endforall) &
         st.late_age = 0;
end;

function drains() : boolean;
var saved : state_t;
    c : 0..DRAIN_CYCLES;
    ok : boolean;
begin
  saved := st;
  c := 0;
  while c < DRAIN_CYCLES & !drained() do
    cycle(0, 0, true, true);
    c := c + 1;
  endwhile;
  ok := drained();
  st := saved;
  return ok;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "block counts the partner's credits exactly"
  st.view = st.held + (st.lcr ? 1 : 0) + slot_headers();

-- A mark with no message of its queue left ahead would wait on another queue.
invariant "every open mark waits on a message of its own queue"
  forall q : queue_t do
    forall i : 0..MARK_LIMIT-1 do
      i >= st.pending[q].n | st.pending[q].ahead[i] > 0
    endforall
  endforall;

invariant "late record on at most one head"
  forall q : queue_t do
    st.late[q] -> st.list[q].hv & forall r : queue_t do r = q | !st.late[r] endforall
  endforall;

invariant "link queues within QUEUES + 1"
  forall b : bank_t do st.link[b].n <= LINK_DEPTH endforall;

-- Checked where the ingress stages are empty. A drain that fails from any
-- state also fails from the state two idle cycles later, which is of that kind.
invariant "every message leaves and every credit returns once traffic stops"
  (st.i1[0].kind != NONE | st.i1[1].kind != NONE |
   st.i2[0].kind != NONE | st.i2[1].kind != NONE) |
  drains();

cover "partner holds every credit" st.held = LINK_CREDITS;
cover "every entry allocated" forall e : entry_t do !st.free[e] endforall;
