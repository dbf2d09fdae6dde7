-- ============================================================================
-- ptw_messages.m: parking buffer messages, faults and invalidate
-- ============================================================================

-- Entries of a stream are held by age, position 0 being the oldest. A
-- result handed to the egress keeps its entry until it leaves on the east
-- port, and that leave shifts the younger entries down and renumbers the
-- walks that name them. This stands for the fixed ring and its allocation
-- tags. A terminate that names an entry which is not faulted, or carries
-- another tag, changes nothing, so only the matching case is a rule.

const
  STREAMS : 2;
  ENTRIES : 3;
  SLOTS   : 2;

type
  stream_t   : scalarset(STREAMS);
  slot_t     : scalarset(SLOTS);
  position_t : 0 .. ENTRIES - 1;
  count_t    : 0 .. ENTRIES;

  phase_t : enum { FREE, LOOKUP, QUEUED, WALKING, READY, FAULTED, ABORT, EGRESS };

  -- current is a ghost, never read by a decision of the block. It is true
  -- when the lookup or walk behind the entry read the tables after the last
  -- invalidate issue.
  entry_r : record
    phase        : phase_t;
    forced_miss  : boolean;
    abort        : boolean;
    before_issue : boolean;
    current      : boolean;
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

procedure hand_over(s : stream_t; p : position_t);
begin
  assert p = order_head(s) "a result is handed over out of order";
  switch entries[s][p].phase
  case READY, LOOKUP:
    assert entries[s][p].current "a result computed before an invalidate is sent";
    entries[s][p].abort := false;
  case ABORT:
    entries[s][p].abort := true;
    entries[s][p].current := true;
  else
    error "hand-over of an entry without a result";
  end;
  entries[s][p].phase := EGRESS;
  undefine entries[s][p].forced_miss;
  entries[s][p].before_issue := false;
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

  rule "replay"
    order_head(s) < count[s] &
    (entries[s][order_head(s)].phase = READY | entries[s][order_head(s)].phase = ABORT)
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
-- that was handed to the egress before the issue.
rule "sweep end"
  sweeping &
  forall s : stream_t do forall p : position_t do
    !(entries[s][p].phase = EGRESS & entries[s][p].before_issue)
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
