-- ============================================================================
-- order.m
-- Order rules and fences, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  QUEUES        : 2;
  CREDITS       : 2;    -- buffer entries per class
  PIPE_DEPTH    : 2;    -- messages between I1 and I3
  EGRESS_DEPTH  : 2;    -- granted messages not yet accepted, per class
  LIVE_LIMIT    : 4;    -- messages in the block at once, all classes
  FENCE_MOD     : 8;    -- fence counts are 3 bits here, 11 in the block

  -- 0 default, 1 one fence issue counter per pair, 2 mark on an empty queue
  -- completes at once, 3 done advances at grant, 4 fence counts of 2 bits,
  -- 5 mark on an empty queue rides on the class's youngest granted message
  -- of any queue
  VARIANT       : 0;

  -- Rsp is left out, because its rules are those of Dat with one beat
  REQ : 0;
  SNP : 1;
  DAT : 2;

type
  queue_t  : scalarset(QUEUES);
  class_t  : 0..2;
  wait_t   : 0..2;    -- effective wait, 0 none, else the named class
  pair_t   : 0..2;    -- Req on Snp, Req on Dat, Snp on Dat
  fence_t  : 0..FENCE_MOD-1;
  seq_t    : 0..LIVE_LIMIT;
  ahead_t  : 0..LIVE_LIMIT;
  beat_t   : 0..1;

  message_t : record
    cls   : class_t;
    q     : queue_t;
    seq   : seq_t;
    wait  : wait_t;
    fence : fence_t;
    mark  : boolean;                                  -- advanced the issue count
    marks : array[pair_t] of array[queue_t] of boolean;
    ahead : ahead_t;                                  -- older named-class messages not yet accepted
  end;

  pipe_t : record
    n : 0..PIPE_DEPTH;
    m : array[0..PIPE_DEPTH-1] of message_t;
  end;

  list_t : record
    n : 0..CREDITS;
    m : array[0..CREDITS-1] of message_t;
  end;

  egress_t : record
    n    : 0..EGRESS_DEPTH;
    beat : beat_t;
    m    : array[0..EGRESS_DEPTH-1] of message_t;
  end;

  count_t : array[pair_t] of array[queue_t] of fence_t;

var
  pipe      : pipe_t;
  buffer    : array[class_t] of array[queue_t] of list_t;
  egress    : array[class_t] of egress_t;
  issue     : count_t;
  done      : count_t;
  done_seen : count_t;
  arrived   : array[pair_t] of array[queue_t] of boolean;
  next_seq  : array[class_t] of array[queue_t] of seq_t;

-- ----------------------------------------------------------------------------
-- Pairs and counts
-- ----------------------------------------------------------------------------

function may_wait(c : class_t; w : wait_t) : boolean;
begin
  if w = 0 then
    return true;
  endif;
  if c = REQ then
    return true;
  endif;
  if c = SNP then
    return w = DAT;
  endif;
  return false;
end;

function pair_of(c : class_t; w : wait_t) : pair_t;
begin
  if c = REQ then
    return w - 1;
  endif;
  return 2;
end;

function named(p : pair_t) : class_t;
begin
  if p = 0 then
    return SNP;
  endif;
  return DAT;
end;

function waiter(p : pair_t) : class_t;
begin
  if p = 2 then
    return SNP;
  endif;
  return REQ;
end;

function wrap(x : 0..2*FENCE_MOD) : fence_t;
begin
  if VARIANT = 4 then
    return x % 4;
  endif;
  return x % FENCE_MOD;
end;

function distance(later : fence_t; earlier : fence_t) : fence_t;
begin
  return wrap(later + FENCE_MOD - earlier);
end;

-- wrap-free comparison, (done - fence) mod M < M/2
function reached(d : fence_t; f : fence_t) : boolean;
begin
  if VARIANT = 4 then
    return distance(d, f) < 2;
  endif;
  return distance(d, f) < FENCE_MOD / 2;
end;

function in_block(c : class_t; q : queue_t) : ahead_t;
var n : ahead_t;
begin
  n := buffer[c][q].n;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.n then
      if pipe.m[i].cls = c & pipe.m[i].q = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < egress[c].n then
      if egress[c].m[i].q = q then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- youngest granted message of queue q, EGRESS_DEPTH when there is none
function youngest_granted(c : class_t; q : queue_t) : 0..EGRESS_DEPTH;
var found : 0..EGRESS_DEPTH;
begin
  found := EGRESS_DEPTH;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < egress[c].n then
      if egress[c].m[i].q = q then
        found := i;
      endif;
    endif;
  endfor;
  return found;
end;

function class_held(c : class_t) : 0..CREDITS+PIPE_DEPTH;
var n : 0..CREDITS+PIPE_DEPTH;
begin
  n := 0;
  for q : queue_t do
    n := n + buffer[c][q].n;
  endfor;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.n then
      if pipe.m[i].cls = c then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function live() : 0..3*(CREDITS+EGRESS_DEPTH)+PIPE_DEPTH;
var n : 0..3*(CREDITS+EGRESS_DEPTH)+PIPE_DEPTH;
begin
  n := pipe.n;
  for c : class_t do
    n := n + egress[c].n;
    for q : queue_t do
      n := n + buffer[c][q].n;
    endfor;
  endfor;
  return n;
end;

-- A shared issue counter (variant 1) is kept as equal copies, one per queue,
-- so that the queues stay symmetric.
procedure bump(var count : count_t; p : pair_t; q : queue_t; shared : boolean);
begin
  if shared then
    for r : queue_t do
      count[p][r] := wrap(count[p][r] + 1);
    endfor;
  else
    count[p][q] := wrap(count[p][q] + 1);
  endif;
end;

procedure complete(p : pair_t; q : queue_t);
begin
  assert distance(issue[p][q], done[p][q]) != 0 "completion that no fence expects";
  bump(done, p, q, false);
end;

procedure clear_marks(var m : message_t);
begin
  for p : pair_t do
    for q : queue_t do
      m.marks[p][q] := false;
    endfor;
  endfor;
end;

-- Counts are kept relative to done_seen. The comparison depends only on
-- differences modulo FENCE_MOD, so the shift hides no wrap.
procedure rebase(p : pair_t; q : queue_t);
var shift : fence_t;
begin
  shift := done_seen[p][q];
  issue[p][q] := distance(issue[p][q], shift);
  done[p][q] := distance(done[p][q], shift);
  done_seen[p][q] := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.n then
      if pipe.m[i].wait != 0 & pipe.m[i].q = q then
        if pair_of(pipe.m[i].cls, pipe.m[i].wait) = p then
          pipe.m[i].fence := distance(pipe.m[i].fence, shift);
        endif;
      endif;
    endif;
  endfor;
  for i := 0 to CREDITS-1 do
    alias list : buffer[waiter(p)][q] do
      if i < list.n then
        if list.m[i].wait != 0 then
          if pair_of(waiter(p), list.m[i].wait) = p then
            list.m[i].fence := distance(list.m[i].fence, shift);
          endif;
        endif;
      endif;
    endalias;
  endfor;
end;

procedure accepted(c : class_t; q : queue_t);
begin
  if c = REQ then
    return;
  endif;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.n then
      if pipe.m[i].wait = c & pipe.m[i].q = q then
        if pipe.m[i].ahead > 0 then
          pipe.m[i].ahead := pipe.m[i].ahead - 1;
        endif;
      endif;
    endif;
  endfor;
  for w : class_t do
    for i := 0 to CREDITS-1 do
      alias list : buffer[w][q] do
        if i < list.n then
          if list.m[i].wait = c then
            if list.m[i].ahead > 0 then
              list.m[i].ahead := list.m[i].ahead - 1;
            endif;
          endif;
        endif;
      endalias;
    endfor;
  endfor;
end;

-- Sequence numbers count from the oldest message of a class and queue still
-- in the block, so that the order check adds no states of its own.
procedure renumber(c : class_t; q : queue_t);
begin
  next_seq[c][q] := next_seq[c][q] - 1;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.n then
      if pipe.m[i].cls = c & pipe.m[i].q = q then
        pipe.m[i].seq := pipe.m[i].seq - 1;
      endif;
    endif;
  endfor;
  for i := 0 to CREDITS-1 do
    if i < buffer[c][q].n then
      buffer[c][q].m[i].seq := buffer[c][q].m[i].seq - 1;
    endif;
  endfor;
  for i := 0 to EGRESS_DEPTH-1 do
    if i < egress[c].n then
      if egress[c].m[i].q = q then
        egress[c].m[i].seq := egress[c].m[i].seq - 1;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine pipe;
  pipe.n := 0;
  undefine buffer;
  undefine egress;
  for c : class_t do
    egress[c].n := 0;
    egress[c].beat := 0;
    for q : queue_t do
      buffer[c][q].n := 0;
      next_seq[c][q] := 0;
    endfor;
  endfor;
  for p : pair_t do
    for q : queue_t do
      issue[p][q] := 0;
      done[p][q] := 0;
      done_seen[p][q] := 0;
      arrived[p][q] := false;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- I1: decode, arrival flags and fence issue
-- ----------------------------------------------------------------------------

-- The held flag is registered, so it can still read 1 for a cycle after the
-- last named message of the queue was accepted. It is therefore chosen freely
-- whenever the block holds no named message of the queue.
ruleset c : class_t; q : queue_t; w : wait_t; held : boolean do
  rule "arrive"
    may_wait(c, w) &
    (held | (w != 0 & in_block(w, q) = 0)) &
    pipe.n < PIPE_DEPTH &
    class_held(c) < CREDITS &
    live() < LIVE_LIMIT
  ==>
  var m : message_t;
  begin
    undefine m;
    m.cls := c;
    m.q := q;
    m.wait := w;
    m.seq := next_seq[c][q];
    m.mark := false;
    clear_marks(m);
    next_seq[c][q] := next_seq[c][q] + 1;

    for p : pair_t do
      if named(p) = c then
        arrived[p][q] := true;
      endif;
    endfor;

    if w != 0 then
      alias p : pair_of(c, w) do
        cover "arrival flag set while the held flag is clear" arrived[p][q] & !held;
        if arrived[p][q] & held then
          bump(issue, p, q, VARIANT = 1);
          m.mark := true;
        endif;
        arrived[p][q] := false;
        m.fence := issue[p][q];
        m.ahead := in_block(w, q);
      endalias;
    endif;

    pipe.m[pipe.n] := m;
    pipe.n := pipe.n + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- I3: enqueue and fence mark, in slot order
-- ----------------------------------------------------------------------------

rule "link"
  pipe.n > 0
==>
var m : message_t;
    granted : 0..EGRESS_DEPTH;
begin
  m := pipe.m[0];
  for i := 0 to PIPE_DEPTH-2 do
    pipe.m[i] := pipe.m[i+1];
  endfor;
  undefine pipe.m[PIPE_DEPTH-1];
  pipe.n := pipe.n - 1;

  assert !m.mark | m.wait != 0 "mark from a message that does not wait";

  if m.mark then
    alias p : pair_of(m.cls, m.wait); w : m.wait; q : m.q do
      granted := youngest_granted(w, q);
      if buffer[w][q].n > 0 then
        buffer[w][q].m[buffer[w][q].n - 1].marks[p][q] := true;
      elsif VARIANT = 5 & egress[w].n > 0 then
        egress[w].m[egress[w].n - 1].marks[p][q] := true;
      elsif VARIANT != 2 & granted != EGRESS_DEPTH then
        cover "mark attached to a granted message not yet accepted" true;
        cover "mark passes a younger granted message of another queue" granted + 1 < egress[w].n;
        egress[w].m[granted].marks[p][q] := true;
      else
        cover "mark completes at once beside another queue's granted message" egress[w].n > 0;
        complete(p, q);
      endif;
    endalias;
  endif;

  m.mark := false;
  alias list : buffer[m.cls][m.q] do
    assert list.n < CREDITS "credited message finds no entry";
    list.m[list.n] := m;
    list.n := list.n + 1;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Release arbiter: grant into the egress buffer
-- ----------------------------------------------------------------------------

ruleset c : class_t; q : queue_t do
  rule "grant"
    buffer[c][q].n > 0 &
    egress[c].n < EGRESS_DEPTH &
    (buffer[c][q].m[0].wait = 0 |
     reached(done_seen[pair_of(c, buffer[c][q].m[0].wait)][q], buffer[c][q].m[0].fence))
  ==>
  var m : message_t;
  begin
    m := buffer[c][q].m[0];
    for i := 0 to CREDITS-2 do
      buffer[c][q].m[i] := buffer[c][q].m[i+1];
    endfor;
    undefine buffer[c][q].m[CREDITS-1];
    buffer[c][q].n := buffer[c][q].n - 1;

    if m.wait != 0 then
      cover "waiter released across the count wrap" m.fence > done_seen[pair_of(c, m.wait)][q];
      assert m.ahead = 0 "waiter granted before an older message of its named class was accepted";
    endif;

    if VARIANT = 3 then
      for p : pair_t do
        for r : queue_t do
          if m.marks[p][r] then
            complete(p, r);
          endif;
        endfor;
      endfor;
      clear_marks(m);
    endif;

    undefine m.wait;
    undefine m.fence;
    undefine m.ahead;
    egress[c].m[egress[c].n] := m;
    egress[c].n := egress[c].n + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Egress: fabric accepts a beat
-- ----------------------------------------------------------------------------

ruleset c : class_t do
  rule "accept"
    egress[c].n > 0
  ==>
  var m : message_t;
  begin
    if c = DAT & egress[c].beat = 0 then
      egress[c].beat := 1;
    else
      egress[c].beat := 0;
      m := egress[c].m[0];
      for i := 0 to EGRESS_DEPTH-2 do
        egress[c].m[i] := egress[c].m[i+1];
      endfor;
      undefine egress[c].m[EGRESS_DEPTH-1];
      egress[c].n := egress[c].n - 1;

      assert m.seq = 0 "message out of order within its queue";
      renumber(c, m.q);

      for p : pair_t do
        for r : queue_t do
          if m.marks[p][r] then
            complete(p, r);
          endif;
        endfor;
      endfor;
      accepted(c, m.q);
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Done count register stage into the waiting class
-- ----------------------------------------------------------------------------

ruleset p : pair_t; q : queue_t do
  rule "done register"
    done_seen[p][q] != done[p][q]
  ==>
  begin
    done_seen[p][q] := done[p][q];
    rebase(p, q);
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- A buffered waiter whose older named messages of its queue have all been
-- accepted has its fence done, once the done register has caught up.
function waits_on_other_queue() : boolean;
begin
  for c : class_t do
    for q : queue_t do
      for i := 0 to CREDITS-1 do
        if i < buffer[c][q].n then
          alias m : buffer[c][q].m[i] do
            if m.wait != 0 then
              alias p : pair_of(c, m.wait) do
                if m.ahead = 0 & done_seen[p][q] = done[p][q] & !reached(done_seen[p][q], m.fence) then
                  return true;
                endif;
              endalias;
            endif;
          endalias;
        endif;
      endfor;
    endfor;
  endfor;
  return false;
end;

invariant "a waiter waits only for named messages of its own queue"
  !waits_on_other_queue();

invariant "fence counts within half the range"
  forall p : pair_t do forall q : queue_t do
    (VARIANT = 4 & distance(issue[p][q], done_seen[p][q]) < 2) |
    (VARIANT != 4 & distance(issue[p][q], done_seen[p][q]) < FENCE_MOD / 2)
  endforall endforall;

liveness "every message can leave"
  live() = 0;
