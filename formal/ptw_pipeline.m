-- ============================================================================
-- ptw_pipeline.m: P1 to P5, parking state and replay arbiter by cycle
-- ============================================================================

-- One rule is one core cycle, and the state after it is the state after the
-- edge that ends the cycle. Both streams sit in one parking bank, so they
-- share its macro ports. Entries are held by age, and an east leave
-- renumbers the rest. A background request stands for a hit of a stream
-- that the model does not hold. It is sent direct when the egress has room,
-- and otherwise it parks in that stream, which voids the wait being timed.
-- A foreign dispatch stands for a walk of such a stream that reads the
-- request-word port.

const
  STREAMS      : 1;
  ENTRIES      : 3;
  WALKS        : 1;
  EGRESS_DEPTH : 3;
  WAIT_BOUND   : 10;

type
  stream_t   : 0 .. STREAMS - 1;
  position_t : 0 .. ENTRIES - 1;
  count_t    : 0 .. ENTRIES;
  walk_t     : 0 .. WALKS - 1;
  held_t     : 0 .. EGRESS_DEPTH;
  queue_t    : 0 .. 2;
  stage_t    : 1 .. 5;
  source_t   : 0 .. STREAMS;
  wait_t     : 0 .. WAIT_BOUND;
  small_t    : 0 .. 7;

  phase_t : enum { FREE, PIPE, NEED, WALKING, DONE, FAULTED, ABORT, READ, SENT };
  kind_t  : enum { EMPTY, REQUEST, BACKGROUND, COMPLETION, RESERVED };

  slot_r : record
    kind     : kind_t;
    kill     : boolean;
    stream   : stream_t;
    position : position_t;
    walk     : walk_t;
  end;

  entry_r : record
    phase   : phase_t;
    abort   : boolean;
    owes    : boolean;
    current : boolean;
  end;

  walk_r : record
    busy     : boolean;
    loaded   : boolean;
    posted   : boolean;
    stale    : boolean;
    stream   : stream_t;
    position : position_t;
  end;

var
  entries       : array [stream_t] of array [position_t] of entry_r;
  count         : array [stream_t] of count_t;
  post          : slot_r;
  stage         : array [stage_t] of slot_r;
  walks         : array [walk_t] of walk_r;
  d1_valid      : boolean;
  d1_waited     : boolean;
  d1_foreign    : boolean;
  d1_walk       : walk_t;
  next_ready    : array [stream_t] of boolean;
  next_abort    : array [stream_t] of boolean;
  after_ready   : array [stream_t] of boolean;
  last_read     : array [stream_t] of boolean;
  pointer       : stream_t;
  read_valid    : boolean;
  read_stream   : stream_t;
  queue_count   : queue_t;
  queue         : array [queue_t] of stream_t;
  grants        : array [1 .. 4] of boolean;
  behind_later  : array [2 .. 3] of boolean;
  supply_behind : 0 .. 2;
  p4_free       : boolean;
  held          : held_t;
  egress        : array [0 .. EGRESS_DEPTH - 1] of source_t;
  sweeping      : boolean;
  waited        : array [stream_t] of wait_t;
  timing        : array [stream_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure clear_slot(var slot : slot_r);
begin
  slot.kind := EMPTY;
  slot.kill := false;
  undefine slot.stream;
  undefine slot.position;
  undefine slot.walk;
end;

procedure clear_entry(var entry : entry_r);
begin
  entry.phase := FREE;
  undefine entry.abort;
  undefine entry.owes;
  undefine entry.current;
end;

procedure clear_walk(w : walk_t);
begin
  walks[w].busy := false;
  undefine walks[w].loaded;
  undefine walks[w].posted;
  undefine walks[w].stale;
  undefine walks[w].stream;
  undefine walks[w].position;
end;

-- The order head is the oldest entry not yet handed to the egress, and the
-- replay pointer the oldest entry not yet read or handed over.
function order_head(s : stream_t) : count_t;
begin
  for p : position_t do
    if entries[s][p].phase != SENT then
      return p;
    end;
  end;
  return ENTRIES;
end;

function replay_pointer(s : stream_t) : count_t;
begin
  for p : position_t do
    if entries[s][p].phase != SENT & entries[s][p].phase != READ then
      return p;
    end;
  end;
  return ENTRIES;
end;

function has_result(s : stream_t; p : count_t) : boolean;
begin
  return p < ENTRIES & (entries[s][p].phase = DONE | entries[s][p].phase = ABORT);
end;

function is_done(s : stream_t; p : count_t) : boolean;
begin
  return p < ENTRIES & entries[s][p].phase = DONE;
end;

function may_send(slot : slot_r) : boolean;
begin
  return slot.kind = REQUEST | slot.kind = COMPLETION | slot.kind = BACKGROUND;
end;

function slot_head(slot : slot_r) : boolean;
begin
  switch slot.kind
  case REQUEST:
    return slot.position = order_head(slot.stream);
  case COMPLETION:
    return walks[slot.walk].position = order_head(walks[slot.walk].stream);
  case BACKGROUND:
    return true;
  else
    return false;
  end;
end;

function needs_walk(s : stream_t) : boolean;
begin
  return exists p : position_t do entries[s][p].phase = NEED end;
end;

function free_walk() : boolean;
begin
  return exists w : walk_t do !walks[w].busy end;
end;

function waiting(s : stream_t) : boolean;
begin
  return exists p : position_t do
    entries[s][p].phase = DONE | entries[s][p].phase = ABORT | entries[s][p].phase = READ
  end;
end;

function others_waiting(s : stream_t) : boolean;
begin
  return exists u : stream_t do u != s & waiting(u) end;
end;

function egress_items(s : stream_t) : held_t;
var n : held_t;
begin
  n := 0;
  for i : 0 .. EGRESS_DEPTH - 1 do
    if i < held then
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
    if entries[s][p].phase = SENT then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_queue(s : stream_t) : queue_t;
var n : queue_t;
begin
  n := 0;
  for i : queue_t do
    if i < queue_count then
      if queue[i] = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function read_entries(s : stream_t) : count_t;
var n : count_t;
begin
  n := 0;
  for p : position_t do
    if entries[s][p].phase = READ then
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
      clear_entry(entries[s][p]);
    end;
    next_ready[s] := false;
    next_abort[s] := false;
    after_ready[s] := false;
    last_read[s] := false;
    waited[s] := 0;
    timing[s] := false;
  end;
  clear_slot(post);
  for i : stage_t do
    clear_slot(stage[i]);
  end;
  for w : walk_t do
    clear_walk(w);
  end;
  d1_valid := false;
  d1_waited := false;
  undefine d1_foreign;
  undefine d1_walk;
  pointer := 0;
  read_valid := false;
  undefine read_stream;
  queue_count := 0;
  for i : queue_t do
    undefine queue[i];
  end;
  for i : 1 .. 4 do
    grants[i] := false;
  end;
  for i : 2 .. 3 do
    behind_later[i] := false;
  end;
  supply_behind := 2;
  p4_free := true;
  held := 0;
  for i : 0 .. EGRESS_DEPTH - 1 do
    undefine egress[i];
  end;
  sweeping := false;
end;

-- ============================================================================
-- Core cycle
-- ============================================================================

-- request: a stream, STREAMS for a background hit, STREAMS + 1 for none.
-- outcome: the request in P5 hits, or the completion in P5 faults.
-- complete: a walk whose completion is posted, WALKS for none. pick: a
-- stream whose oldest entry owing a walk is picked, STREAMS for a foreign
-- dispatch, STREAMS + 1 for none. event: 1 for an invalidate that takes
-- effect at the end of the cycle, 2 for the last set of the sweep.
ruleset request : 0 .. STREAMS + 1; outcome : boolean; rsp_ready : boolean;
        complete : 0 .. WALKS; pick : 0 .. STREAMS + 1; event : 0 .. 2 do
alias hit : outcome; fault : outcome; issue : event = 1; steps : event = 2 do
rule "cycle"
  (request < STREAMS -> count[request] < ENTRIES) &
  (outcome -> (stage[5].kind = REQUEST | stage[5].kind = COMPLETION)) &
  (complete < WALKS -> walks[complete].busy & walks[complete].loaded & !walks[complete].posted &
                       !walks[complete].stale) &
  (pick < STREAMS -> needs_walk(pick) & free_walk()) &
  (issue -> !sweeping) &
  (steps -> sweeping)
==>
var
  candidates    : array [stream_t] of boolean;
  abort_now     : array [stream_t] of boolean;
  any_candidate : boolean;
  choice        : stream_t;
  in_hand       : small_t;
  egress_room   : boolean;
  possible      : boolean;
  read_room     : boolean;
  blocked       : boolean;
  read_request  : boolean;
  read_first    : boolean;
  read_grant    : boolean;
  reserved      : small_t;
  free_ahead    : array [1 .. 3] of boolean;
  behind        : boolean;
  supply        : small_t;
  demand        : small_t;
  replay_post   : boolean;
  conflict      : boolean;
  dispatch_wait : boolean;
  dispatch_read : boolean;
  dispatch_pick : boolean;
  result_reads  : small_t;
  request_reads : small_t;
  direct        : boolean;
  take          : boolean;
  pushed        : source_t;
  pushes        : small_t;
  leaving       : boolean;
  leave_stream  : source_t;
  parked_away   : boolean;
  kill          : boolean;
  had_result    : array [stream_t] of boolean;
  summary_ready : array [stream_t] of boolean;
  summary_abort : array [stream_t] of boolean;
  summary_after : array [stream_t] of boolean;
  ended         : boolean;
  was_sweeping  : boolean;
  next_post     : slot_r;
  entering      : slot_r;
  s             : stream_t;
  p             : count_t;
  w             : walk_t;
begin
  pushes := 0;
  was_sweeping := sweeping;
  undefine pushed;
  undefine leave_stream;
  parked_away := false;
  for t : stream_t do
    had_result[t] := count[t] > 0 &
                     (entries[t][0].phase = DONE | entries[t][0].phase = ABORT |
                      entries[t][0].phase = READ | entries[t][0].phase = SENT);
  end;

  -- summaries as registered at the end of this cycle, from the state before
  -- the edge and the pointers of this cycle
  for t : stream_t do
    p := replay_pointer(t);
    summary_ready[t] := has_result(t, p);
    summary_abort[t] := has_result(t, p) & entries[t][p].phase = ABORT;
    summary_after[t] := false;
    if p < ENTRIES - 1 then
      summary_after[t] := is_done(t, p + 1);
    end;
  end;

  -- pick from the registered summaries
  any_candidate := false;
  for t : stream_t do
    candidates[t] := last_read[t] ? after_ready[t] : next_ready[t];
    abort_now[t]  := !last_read[t] & next_abort[t];
    any_candidate := any_candidate | candidates[t];
  end;
  choice := candidates[pointer] ? pointer : (pointer + 1) % STREAMS;
  in_hand     := queue_count + (read_valid ? 1 : 0);
  egress_room := held != EGRESS_DEPTH;
  possible    := (stage[5].kind = REQUEST | stage[5].kind = COMPLETION | stage[5].kind = BACKGROUND) &
                 slot_head(stage[5]);
  read_room   := in_hand < 2 | (in_hand = 2 & egress_room & !possible);
  blocked     := sweeping | issue;
  read_request := any_candidate & !blocked & read_room;

  -- egress slot reservation
  behind := stage[1].kind = REQUEST &
            (candidates[stage[1].stream] |
             (read_valid & read_stream = stage[1].stream) |
             (queue_count > 0 & queue[0] = stage[1].stream) |
             (queue_count = 2 & queue[1] = stage[1].stream));
  free_ahead[1] := !may_send(stage[1]) | behind;
  free_ahead[2] := !may_send(stage[2]) | behind_later[2];
  free_ahead[3] := !may_send(stage[3]) | behind_later[3];
  supply := supply_behind + (free_ahead[1] ? 1 : 0) + (grants[1] ? 1 : 0) +
            ((p4_free & in_hand != 0) ? 1 : 0);
  demand := in_hand + ((any_candidate & read_room) ? 1 : 0);
  replay_post := egress_room & demand > supply & !sweeping & !issue;
  reserved := (grants[1] ? 1 : 0) + (grants[2] ? 1 : 0) + (grants[3] ? 1 : 0) + (grants[4] ? 1 : 0);
  read_first := any_candidate & read_room & (in_hand = 0 | reserved > in_hand);

  -- request-word port
  conflict      := d1_valid & !d1_waited & read_first;
  dispatch_wait := conflict & read_request;
  dispatch_read := d1_valid & !dispatch_wait;
  read_grant    := read_request & !dispatch_read;
  dispatch_pick := pick <= STREAMS & !sweeping & !issue & !conflict;
  request_reads := (dispatch_read ? 1 : 0) + (read_grant ? 1 : 0);
  result_reads  := read_grant ? 1 : 0;
  assert request_reads <= 1 "two reads on the request-word port";
  assert result_reads <= 1 "two reads on the result-word port";
  if read_request & dispatch_read then
    cover "a replay read waits for a dispatch" true;
  end;
  if dispatch_wait then
    cover "a dispatch waits for a replay read" true;
  end;
  if dispatch_read & !d1_foreign then
    walks[d1_walk].loaded := true;
  end;

  -- P5
  direct := false;
  kill := stage[5].kill | issue;
  switch stage[5].kind
  case REQUEST:
    s := stage[5].stream;
    p := stage[5].position;
    assert entries[s][p].phase = PIPE "P5 finds its entry in another phase";
    if hit & !kill & p = order_head(s) & egress_room then
      assert read_entries(s) = 0 "a direct send passes a result in the replay";
      direct := true;
      pushed := s;
      entries[s][p].phase := SENT;
      entries[s][p].abort := false;
      entries[s][p].current := true;
    elsif hit & !kill then
      entries[s][p].phase := DONE;
      entries[s][p].current := true;
    else
      entries[s][p].phase := NEED;
    end;
  case BACKGROUND:
    if !kill & egress_room then
      direct := true;
      pushed := STREAMS;
    else
      parked_away := true;
    end;
  case COMPLETION:
    w := stage[5].walk;
    s := walks[w].stream;
    p := walks[w].position;
    assert walks[w].posted "a completion slot without its walk";
    if kill then
      cover "a completion is dropped at an invalidate" true;
      assert entries[s][p].phase = NEED | (issue & entries[s][p].phase = WALKING)
        "a dropped completion leaves its entry without a walk";
    else
      assert entries[s][p].phase = WALKING "a walk completes into an entry that is not walking";
      if fault then
        entries[s][p].phase := FAULTED;
      elsif p = order_head(s) & egress_room then
        assert read_entries(s) = 0 "a direct send passes a result in the replay";
        direct := true;
        pushed := s;
        entries[s][p].phase := SENT;
        entries[s][p].abort := false;
        entries[s][p].current := true;
      else
        entries[s][p].phase := DONE;
        entries[s][p].current := true;
      end;
    end;
    clear_walk(w);
  else
  end;
  if direct then
    pushes := pushes + 1;
  end;

  -- hand-off to the egress
  take := !direct & queue_count > 0 & egress_room & !issue;
  if take then
    s := queue[0];
    p := order_head(s);
    assert p < ENTRIES "a hand-off finds no entry";
    assert entries[s][p].phase = READ "the hand-off queue is out of order";
    if entries[s][p].owes then
      cover "a result read before an invalidate is handed off" true;
    end;
    entries[s][p].phase := SENT;
    undefine entries[s][p].owes;
    pushes := pushes + 1;
    pushed := s;
  end;
  assert pushes <= 1 "two results enter the egress in one cycle";
  if take & possible then
    cover "a hand-off beside a possible direct send" true;
  end;

  -- read data into the hand-off queue
  if read_valid then
    if queue_count = 0 | (queue_count = 1 & take) then
      queue[0] := read_stream;
    elsif queue_count = 1 then
      queue[1] := read_stream;
    else
      assert take "a read result arrives with the hand-off queue full";
      queue[0] := queue[1];
      queue[1] := read_stream;
    end;
  elsif take & queue_count = 2 then
    queue[0] := queue[1];
  end;
  queue_count := queue_count + (read_valid ? 1 : 0) - (take ? 1 : 0);
  for i : queue_t do
    if i >= queue_count then
      undefine queue[i];
    end;
  end;

  -- replay read
  if read_grant then
    s := choice;
    p := replay_pointer(s);
    assert has_result(s, p) "a replay read finds no result at the pointer";
    assert abort_now[s] = (entries[s][p].phase = ABORT) "a replay read takes the abort flag of another entry";
    if last_read[s] then
      cover "a stream is read in two cycles running" true;
    end;
    if in_hand = 2 then
      cover "a third result is read" true;
    end;
    entries[s][p].abort := entries[s][p].phase = ABORT;
    if entries[s][p].abort then
      entries[s][p].current := true;
    end;
    entries[s][p].phase := READ;
    entries[s][p].owes := false;
    pointer := (s + 1) % STREAMS;
  end;
  if read_grant then
    read_stream := choice;
  else
    undefine read_stream;
  end;
  read_valid := read_grant;
  for t : stream_t do
    last_read[t] := read_grant & choice = t;
  end;

  -- east port
  leaving := rsp_ready & held > 0;
  if leaving then
    leave_stream := egress[0];
    if leave_stream < STREAMS then
      assert entries[leave_stream][0].phase = SENT "the east port sends an entry out of order";
      assert entries[leave_stream][0].abort | entries[leave_stream][0].current | sweeping
        "a translation from before an invalidate leaves after its sweep";
    end;
    for i : 0 .. EGRESS_DEPTH - 1 do
      if i + 1 < held then
        egress[i] := egress[i + 1];
      else
        undefine egress[i];
      end;
    end;
    held := held - 1;
  end;
  if pushes = 1 then
    assert held < EGRESS_DEPTH "the egress overflows";
    egress[held] := pushed;
    held := held + 1;
  end;

  -- slot grants
  clear_slot(next_post);
  if replay_post then
    next_post.kind := RESERVED;
  elsif complete < WALKS then
    walks[complete].posted := true;
    next_post.kind := COMPLETION;
    next_post.walk := complete;
  end;
  for i : 1 .. 3 do
    grants[5 - i] := grants[4 - i];
  end;
  grants[1] := replay_post;

  -- walk dispatch
  if d1_valid & !dispatch_wait then
    d1_valid := false;
    undefine d1_foreign;
    undefine d1_walk;
  end;
  if dispatch_pick then
    assert !d1_valid "a dispatch is picked while one waits";
    d1_valid := true;
    d1_foreign := pick = STREAMS;
    if pick < STREAMS then
      w := 0;
      for v : walk_t do
        if !walks[v].busy then
          w := v;
        end;
      end;
      p := 0;
      for q : position_t do
        if entries[pick][ENTRIES - 1 - q].phase = NEED then
          p := ENTRIES - 1 - q;
        end;
      end;
      entries[pick][p].phase := WALKING;
      walks[w].busy := true;
      walks[w].loaded := false;
      walks[w].posted := false;
      walks[w].stale := false;
      walks[w].stream := pick;
      walks[w].position := p;
      d1_walk := w;
    end;
  end;
  d1_waited := dispatch_wait;

  -- invalidate
  if issue then
    for t : stream_t do
      for q : position_t do
        switch entries[t][q].phase
        case DONE, WALKING:
          entries[t][q].phase := NEED;
          undefine entries[t][q].current;
        case READ:
          if !entries[t][q].abort then
            entries[t][q].owes := true;
            entries[t][q].current := false;
          end;
        case SENT:
          if !entries[t][q].abort then
            entries[t][q].current := false;
          end;
        else
        end;
      end;
    end;
    for v : walk_t do
      if walks[v].busy then
        walks[v].stale := true;
      end;
    end;
  end;

  -- a stale walk ends its reads without a completion
  for v : walk_t do
    if walks[v].busy & walks[v].stale & walks[v].loaded & !walks[v].posted then
      clear_walk(v);
    end;
  end;

  -- sweep end
  ended := sweeping & steps & held = 0 & !read_valid & queue_count = 0 & !issue;
  if ended then
    cover "a sweep ends" true;
    sweeping := false;
  end;
  if issue then
    sweeping := true;
  end;

  -- summaries and slot counts registered
  for t : stream_t do
    next_ready[t]  := summary_ready[t];
    next_abort[t]  := summary_abort[t];
    after_ready[t] := summary_after[t];
  end;
  supply_behind   := (free_ahead[1] ? 1 : 0) + (free_ahead[2] ? 1 : 0);
  p4_free         := free_ahead[3];
  behind_later[3] := behind_later[2];
  behind_later[2] := behind;

  -- accept and advance
  clear_slot(entering);
  if post.kind != EMPTY then
    entering := post;
  elsif was_sweeping then
  elsif request = STREAMS then
    entering.kind := BACKGROUND;
  elsif request < STREAMS then
    assert entries[request][count[request]].phase = FREE "an accepted request finds its entry in use";
    entries[request][count[request]].phase := PIPE;
    entering.kind := REQUEST;
    entering.stream := request;
    entering.position := count[request];
    count[request] := count[request] + 1;
  end;
  for i : 1 .. 4 do
    stage[6 - i] := stage[5 - i];
    if stage[6 - i].kind != EMPTY & (was_sweeping | issue) then
      stage[6 - i].kill := true;
    end;
  end;
  stage[1] := entering;
  if stage[1].kind != EMPTY & (was_sweeping | issue) then
    stage[1].kill := true;
  end;
  post := next_post;

  -- free the entry that left
  if leaving & leave_stream < STREAMS then
    for q : position_t do
      if q < ENTRIES - 1 then
        entries[leave_stream][q] := entries[leave_stream][q + 1];
      end;
    end;
    clear_entry(entries[leave_stream][ENTRIES - 1]);
    count[leave_stream] := count[leave_stream] - 1;
    for i : stage_t do
      renumber(stage[i], leave_stream);
    end;
    for v : walk_t do
      if walks[v].busy & walks[v].stream = leave_stream then
        assert walks[v].position != 0 "an entry is freed while its walk is in flight";
        walks[v].position := walks[v].position - 1;
      end;
    end;
  end;

  -- wait of the oldest entry of each stream, from the later of its result
  -- and the leave of the entry ahead of it, to its own leave
  for t : stream_t do
    if had_result[t] then
      if !rsp_ready | parked_away | was_sweeping | issue | others_waiting(t) then
        timing[t] := false;
        waited[t] := 0;
      end;
      if leaving & leave_stream = t then
        if timing[t] then
          assert waited[t] < WAIT_BOUND "a lone head waits past the bound";
          if waited[t] = WAIT_BOUND - 1 then
            cover "a lone head waits the whole bound" true;
          end;
        end;
        timing[t] := false;
        waited[t] := 0;
      elsif timing[t] then
        assert waited[t] < WAIT_BOUND "a lone head waits past the bound";
        waited[t] := waited[t] + 1;
      end;
    end;
    if !had_result[t] | (leaving & leave_stream = t) then
      if count[t] > 0 & (entries[t][0].phase = DONE | entries[t][0].phase = ABORT |
                         entries[t][0].phase = READ | entries[t][0].phase = SENT) then
        timing[t] := rsp_ready & !parked_away & !was_sweeping & !sweeping & !others_waiting(t);
        waited[t] := 0;
      else
        timing[t] := false;
        waited[t] := 0;
      end;
    end;
  end;
end;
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
        entries[s][p].phase := NEED;
      end;
    end;
  end;
end;

-- A terminate takes effect on an edge, like the cycle rule before it, so an
-- abort marked at the oldest entry starts its wait there.
ruleset s : stream_t; p : position_t do
  rule "terminate"
    entries[s][p].phase = FAULTED
  ==>
  begin
    entries[s][p].phase := ABORT;
    if p = 0 then
      timing[s] := !sweeping & !others_waiting(s);
      waited[s] := 0;
    end;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

cover "the egress is full"
  held = EGRESS_DEPTH;

cover "two results wait in the hand-off queue"
  queue_count = 2;

invariant "entries are in use exactly below the count"
  forall s : stream_t do forall p : position_t do
    (p < count[s]) = (entries[s][p].phase != FREE)
  end end;

invariant "sent and read entries are the oldest of their stream, sent ahead of read"
  forall s : stream_t do forall p : position_t do forall q : position_t do
    (p < q & entries[s][q].phase = SENT -> entries[s][p].phase = SENT) &
    (p < q & entries[s][q].phase = READ -> (entries[s][p].phase = SENT | entries[s][p].phase = READ))
  end end end;

invariant "the egress holds exactly the sent entries"
  forall s : stream_t do egress_items(s) = sent_entries(s) end;

invariant "the read register and the hand-off queue hold exactly the read entries"
  forall s : stream_t do
    read_entries(s) = in_queue(s) + ((read_valid & read_stream = s) ? 1 : 0)
  end;

invariant "no result read before an invalidate is held after its sweep"
  sweeping | forall s : stream_t do forall p : position_t do
    !(entries[s][p].phase = READ & entries[s][p].owes) &
    !((entries[s][p].phase = READ | entries[s][p].phase = SENT) &
      !entries[s][p].abort & !entries[s][p].current)
  end end;

invariant "a request in the pipeline owns its entry alone"
  forall s : stream_t do forall p : position_t do
    (entries[s][p].phase = PIPE) =
      exists i : stage_t do stage[i].kind = REQUEST & stage[i].stream = s & stage[i].position = p end
  end end;

invariant "a walking entry is owned by exactly one walk"
  forall s : stream_t do forall p : position_t do
    entries[s][p].phase = WALKING ->
      exists w : walk_t do
        walks[w].busy & !walks[w].stale & walks[w].stream = s & walks[w].position = p
      end
  end end;

invariant "every live walk names a walking entry"
  forall w : walk_t do
    (walks[w].busy & !walks[w].stale) -> entries[walks[w].stream][walks[w].position].phase = WALKING
  end;

invariant "no walk is dispatched during the sweep"
  forall w : walk_t do
    (sweeping & walks[w].busy) -> walks[w].stale
  end;
