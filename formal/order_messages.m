const
  EXPANDERS : 3;
  LAST_TICK : 3;
  NEVER : 4;                        -- all-ones guarantee of a finished expander
  EVENTS : 2;                       -- program length per expander, in events
  BUDGET : 3;                       -- events of all expanders together
  DEPTH : 2;
  RIGHT_WINS_TIES : false;          -- planted fault: right side passes on an equal time
  CURSOR_GUARANTEE : false;         -- planted fault: G taken from the decode cursor

type
  tick_t : 0..NEVER;
  expander_t : 0..EXPANDERS-1;
  kind_t : enum { DRIVE, STROBE };

  event_t : record
    time : tick_t;
    source : expander_t;
    kind : kind_t;
  end;

  slot_t : record
    full : boolean;
    source : expander_t;
  end;

  -- Events decoded and not yet read by the tree. The first in_fifo of them
  -- are in the tree input FIFO, the rest wait at the write stage.
  expander_state_t : record
    cursor : 0..LAST_TICK;
    ended : boolean;
    decoded : 0..EVENTS;
    last : tick_t;                  -- time of the last decoded event
    queue : array [0..EVENTS-1] of event_t;
    queued : 0..EVENTS;
    in_fifo : 0..EVENTS;
    start : tick_t;                 -- start time of the command at the write stage
  end;

var
  expander : array [expander_t] of expander_state_t;
  node_b_left : array [0..DEPTH-1] of event_t;
  node_b_left_count : 0..DEPTH;
  hold_full : boolean;
  hold_tick : tick_t;
  hold : array [kind_t] of slot_t;
  took_part : array [kind_t] of array [expander_t] of 0..EVENTS;
  tick_conflicts : 0..BUDGET;
  written_any : boolean;
  last_written : tick_t;
  priority_on : boolean;
  priority : expander_t;

-- EXPANDER

function total_decoded() : 0..EXPANDERS*EVENTS;
var n : 0..EXPANDERS*EVENTS;
begin
  n := 0;
  for e : expander_t do n := n + expander[e].decoded; end;
  return n;
end;

function in_flight(e : expander_t) : boolean;
begin
  return expander[e].in_fifo < expander[e].queued;
end;

-- Oldest command still writing, else the cursor
function guarantee(e : expander_t) : tick_t;
begin
  if in_flight(e) & !CURSOR_GUARANTEE then
    return expander[e].start;
  elsif expander[e].ended then
    return NEVER;
  else
    return expander[e].cursor;
  end;
end;

-- A wait before the command is folded into its start time. Its first event
-- must not be earlier than the last one decoded.
function legal_start(e : expander_t; at : tick_t; first : tick_t) : boolean;
begin
  return at >= expander[e].cursor
         & (expander[e].decoded = 0 | expander[e].last <= first);
end;

procedure push(e : expander_t; time : tick_t; kind : kind_t);
var n : 0..EVENTS;
begin
  n := expander[e].queued;
  expander[e].queue[n].time := time;
  expander[e].queue[n].source := e;
  expander[e].queue[n].kind := kind;
  expander[e].queued := n + 1;
  expander[e].decoded := expander[e].decoded + 1;
  expander[e].last := time;
end;

-- TREE

function least(a : tick_t; b : tick_t) : tick_t;
begin
  if a < b then return a; else return b; end;
end;

function leaf_full(e : expander_t) : boolean;
begin
  return expander[e].in_fifo > 0;
end;

function leaf_time(e : expander_t) : tick_t;
begin
  if leaf_full(e) then
    return expander[e].queue[0].time;
  else
    return guarantee(e);
  end;
end;

procedure pop(e : expander_t; var ev : event_t);
begin
  ev := expander[e].queue[0];
  for i : 0..EVENTS-2 do expander[e].queue[i] := expander[e].queue[i + 1]; end;
  undefine expander[e].queue[EVENTS - 1];
  expander[e].queued := expander[e].queued - 1;
  expander[e].in_fifo := expander[e].in_fifo - 1;
end;

function node_a_guarantee() : tick_t;
begin
  return least(leaf_time(0), leaf_time(1));
end;

function node_b_left_time() : tick_t;
begin
  if node_b_left_count > 0 then
    return node_b_left[0].time;
  else
    return node_a_guarantee();
  end;
end;

function watermark() : tick_t;
begin
  return least(node_b_left_time(), leaf_time(2));
end;

-- Ties go left, so the right side must be strictly earlier than the left
-- guarantee. Returns 1 for left, 2 for right, 0 for no move.
function pick(left_full : boolean; left_time : tick_t;
              right_full : boolean; right_time : tick_t) : 0..2;
begin
  if RIGHT_WINS_TIES & right_full & right_time <= left_time then
    return 2;
  elsif left_full & right_full then
    if left_time <= right_time then return 1; else return 2; end;
  elsif left_full then
    if left_time <= right_time then return 1; end;
  elsif right_full then
    if right_time < left_time then return 2; end;
  end;
  return 0;
end;

-- ORACLE

function before(a : event_t; b : event_t) : boolean;
begin
  return a.time < b.time | (a.time = b.time & a.source <= b.source);
end;

-- The event leaving the root must come first among every event not yet
-- delivered, and before anything an unfinished expander can still decode.
function ideal_next(ev : event_t) : boolean;
var future : tick_t;
begin
  for i : 0..DEPTH-1 do
    if i < node_b_left_count & !before(ev, node_b_left[i]) then return false; end;
  end;
  for e : expander_t do
    for i : 0..EVENTS-1 do
      if i < expander[e].queued & !before(ev, expander[e].queue[i]) then
        return false;
      end;
    end;
    if !expander[e].ended then
      future := expander[e].cursor;
      if expander[e].decoded > 0 & expander[e].last > future then
        future := expander[e].last;
      end;
      if future < ev.time | (future = ev.time & e < ev.source) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Closed form of the holding rule for one kind at one tick: the priority
-- expander wins if it took part, otherwise the lowest index that took part.
function expected_winner(k : kind_t) : expander_t;
begin
  if priority_on then
    if took_part[k][priority] > 0 then return priority; end;
  end;
  for e : expander_t do
    if took_part[k][e] > 0 then return e; end;
  end;
  error "no winner";
end;

-- Every event that finds another expander's action in its slot is a conflict
function expected_conflicts() : 0..BUDGET;
var n : 0..BUDGET;
var holder : 0..EXPANDERS;
begin
  n := 0;
  for k : kind_t do
    holder := EXPANDERS;
    for e : expander_t do
      if took_part[k][e] > 0 then
        if holder = EXPANDERS then
          holder := e;
        elsif priority_on & priority = e then
          n := n + 1;
          holder := e;
        else
          n := n + took_part[k][e];
        end;
      end;
    end;
  end;
  return n;
end;

-- RESOLVER

procedure clear_hold();
begin
  hold_full := false;
  undefine hold_tick;
  undefine hold;
  for k : kind_t do
    hold[k].full := false;
    for e : expander_t do took_part[k][e] := 0; end;
  end;
  tick_conflicts := 0;
end;

procedure write_entry();
begin
  assert !written_any | last_written < hold_tick "pin FIFO entry not after the previous one";
  for k : kind_t do
    if hold[k].full then
      assert hold[k].source = expected_winner(k) "wrong conflict winner";
    end;
  end;
  assert tick_conflicts = expected_conflicts() "wrong conflict count";
  written_any := true;
  last_written := hold_tick;
  clear_hold();
end;

procedure resolve(ev : event_t);
begin
  assert ideal_next(ev) "event out of the ideal merged order";
  assert !written_any | last_written < ev.time "event for a tick already written";
  if hold_full then
    assert ev.time >= hold_tick "event earlier than the held tick";
    if ev.time > hold_tick then write_entry(); end;
  end;

  if !hold_full then
    hold_full := true;
    hold_tick := ev.time;
  end;

  if !hold[ev.kind].full | hold[ev.kind].source = ev.source then
    hold[ev.kind].full := true;
    hold[ev.kind].source := ev.source;
  else
    tick_conflicts := tick_conflicts + 1;
    if priority_on & priority = ev.source then
      hold[ev.kind].source := ev.source;
    end;
  end;
  took_part[ev.kind][ev.source] := took_part[ev.kind][ev.source] + 1;
end;

function finished() : boolean;
begin
  for e : expander_t do
    if !expander[e].ended | expander[e].queued > 0 then return false; end;
  end;
  return node_b_left_count = 0 & !hold_full;
end;

-- START

-- Priority on expander 0 gives the same outcome as none, so that choice stands
-- for priority off
ruleset choice : 0..EXPANDERS-1 do
  startstate "arm"
    undefine expander;
    for e : expander_t do
      expander[e].cursor := 0;
      expander[e].ended := false;
      expander[e].decoded := 0;
      expander[e].queued := 0;
      expander[e].in_fifo := 0;
    end;
    undefine node_b_left;
    node_b_left_count := 0;
    clear_hold();
    written_any := false;
    undefine last_written;
    priority_on := choice != 0;
    undefine priority;
    if choice != 0 then priority := choice; end;
  end;
end;

-- EXPANDER DECODE

ruleset e : expander_t do

  ruleset kind : kind_t; at : 0..LAST_TICK; advance : 0..1 do
    rule "edge"
      !expander[e].ended & !in_flight(e) & expander[e].decoded < EVENTS
      & total_decoded() < BUDGET & legal_start(e, at, at)
      & at + advance <= LAST_TICK
    ==>
    begin
      expander[e].start := at;
      push(e, at, kind);
      expander[e].cursor := at + advance;
    end;
  end;

  -- Drive at T and strobe at T + 1, as a VEC with an SOFF of one
  ruleset at : 0..LAST_TICK; period : 0..2 do
    rule "vector"
      !expander[e].ended & !in_flight(e) & expander[e].decoded + 2 <= EVENTS
      & total_decoded() + 2 <= BUDGET & legal_start(e, at, at)
      & at + 1 <= LAST_TICK & at + period <= LAST_TICK
    ==>
    begin
      expander[e].start := at;
      push(e, at, DRIVE);
      push(e, at + 1, STROBE);
      expander[e].cursor := at + period;
    end;
  end;

  -- A VEC with strobes only may start before the last event it follows
  ruleset at : 0..LAST_TICK; period : 0..1 do
    rule "strobe vector"
      !expander[e].ended & !in_flight(e) & expander[e].decoded < EVENTS
      & total_decoded() < BUDGET & legal_start(e, at, at + 1)
      & at + 1 <= LAST_TICK & at + period <= LAST_TICK
    ==>
    begin
      expander[e].start := at;
      push(e, at + 1, STROBE);
      expander[e].cursor := at + period;
    end;
  end;

  rule "end"
    !expander[e].ended
  ==>
  begin
    expander[e].ended := true;
    undefine expander[e].cursor;
    undefine expander[e].last;
  end;

-- EXPANDER WRITE STAGE

  rule "write"
    in_flight(e) & expander[e].in_fifo < DEPTH
  ==>
  begin
    assert expander[e].queue[expander[e].in_fifo].time >= guarantee(e)
      "event earlier than the published guarantee";
    expander[e].in_fifo := expander[e].in_fifo + 1;
    if !in_flight(e) then undefine expander[e].start; end;
  end;

end;

-- MERGE NODES

rule "node a"
  node_b_left_count < DEPTH
  & pick(leaf_full(0), leaf_time(0), leaf_full(1), leaf_time(1)) != 0
==>
begin
  if pick(leaf_full(0), leaf_time(0), leaf_full(1), leaf_time(1)) = 1 then
    pop(0, node_b_left[node_b_left_count]);
  else
    pop(1, node_b_left[node_b_left_count]);
  end;
  node_b_left_count := node_b_left_count + 1;
end;

rule "node b"
  pick(node_b_left_count > 0, node_b_left_time(), leaf_full(2), leaf_time(2)) != 0
==>
var ev : event_t;
begin
  if pick(node_b_left_count > 0, node_b_left_time(), leaf_full(2), leaf_time(2)) = 1 then
    ev := node_b_left[0];
    for i : 0..DEPTH-2 do node_b_left[i] := node_b_left[i + 1]; end;
    undefine node_b_left[DEPTH - 1];
    node_b_left_count := node_b_left_count - 1;
  else
    pop(2, ev);
  end;
  resolve(ev);
end;

-- PIN

rule "write out"
  hold_full & watermark() > hold_tick
==>
begin
  write_entry();
end;

rule "finished"
  finished()
==>
begin
end;
