-- ============================================================================
-- ptw_pipeline.m: P5, parking state and replay arbiter by cycle
-- ============================================================================

-- One rule is one core cycle. Stages P1 to P4 are one register (lookup), and
-- post holds an internal user two cycles ahead of its slot. Both streams sit
-- in one parking bank, so they share its four macro ports. Entries are held
-- by age as in the message model, and an east leave renumbers the rest.
-- A background request stands for a hit of one of the other streams. It is
-- sent direct when the egress has room and is otherwise parked in a stream
-- that the model does not hold.

const
  STREAMS       : 2;
  ENTRIES       : 2;
  WALKS         : 2;
  EGRESS_DEPTH  : 3;
  DIRECT_FILL   : 2;
  RESERVE_AFTER : 4;
  WAIT_BOUND    : 10;

type
  stream_t   : 0 .. STREAMS - 1;
  position_t : 0 .. ENTRIES - 1;
  count_t    : 0 .. ENTRIES;
  walk_t     : 0 .. WALKS - 1;
  fill_t     : 0 .. EGRESS_DEPTH;
  waited_t   : 0 .. RESERVE_AFTER;
  starved_t  : 0 .. WAIT_BOUND;
  uses_t     : 0 .. 3;
  source_t   : 0 .. STREAMS;

  phase_t : enum { FREE, PIPE, QUEUED, WALKING, READY, FAULTED, ABORT, REPLAY, SENT };
  kind_t  : enum { EMPTY, REQUEST, BACKGROUND, COMPLETION, RESERVED };

  slot_r : record
    kind     : kind_t;
    stream   : stream_t;
    position : position_t;
    walk     : walk_t;
  end;

  walk_r : record
    busy     : boolean;
    posted   : boolean;
    fault    : boolean;
    stream   : stream_t;
    position : position_t;
  end;

  replay_r : record
    valid    : boolean;
    stream   : stream_t;
    position : position_t;
  end;

var
  phase      : array [stream_t] of array [position_t] of phase_t;
  count      : array [stream_t] of count_t;
  post       : slot_r;
  lookup     : slot_r;
  decide     : slot_r;
  walks      : array [walk_t] of walk_r;
  replay     : replay_r;
  egress     : array [0 .. EGRESS_DEPTH - 1] of source_t;
  fill       : fill_t;
  waited     : array [stream_t] of waited_t;
  reserved   : array [stream_t] of boolean;
  last_grant : stream_t;
  starved    : array [stream_t] of starved_t;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_slot(var slot : slot_r);
begin
  slot.kind := EMPTY;
  undefine slot.stream;
  undefine slot.position;
  undefine slot.walk;
end;

procedure clear_walk(w : walk_t);
begin
  walks[w].busy := false;
  undefine walks[w].posted;
  undefine walks[w].fault;
  undefine walks[w].stream;
  undefine walks[w].position;
end;

-- The order head is the oldest entry not yet in the egress, and only a
-- request there may send direct. The replay reads from the launch head,
-- which passes over an entry in the replay register.
function order_head(s : stream_t) : count_t;
begin
  for p : position_t do
    if phase[s][p] != SENT then
      return p;
    end;
  end;
  return ENTRIES;
end;

function launch_head(s : stream_t) : count_t;
begin
  for p : position_t do
    if phase[s][p] != SENT & phase[s][p] != REPLAY then
      return p;
    end;
  end;
  return ENTRIES;
end;

function head_has_result(s : stream_t) : boolean;
var p : count_t;
begin
  p := launch_head(s);
  return p < count[s] & (phase[s][p] = READY | phase[s][p] = ABORT);
end;

-- The slot entering P5 may send direct next cycle: a background hit, or a
-- request whose older entries may all be in the egress by then, through
-- the replay register or a direct send in P5 now.
function direct_next() : boolean;
begin
  if lookup.kind = BACKGROUND then
    return true;
  end;
  if lookup.kind != REQUEST then
    return false;
  end;
  for p : position_t do
    if p < lookup.position & phase[lookup.stream][p] != SENT &
       !(replay.valid & replay.stream = lookup.stream & replay.position = p) &
       !(decide.kind = REQUEST & decide.stream = lookup.stream & decide.position = p) then
      return false;
    end;
  end;
  return true;
end;

function has_queued(s : stream_t) : boolean;
begin
  return exists p : position_t do phase[s][p] = QUEUED end;
end;

function free_walk_exists() : boolean;
begin
  return exists w : walk_t do !walks[w].busy end;
end;

function dispatch_possible() : boolean;
begin
  return free_walk_exists() & exists s : stream_t do has_queued(s) end;
end;

function reservation_due() : boolean;
begin
  return exists s : stream_t do waited[s] = RESERVE_AFTER & !reserved[s] end;
end;

function egress_items(s : stream_t) : fill_t;
var n : fill_t;
begin
  n := 0;
  for i : 0 .. EGRESS_DEPTH - 1 do
    if i < fill then
      if egress[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function sent_entries(s : stream_t) : count_t;
var n : count_t;
begin
  n := 0;
  for p : position_t do
    if phase[s][p] = SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure renumber(var slot : slot_r; s : stream_t);
begin
  if slot.kind = REQUEST & slot.stream = s then
    assert slot.position != 0 "a request in the pipeline names a freed entry";
    slot.position := slot.position - 1;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for s : stream_t do
    count[s] := 0;
    for p : position_t do
      phase[s][p] := FREE;
    end;
    waited[s] := 0;
    reserved[s] := false;
    starved[s] := 0;
  end;
  clear_slot(post);
  clear_slot(lookup);
  clear_slot(decide);
  for w : walk_t do
    clear_walk(w);
  end;
  replay.valid := false;
  undefine replay.stream;
  undefine replay.position;
  for i : 0 .. EGRESS_DEPTH - 1 do
    undefine egress[i];
  end;
  fill := 0;
  last_grant := 0;
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

-- request = STREAMS is a background request, request = STREAMS + 1 and
-- complete = WALKS stand for none. pick names the stream whose oldest queued
-- entry is dispatched.
ruleset request : 0 .. STREAMS + 1; hit : boolean; rsp_ready : boolean;
        complete : 0 .. WALKS; fault : boolean; pick : stream_t do
rule "cycle"
  (request = STREAMS + 1 | (post.kind = EMPTY & (request = STREAMS | count[request] < ENTRIES))) &
  (hit -> decide.kind = REQUEST) &
  (complete = WALKS -> !fault) &
  (complete < WALKS -> (walks[complete].busy & !walks[complete].posted & !reservation_due())) &
  (dispatch_possible() -> has_queued(pick)) &
  (!dispatch_possible() -> pick = 0)
==>
var
  request_read  : uses_t;
  result_read   : uses_t;
  request_write : uses_t;
  result_write  : uses_t;
  pushes        : uses_t;
  pushed_stream : source_t;
  dispatch      : boolean;
  launch        : boolean;
  grant         : stream_t;
  candidates    : 0 .. STREAMS;
  room          : boolean;
  leaving       : boolean;
  leave_stream  : source_t;
  head_wait     : array [stream_t] of boolean;
  reserve       : boolean;
  waited_before : array [stream_t] of waited_t;
  next_post     : slot_r;
  next_lookup   : slot_r;
  s             : stream_t;
  p             : position_t;
  w             : walk_t;
begin
  request_read := 0;
  result_read := 0;
  request_write := 0;
  result_write := 0;
  pushes := 0;
  undefine pushed_stream;
  undefine grant;
  undefine leave_stream;

  -- decisions from the registered state
  for t : stream_t do
    head_wait[t] := head_has_result(t);
  end;
  reserve := reservation_due();

  room := fill + ((decide.kind = REQUEST | decide.kind = BACKGROUND | replay.valid) ? 1 : 0) <= EGRESS_DEPTH - 1;
  candidates := 0;
  for t : stream_t do
    if head_wait[t] then
      candidates := candidates + 1;
    end;
  end;
  -- A launch takes any egress cycle that no direct send can take, so a
  -- stream whose results are all parked launches one a cycle. A launch into
  -- a reserved slot takes the request-word port ahead of dispatch, which
  -- otherwise could take that port in every reserved slot.
  launch := candidates > 0 & !direct_next() & room;
  dispatch := dispatch_possible();
  if launch & dispatch then
    if lookup.kind = RESERVED & head_wait[lookup.stream] then
      cover "a reserved launch delays a dispatch" true;
      dispatch := false;
    else
      launch := false;
    end;
  end;
  if launch then
    if lookup.kind = RESERVED & head_wait[lookup.stream] then
      grant := lookup.stream;
    elsif candidates = 1 then
      for t : stream_t do
        if head_wait[t] then
          grant := t;
        end;
      end;
    else
      grant := (last_grant + 1) % STREAMS;
    end;
  end;

  -- walk dispatch
  if dispatch then
    request_read := request_read + 1;
    w := 0;
    for v : walk_t do
      if !walks[v].busy then
        w := v;
      end;
    end;
    p := 0;
    for q : position_t do
      if phase[pick][ENTRIES - 1 - q] = QUEUED then
        p := ENTRIES - 1 - q;
      end;
    end;
    phase[pick][p] := WALKING;
    walks[w].busy := true;
    walks[w].posted := false;
    walks[w].stream := pick;
    walks[w].position := p;
  end;

  -- P5
  switch decide.kind
  case REQUEST:
    s := decide.stream;
    p := decide.position;
    assert phase[s][p] = PIPE "P5 finds its entry in another phase";
    if hit & p = order_head(s) & fill <= DIRECT_FILL then
      assert !replay.valid "a direct send meets a replayed result";
      cover "a direct send" true;
      pushes := pushes + 1;
      pushed_stream := s;
      phase[s][p] := SENT;
    else
      request_write := request_write + 1;
      result_write := result_write + 1;
      phase[s][p] := (hit ? READY : QUEUED);
    end;
  case BACKGROUND:
    if fill <= DIRECT_FILL then
      assert !replay.valid "a direct send meets a replayed result";
      pushes := pushes + 1;
      pushed_stream := STREAMS;
    end;
  case COMPLETION:
    w := decide.walk;
    s := walks[w].stream;
    p := walks[w].position;
    assert walks[w].busy & walks[w].posted "a completion slot without its walk";
    assert phase[s][p] = WALKING "a walk completes into an entry that is not walking";
    result_write := result_write + 1;
    phase[s][p] := (walks[w].fault ? FAULTED : READY);
    clear_walk(w);
  else
  end;

  -- replayed result into the egress
  if replay.valid then
    assert phase[replay.stream][replay.position] = REPLAY "the replay register lost its entry";
    if launch then
      if grant = replay.stream then
        cover "a launch reads behind a replayed result of its stream" true;
      end;
    end;
    pushes := pushes + 1;
    pushed_stream := replay.stream;
    phase[replay.stream][replay.position] := SENT;
    replay.valid := false;
    undefine replay.stream;
    undefine replay.position;
  end;

  -- replay launch
  if lookup.kind = RESERVED & head_wait[lookup.stream] & !launch then
    cover "a reserved slot passes unused" true;
  end;
  if launch then
    request_read := request_read + 1;
    result_read := result_read + 1;
    p := launch_head(grant);
    if lookup.kind = REQUEST & lookup.stream = grant then
      cover "a launch goes ahead of a request of its stream" true;
    end;
    if phase[grant][p] = ABORT then
      cover "an abort leaves through the replay arbiter" true;
    end;
    phase[grant][p] := REPLAY;
    replay.valid := true;
    replay.stream := grant;
    replay.position := p;
    last_grant := grant;
  end;

  -- macro ports
  assert request_read <= 1 "two reads on the request-word port";
  assert result_read <= 1 "two reads on the result-word port";
  assert request_write <= 1 "two writes on the request-word port";
  assert result_write <= 1 "two writes on the result-word port";
  assert pushes <= 1 "two results enter the egress in one cycle";

  -- east port and egress
  leaving := rsp_ready & fill > 0;
  if leaving then
    leave_stream := egress[0];
    if leave_stream < STREAMS then
      assert phase[leave_stream][0] = SENT "the east port sends an entry out of order";
    end;
    for i : 0 .. EGRESS_DEPTH - 1 do
      if i + 1 < fill then
        egress[i] := egress[i + 1];
      else
        undefine egress[i];
      end;
    end;
    fill := fill - 1;
  end;
  if pushes = 1 then
    assert fill < EGRESS_DEPTH "the egress overflows";
    egress[fill] := pushed_stream;
    fill := fill + 1;
  end;

  -- wait counters
  waited_before := waited;
  for t : stream_t do
    if head_wait[t] & !(launch & grant = t) then
      if waited[t] < RESERVE_AFTER then
        waited[t] := waited[t] + 1;
      end;
      if rsp_ready then
        assert starved[t] < WAIT_BOUND "a ready head waits past the bound";
        starved[t] := starved[t] + 1;
      else
        starved[t] := 0;
      end;
    else
      waited[t] := 0;
      starved[t] := 0;
    end;
  end;

  -- posts two cycles ahead
  clear_slot(next_post);
  if reserve then
    for t : stream_t do
      if next_post.kind = EMPTY & waited_before[t] = RESERVE_AFTER & !reserved[t] then
        next_post.kind := RESERVED;
        next_post.stream := t;
        reserved[t] := true;
      end;
    end;
  elsif complete < WALKS then
    walks[complete].posted := true;
    walks[complete].fault := fault;
    next_post.kind := COMPLETION;
    next_post.walk := complete;
  end;

  -- accept and advance
  if post.kind != EMPTY then
    next_lookup := post;
  elsif request = STREAMS then
    clear_slot(next_lookup);
    next_lookup.kind := BACKGROUND;
  elsif request < STREAMS then
    assert phase[request][count[request]] = FREE "an accepted request finds its entry in use";
    phase[request][count[request]] := PIPE;
    clear_slot(next_lookup);
    next_lookup.kind := REQUEST;
    next_lookup.stream := request;
    next_lookup.position := count[request];
    count[request] := count[request] + 1;
  else
    clear_slot(next_lookup);
  end;
  if lookup.kind = RESERVED then
    reserved[lookup.stream] := false;
  end;
  decide := lookup;
  lookup := next_lookup;
  post := next_post;

  -- free the entry that left
  if leaving & leave_stream < STREAMS then
    for q : position_t do
      if q < ENTRIES - 1 then
        phase[leave_stream][q] := phase[leave_stream][q + 1];
      end;
    end;
    phase[leave_stream][ENTRIES - 1] := FREE;
    count[leave_stream] := count[leave_stream] - 1;
    renumber(lookup, leave_stream);
    renumber(decide, leave_stream);
    for v : walk_t do
      if walks[v].busy & walks[v].stream = leave_stream then
        assert walks[v].position != 0 "an entry is freed while its walk is in flight";
        walks[v].position := walks[v].position - 1;
      end;
    end;
    if replay.valid & replay.stream = leave_stream then
      assert replay.position != 0 "an entry is freed while it is replayed";
      replay.position := replay.position - 1;
    end;
  end;
end;
end;

-- ============================================================================
-- Hypervisor commands
-- ============================================================================

ruleset s : stream_t do
  rule "resume"
    exists p : position_t do phase[s][p] = FAULTED end
  ==>
  begin
    for p : position_t do
      if phase[s][p] = FAULTED then
        phase[s][p] := QUEUED;
      end;
    end;
  end;
end;

ruleset s : stream_t; p : position_t do
  rule "terminate"
    phase[s][p] = FAULTED
  ==>
  begin
    phase[s][p] := ABORT;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

cover "the egress is full"
  fill = EGRESS_DEPTH;

cover "a ready head waits the whole bound"
  exists t : stream_t do starved[t] = WAIT_BOUND end;

invariant "entries are in use exactly below the count"
  forall s : stream_t do forall p : position_t do
    (p < count[s]) = (phase[s][p] != FREE)
  end end;

invariant "sent and replayed entries are the oldest of their stream"
  forall s : stream_t do forall p : position_t do forall q : position_t do
    (p < q & (phase[s][q] = SENT | phase[s][q] = REPLAY)) -> phase[s][p] = SENT
  end end end;

invariant "the egress holds exactly the sent entries"
  forall s : stream_t do egress_items(s) = sent_entries(s) end;

invariant "the replay register holds exactly the replayed entry"
  forall s : stream_t do forall p : position_t do
    (phase[s][p] = REPLAY) = (replay.valid & replay.stream = s & replay.position = p)
  end end;

invariant "a request in the pipeline owns its entry alone"
  forall s : stream_t do forall p : position_t do
    (phase[s][p] = PIPE) =
      ((lookup.kind = REQUEST & lookup.stream = s & lookup.position = p) !=
       (decide.kind = REQUEST & decide.stream = s & decide.position = p))
  end end;

invariant "a walking entry is owned by exactly one walk"
  forall s : stream_t do forall p : position_t do
    phase[s][p] = WALKING ->
      exists w : walk_t do
        walks[w].busy & walks[w].stream = s & walks[w].position = p &
        forall v : walk_t do
          (v != w & walks[v].busy) -> (walks[v].stream != s | walks[v].position != p)
        end
      end
  end end;

invariant "every busy walk names a walking entry"
  forall w : walk_t do
    walks[w].busy -> phase[walks[w].stream][walks[w].position] = WALKING
  end;

invariant "a posted completion travels in exactly one slot"
  forall w : walk_t do
    (walks[w].busy & walks[w].posted) =
      ((post.kind = COMPLETION & post.walk = w) |
       (lookup.kind = COMPLETION & lookup.walk = w) |
       (decide.kind = COMPLETION & decide.walk = w))
  end;
