-- ============================================================================
-- ptw_messages.m: parking buffer messages, faults and invalidate
-- ============================================================================

-- Entries of a stream are held by age, position 0 being the oldest. A
-- result handed to the egress keeps its entry until it leaves on the east
-- port, and that leave shifts the younger entries down and renumbers the
-- walks that name them. This stands for the fixed ring and its allocation
-- tags. A result read by the replay arbiter waits in the read register or
-- the hand-off queue until it is handed to the egress. The model holds one
-- read result at a time, so every read is at the order head, and reads
-- ahead of the head are left to the pipeline model. An invalidate leaves
-- an abort as it is, so a read abort is handed over at once. A terminate that names an entry which is not faulted, or carries
-- another tag, changes nothing, so only the matching case is a rule.

const
  STREAMS : 2;
  ENTRIES : 3;
  SLOTS   : 2;
  IN_HAND : 1;

type
  stream_t   : scalarset(STREAMS);
  slot_t     : scalarset(SLOTS);
  position_t : 0 .. ENTRIES - 1;
  count_t    : 0 .. ENTRIES;

  phase_t : enum { FREE, LOOKUP, QUEUED, WALKING, READY, FAULTED, ABORT, READ, EGRESS };

  -- current is a ghost, never read by a decision of the block. It is true
  -- when the lookup or walk behind the entry read the tables after the last
  -- invalidate issue. owes marks a read result as owing a walk, as the
  -- invalidate marks every parked result.
  entry_r : record
    phase        : phase_t;
    forced_miss  : boolean;
    abort        : boolean;
    before_issue : boolean;
    current      : boolean;
    owes         : boolean;
  end;

  slot_r : record
    busy     : boolean;
    stream   : stream_t;
    position : position_t;
    stale    : boolean;
    current  : boolean;
  end;

var
  entries  : array [stream_t] of array [position_t] of entry_r;
  count    : array [stream_t] of count_t;
  slots    : array [slot_t] of slot_r;
  sweeping : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_entry(s : stream_t; p : position_t);
begin
  entries[s][p].phase := FREE;
  undefine entries[s][p].forced_miss;
  undefine entries[s][p].abort;
  undefine entries[s][p].before_issue;
  undefine entries[s][p].current;
  undefine entries[s][p].owes;
end;

procedure clear_slot(w : slot_t);
begin
  slots[w].busy := false;
  undefine slots[w].stream;
  undefine slots[w].position;
  undefine slots[w].stale;
  undefine slots[w].current;
end;

function oldest_lookup(s : stream_t) : position_t;
begin
  for p : position_t do
    if entries[s][p].phase = LOOKUP then
      return p;
    end;
  end;
  error "no request of the stream is in the pipeline";
  return 0;
end;

function order_head(s : stream_t) : count_t;
begin
  for p : position_t do
    if entries[s][p].phase != EGRESS then
      return p;
    end;
  end;
  return ENTRIES;
end;

-- The replay pointer is the oldest entry not yet read or handed over
function replay_pointer(s : stream_t) : count_t;
begin
  for p : position_t do
    if entries[s][p].phase != EGRESS & entries[s][p].phase != READ then
      return p;
    end;
  end;
  return ENTRIES;
end;

function results_in_hand() : 0 .. STREAMS * ENTRIES;
var n : 0 .. STREAMS * ENTRIES;
begin
  n := 0;
  for s : stream_t do
    for p : position_t do
      if entries[s][p].phase = READ then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- A direct send hands over a current hit. A read result leaves as it was
-- read, and one read before an invalidate keeps the sweep running until it
-- has left.
procedure hand_over(s : stream_t; p : position_t);
begin
  assert p = order_head(s) "a result is handed over out of order";
  entries[s][p].before_issue := false;
  switch entries[s][p].phase
  case LOOKUP:
    assert entries[s][p].current "a result computed before an invalidate is sent";
    entries[s][p].abort := false;
  case READ:
    if entries[s][p].owes then
      cover "a result read before an invalidate is handed over" true;
      entries[s][p].before_issue := true;
    elsif !entries[s][p].abort then
      assert entries[s][p].current "a result computed before an invalidate is sent";
    end;
  else
    error "hand-over of an entry that was not read";
  end;
  entries[s][p].phase := EGRESS;
  undefine entries[s][p].forced_miss;
  undefine entries[s][p].owes;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for s : stream_t do
    count[s] := 0;
    for p : position_t do
      clear_entry(s, p);
    end;
  end;
  for w : slot_t do
    clear_slot(w);
  end;
  sweeping := false;
end;

-- ============================================================================
-- Requests
-- ============================================================================

ruleset s : stream_t do

  rule "accept"
    !sweeping & count[s] < ENTRIES
  ==>
  begin
    assert entries[s][count[s]].phase = FREE "an accepted request finds its entry in use";
    entries[s][count[s]].phase := LOOKUP;
    entries[s][count[s]].forced_miss := false;
    entries[s][count[s]].current := true;
    count[s] := count[s] + 1;
  end;

  -- P5 decision
  ruleset hit : boolean; room : boolean do
    rule "lookup result"
      exists p : position_t do entries[s][p].phase = LOOKUP end
    ==>
    var p : position_t;
    begin
      p := oldest_lookup(s);
      if hit & !entries[s][p].forced_miss then
        if p = order_head(s) & room then
          cover "direct send" true;
          hand_over(s, p);
        else
          entries[s][p].phase := READY;
        end;
      else
        entries[s][p].phase := QUEUED;
        undefine entries[s][p].current;
      end;
    end;
  end;

  -- No result is read from the issue of an invalidate until its sweep ends
  rule "replay read"
    !sweeping & results_in_hand() < IN_HAND & replay_pointer(s) < count[s] &
    (entries[s][replay_pointer(s)].phase = READY | entries[s][replay_pointer(s)].phase = ABORT)
  ==>
  var p : position_t;
  begin
    p := replay_pointer(s);
    entries[s][p].abort := entries[s][p].phase = ABORT;
    if entries[s][p].abort then
      entries[s][p].current := true;
    end;
    entries[s][p].owes := false;
    entries[s][p].phase := READ;
    if entries[s][p].abort then
      hand_over(s, p);
    end;
  end;

  rule "hand-off"
    order_head(s) < count[s] & entries[s][order_head(s)].phase = READ
  ==>
  begin
    hand_over(s, order_head(s));
  end;

  rule "east leave"
    count[s] > 0 & entries[s][0].phase = EGRESS
  ==>
  begin
    if entries[s][0].abort then
      cover "abort leaves" true;
    else
      assert entries[s][0].current | sweeping "a translation from before a completed invalidate leaves";
    end;
    for w : slot_t do
      if slots[w].busy & slots[w].stream = s then
        assert slots[w].position != 0 "an entry is freed while its walk is in flight";
        slots[w].position := slots[w].position - 1;
      end;
    end;
    for p : position_t do
      if p < ENTRIES - 1 then
        entries[s][p] := entries[s][p + 1];
      end;
    end;
    clear_entry(s, ENTRIES - 1);
    count[s] := count[s] - 1;
  end;

end;

-- ============================================================================
-- Walks
-- ============================================================================

ruleset s : stream_t; p : position_t do
  rule "dispatch of a read result"
    !sweeping & entries[s][p].phase = READ & entries[s][p].owes
  ==>
  begin
    error "a result read before an invalidate is walked while the replay holds it";
  end;
end;

ruleset w : slot_t; s : stream_t; p : position_t do
  rule "dispatch"
    !sweeping & !slots[w].busy & entries[s][p].phase = QUEUED
  ==>
  begin
    slots[w].busy := true;
    slots[w].stream := s;
    slots[w].position := p;
    slots[w].stale := false;
    slots[w].current := true;
    entries[s][p].phase := WALKING;
  end;
end;

ruleset w : slot_t; fault : boolean do
  rule "walk done"
    slots[w].busy
  ==>
  var s : stream_t;
      p : position_t;
  begin
    s := slots[w].stream;
    p := slots[w].position;
    if entries[s][p].phase != WALKING then
      error "walk completion for an entry that is not walking";
    elsif slots[w].stale then
      cover "walk in flight at invalidate is walked again" true;
      entries[s][p].phase := QUEUED;
    elsif fault then
      entries[s][p].phase := FAULTED;
    else
      entries[s][p].phase := READY;
      entries[s][p].current := slots[w].current;
    end;
    clear_slot(w);
  end;
end;

-- ============================================================================
-- Hypervisor commands
-- ============================================================================

ruleset s : stream_t do
  rule "resume"
    exists p : position_t do entries[s][p].phase = FAULTED end
  ==>
  begin
    for p : position_t do
      if entries[s][p].phase = FAULTED then
        entries[s][p].phase := QUEUED;
      end;
    end;
  end;
end;

ruleset s : stream_t; p : position_t do
  rule "terminate"
    entries[s][p].phase = FAULTED
  ==>
  begin
    if exists q : position_t do q < p & entries[s][q].phase = FAULTED end then
      cover "terminate of a younger faulted entry" true;
    end;
    entries[s][p].phase := ABORT;
  end;
end;

-- ============================================================================
-- Invalidate
-- ============================================================================

rule "invalidate issue"
  true
==>
begin
  sweeping := true;
  for w : slot_t do
    if slots[w].busy then
      slots[w].stale := true;
      slots[w].current := false;
    end;
  end;
  for s : stream_t do
    for p : position_t do
      switch entries[s][p].phase
      case LOOKUP:
        entries[s][p].forced_miss := true;
        entries[s][p].current := false;
      case READY:
        entries[s][p].phase := QUEUED;
        undefine entries[s][p].current;
      case READ:
        if !entries[s][p].abort then
          entries[s][p].owes := true;
          entries[s][p].current := false;
        end;
      case EGRESS:
        entries[s][p].before_issue := true;
        if !entries[s][p].abort then
          entries[s][p].current := false;
        end;
      else
      end;
    end;
  end;
end;

-- The end of the sweep waits for the east port to take every translation
-- that was read or handed to the egress before the issue.
rule "sweep end"
  sweeping &
  forall s : stream_t do forall p : position_t do
    !(entries[s][p].phase = EGRESS & entries[s][p].before_issue) &
    !(entries[s][p].phase = READ & entries[s][p].owes)
  end end
==>
begin
  sweeping := false;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "entries are in use exactly below the count"
  forall s : stream_t do forall p : position_t do
    (p < count[s]) = (entries[s][p].phase != FREE)
  end end;

invariant "requests reach P5 in acceptance order"
  forall s : stream_t do forall p : position_t do forall q : position_t do
    (p < q & entries[s][p].phase = LOOKUP) -> entries[s][q].phase = LOOKUP | entries[s][q].phase = FREE
  end end end;

invariant "every busy walk slot owns a walking entry"
  forall w : slot_t do
    slots[w].busy -> entries[slots[w].stream][slots[w].position].phase = WALKING
  end;

invariant "every walking entry is owned by exactly one walk slot"
  forall s : stream_t do forall p : position_t do
    entries[s][p].phase = WALKING ->
      (exists w : slot_t do slots[w].busy & slots[w].stream = s & slots[w].position = p end &
       forall v : slot_t do forall w : slot_t do
         !(v != w & slots[v].busy & slots[w].busy &
           slots[v].stream = s & slots[w].stream = s &
           slots[v].position = p & slots[w].position = p)
       end end)
  end end;

invariant "a parked result is never older than the last invalidate"
  forall s : stream_t do forall p : position_t do
    entries[s][p].phase = READY -> entries[s][p].current
  end end;

invariant "sent and read entries are the oldest of their stream, sent ahead of read"
  forall s : stream_t do forall p : position_t do forall q : position_t do
    (p < q & entries[s][q].phase = EGRESS -> entries[s][p].phase = EGRESS) &
    (p < q & entries[s][q].phase = READ -> (entries[s][p].phase = EGRESS | entries[s][p].phase = READ))
  end end end;

invariant "no walk is launched during the sweep"
  forall w : slot_t do
    (sweeping & slots[w].busy) -> slots[w].stale
  end;

invariant "no lookup started during the sweep counts as a hit"
  forall s : stream_t do forall p : position_t do
    (sweeping & entries[s][p].phase = LOOKUP) -> entries[s][p].forced_miss
  end end;

-- An empty block can always end its sweep, so this covers the sweep too.
liveness "every accepted request can leave"
  forall s : stream_t do count[s] = 0 end;
