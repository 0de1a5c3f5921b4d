const
  LAST_TICK : 4;
  NEVER : LAST_TICK + 1;            -- all-ones guarantee of a finished expander
  LEFT_EVENTS : 2;                  -- program length of expander 0, in events
  RIGHT_EVENTS : 1;                 -- program length of expander 1, in events
  EVENTS : 4;                       -- the larger of the two, for the counters
  DEPTH : 3;                        -- tree input FIFO with the node's input buffer
  FULL_LEVEL : DEPTH - 2;           -- level at which the tree FIFO raises its full flag
  PIN_DEPTH : 3;
  ALMOST_FULL : PIN_DEPTH - 2;      -- level at which the root stops feeding the fan-out
  MATCH_R : 2;
  ROUND_TRIP : 1;                   -- pin ticks from the compare at S to its result in core_clk
  MATCH_LIMIT : 1;                  -- retries after the first compare
  ABORT_ON_TIMEOUT : false;         -- every MATCH has bit 25 set, else none
  MATCH_FIRST : false;              -- expander 0 starts with a MATCH
  CURSOR_GUARANTEE : false;         -- planted fault: G taken from the decode cursor
  MATCH_PUBLISH_STROBE_TIME : false;  -- planted fault: G = S during a match wait
  RESULT_TO_LOWER : false;          -- planted fault: every result goes to expander 0
  RETRY_SAME_TICK : false;          -- planted fault: a retry compares S again
  RESULT_KEPT : false;              -- planted fault: a taken result stays on the pin side
  MATCH_AT_RESUME : false;          -- planted fault: the expander waits on S + R, not S
  ONE_COMPARE_PER_TICK : false;     -- planted fault: the pin side takes one slot per tick
  GUARANTEE_WITHOUT_OUTPUT : false; -- planted fault: node guarantee ignores its output register
  RETRY_PUBLISH_START : false;      -- planted fault: a retry publishes S of the first compare
  EXTRA_RETRY : false;              -- planted fault: one compare more than the limit allows
  RECORD_EVERY_MISS : false;        -- planted fault: every missed compare writes a record
  RECORD_ONE_PER_TICK : false;      -- planted fault: one match-timeout record per tick
  ABORT_TAKES_WORD : false;         -- planted fault: a match timeout with abort does not stop the expander
  ABORT_IGNORED_AT_WRITE : false;   -- planted fault: the write stage is not held by the abort
  BACK_TO_BACK : false;             -- next word may arrive while the write stage is busy

type
  tick_t : 0..NEVER;
  side_t : 0..1;                    -- expander 0 on the left, expander 1 on the right
  command_t : enum { EDGE, VECTOR, STROBE_VECTOR, MATCH, FINISH };

  -- Next program word, at the head of the prefetch ring
  fetched_t : record
    ready : boolean;
    command : command_t;
    at : tick_t;
    arg : 0..3;                     -- advance of an edge, period of a vector
  end;

  expander_t : record
    cursor : 0..LAST_TICK;
    ended : boolean;
    decoded : 0..EVENTS;
    last : tick_t;                  -- time of the last decoded event
    waiting : boolean;
    match_at : tick_t;              -- S of the pending compare
    retries : 0..MATCH_LIMIT+1;     -- compares left after the pending one
    abort_flag : boolean;           -- bit 25 of the MATCH
    first : tick_t;                 -- checker: S of the first compare
    compare : 0..MATCH_LIMIT+1;     -- checker: index of the pending compare
    timed_out : boolean;            -- match timeout with abort, to run control
    stopped : boolean;
    requested : boolean;            -- pin side: slot holds a request
    request_tick : tick_t;
    request_record : boolean;       -- record flag held with the request
    recorded : boolean;             -- pin side: match-timeout record written for the compare
    answered : boolean;             -- pin side: result on its way to the core
    answer_tick : tick_t;
    hit : boolean;
    fetched : fetched_t;
    start : tick_t;                 -- start time carried by the command at the write stage
    staged : 0..2;
    stage : array [0..1] of tick_t;
    published : tick_t;             -- guarantee register of the expander
    full_seen : boolean;            -- full flag registered on entry
    write_full : boolean;           -- write register, one event towards the tree
    write_time : tick_t;
    write_guarantee : tick_t;
    fifo_count : 0..DEPTH;
    fifo : array [0..DEPTH-1] of tick_t;
    full : boolean;
    guarantee : tick_t;             -- sampled with the FIFO write pointer
  end;

  fanout_t : record
    full : boolean;
    time : tick_t;
    watermark : tick_t;
  end;

  core_t : record
    expander : array [side_t] of expander_t;
    decide : boolean;               -- node decision on this cycle
    out_full : boolean;
    out_time : tick_t;
    guarantee : tick_t;             -- node output guarantee
    fanout : array [1..2] of fanout_t;
    hold_full : boolean;
    hold_tick : tick_t;
    pin_count : 0..PIN_DEPTH;
    pin_fifo : array [0..PIN_DEPTH-1] of tick_t;
  end;

var
  core : core_t;
  pin_time : tick_t;                -- next tick the formatter applies
  aborted : boolean;                -- abort net

-- EXPANDER

function least(a : tick_t; b : tick_t) : tick_t;
begin
  if a < b then return a; else return b; end;
end;

-- Oldest command that still has an event to write, else the cursor
function bound(x : expander_t) : tick_t;
begin
  if x.staged > 0 & !CURSOR_GUARANTEE then
    return x.start;
  elsif x.ended then
    return NEVER;
  else
    return x.cursor;
  end;
end;

function events_of(e : side_t) : 0..EVENTS;
begin
  if e = 0 then return LEFT_EVENTS; else return RIGHT_EVENTS; end;
end;

function go(x : expander_t) : boolean;
begin
  return !x.stopped & !aborted;
end;

function can_decode(x : expander_t) : boolean;
begin
  return !x.ended & !x.waiting & x.staged = 0 & go(x);
end;

-- A wait before a command is folded into its start time. Its first event must
-- not be earlier than the last one decoded, and a VEC with strobes only may
-- start before that event.
function command_valid(e : side_t; command : command_t; at : tick_t; arg : 0..3) : boolean;
var x : expander_t;
var first : tick_t;
begin
  x := core.expander[e];
  if MATCH_FIRST & e = 0 & x.decoded = 0 & command != MATCH then return false; end;
  if command = FINISH then return at = 0 & arg = 0; end;
  if at < x.cursor | at > LAST_TICK then return false; end;
  first := at;
  if command = STROBE_VECTOR then first := at + 1; end;
  if x.decoded > 0 then
    if first < x.last then return false; end;
  end;
  switch command
  case EDGE:
    return x.decoded + 1 <= events_of(e) & arg <= 1 & at + arg <= LAST_TICK;
  case VECTOR:
    return x.decoded + 2 <= events_of(e) & at + 1 <= LAST_TICK & at + arg <= LAST_TICK
           & arg >= 1;
  case STROBE_VECTOR:
    return x.decoded + 1 <= events_of(e) & at + 1 <= LAST_TICK & arg = 0;
  case MATCH:
    return x.decoded + 1 <= events_of(e) & at + (MATCH_LIMIT + 1) * MATCH_R <= LAST_TICK
           & arg <= 1 & ((arg = 1) = ABORT_ON_TIMEOUT);
  end;
  return false;
end;

-- A compare makes no event. The request reaches the pin side's slot at once,
-- which stands for a crossing shorter than the path of G to the watermark.
procedure request(var x : expander_t; at : tick_t);
begin
  assert x.compare <= MATCH_LIMIT "compare beyond the retry limit";
  assert at >= pin_time "compare request after pin time has passed its tick";
  assert !x.requested & !x.answered "second compare while one is pending";
  if MATCH_AT_RESUME then x.match_at := at + MATCH_R; else x.match_at := at; end;
  x.requested := true;
  x.request_tick := at;
  x.request_record := !x.abort_flag & (x.retries = 0 | RECORD_EVERY_MISS);
  if MATCH_PUBLISH_STROBE_TIME then
    x.cursor := at;
  else
    x.cursor := at + MATCH_R;
  end;
end;

procedure decode(var x : expander_t);
var f : fetched_t;
begin
  f := x.fetched;
  undefine x.fetched;
  x.fetched.ready := false;
  switch f.command
  case EDGE:
    x.stage[0] := f.at;
    x.staged := 1;
    x.last := f.at;
    x.decoded := x.decoded + 1;
    x.cursor := f.at + f.arg;
  case VECTOR:
    x.stage[0] := f.at;
    x.stage[1] := f.at + 1;
    x.staged := 2;
    x.last := f.at + 1;
    x.decoded := x.decoded + 2;
    x.cursor := f.at + f.arg;
  case STROBE_VECTOR:
    x.stage[0] := f.at + 1;
    x.staged := 1;
    x.last := f.at + 1;
    x.decoded := x.decoded + 1;
    x.cursor := f.at + f.arg;
  case MATCH:
    -- No event, but later commands are still checked against the last one
    if x.decoded = 0 then
      x.last := f.at;
    elsif x.last < f.at then
      x.last := f.at;
    end;
    x.decoded := x.decoded + 1;
    x.waiting := true;
    if EXTRA_RETRY then x.retries := MATCH_LIMIT + 1; else x.retries := MATCH_LIMIT; end;
    x.abort_flag := f.arg = 1;
    x.first := f.at;
    x.compare := 0;
    request(x, f.at);
  case FINISH:
    x.ended := true;
    undefine x.cursor;
    undefine x.last;
  end;
  if f.command != FINISH & f.command != MATCH then x.start := f.at; end;
end;

-- ORACLE

function before(a : tick_t; a_side : side_t; b : tick_t; b_side : side_t) : boolean;
begin
  return a < b | (a = b & a_side <= b_side);
end;

-- An event entering the root output register must not be later than any event
-- still upstream, nor than anything either expander can still decode.
function ideal_next(c : core_t; time : tick_t; source : side_t) : boolean;
var future : tick_t;
begin
  for e : side_t do
    for i : 0..EVENTS-1 do
      if i < c.expander[e].staged then
        if !before(time, source, c.expander[e].stage[i], e) then return false; end;
      end;
    end;
    if c.expander[e].write_full then
      if !before(time, source, c.expander[e].write_time, e) then return false; end;
    end;
    for i : 0..DEPTH-1 do
      if i < c.expander[e].fifo_count then
        if !before(time, source, c.expander[e].fifo[i], e) then return false; end;
      end;
    end;
    if !c.expander[e].ended then
      future := c.expander[e].cursor;
      if c.expander[e].decoded > 0 & c.expander[e].last > future then
        future := c.expander[e].last;
      end;
      if !before(time, source, future, e) then return false; end;
    end;
  end;
  return true;
end;

-- PIN FIFO WRITE

procedure write_entry(var c : core_t);
begin
  assert c.hold_tick >= pin_time "late event at the pin FIFO";
  if c.pin_count > 0 then
    assert c.pin_fifo[c.pin_count - 1] < c.hold_tick "pin FIFO entry not after the previous one";
  end;
  assert c.pin_count < PIN_DEPTH "pin FIFO overflow";
  c.pin_fifo[c.pin_count] := c.hold_tick;
  c.pin_count := c.pin_count + 1;
  c.hold_full := false;
  undefine c.hold_tick;
end;

-- CORE CYCLE

procedure core_cycle(var c : core_t);
var
  winner : 0..2;
  guarantee_next : tick_t;
  stall : boolean;
  next_stage : fanout_t;
  write : array [side_t] of boolean;
  published_next : array [side_t] of tick_t;
  e : side_t;
begin

  -- Every register of the expander below is loaded from values before the edge
  for s : side_t do
    published_next[s] := bound(c.expander[s]);
  end;

  -- A retry keeps G at its own resume point. The first compare is left to the
  -- deadlock check, which is how G = S shows there.
  for s : side_t do
    if c.expander[s].waiting & c.expander[s].compare > 0 then
      assert published_next[s] >= c.expander[s].first + (c.expander[s].compare + 1) * MATCH_R
        "guarantee below the resume point during a retry";
    end;
  end;

  -- Node decision from registered heads and guarantees
  winner := 0;
  if c.decide & !c.out_full then
    if c.expander[0].fifo_count > 0 & c.expander[1].fifo_count > 0 then
      if c.expander[0].fifo[0] <= c.expander[1].fifo[0] then winner := 1; else winner := 2; end;
    elsif c.expander[0].fifo_count > 0 then
      if c.expander[0].fifo[0] <= c.expander[1].guarantee then winner := 1; end;
    elsif c.expander[1].fifo_count > 0 then
      if c.expander[1].fifo[0] < c.expander[0].guarantee then winner := 2; end;
    end;
  end;

  guarantee_next := NEVER;
  for s : side_t do
    if c.expander[s].fifo_count > 0 then
      guarantee_next := least(guarantee_next, c.expander[s].fifo[0]);
    else
      guarantee_next := least(guarantee_next, c.expander[s].guarantee);
    end;
  end;
  if c.out_full & !GUARANTEE_WITHOUT_OUTPUT then
    guarantee_next := least(guarantee_next, c.out_time);
  end;

  -- Fan-out stages carry the watermark with the event
  stall := c.pin_count >= ALMOST_FULL;
  next_stage.watermark := c.guarantee;
  if c.out_full & !stall then
    next_stage.full := true;
    next_stage.time := c.out_time;
    c.out_full := false;
    undefine c.out_time;
  else
    next_stage.full := false;
    undefine next_stage.time;
  end;

  -- Holding register
  if c.fanout[2].full then
    if c.hold_full then
      assert c.fanout[2].time >= c.hold_tick "event earlier than the held tick";
    end;
    if c.pin_count > 0 then
      assert c.pin_fifo[c.pin_count - 1] < c.fanout[2].time "event for a tick already written";
    end;
    if c.hold_full then
      if c.fanout[2].time > c.hold_tick then write_entry(c); end;
    end;
    c.hold_full := true;
    c.hold_tick := c.fanout[2].time;
  end;
  if c.hold_full then
    if c.fanout[2].watermark > c.hold_tick then write_entry(c); end;
  end;

  c.fanout[2] := c.fanout[1];
  c.fanout[1] := next_stage;

  -- Write stage, held by the registered full flag and by the run stop
  for s : side_t do
    write[s] := c.expander[s].staged > 0 & !c.expander[s].full_seen & !c.expander[s].stopped
                & (!aborted | ABORT_IGNORED_AT_WRITE);
    if write[s] then
      assert c.expander[s].stage[0] >= c.expander[s].published
        "event earlier than the published guarantee";
      assert !c.expander[s].timed_out "event written after the match timeout";
      assert !aborted "event written after the abort";
    end;
    if c.expander[s].write_full then
      assert c.expander[s].fifo_count < DEPTH "tree FIFO overflow";
      assert c.expander[s].write_time >= c.expander[s].guarantee
        "event earlier than the guarantee at the tree FIFO";
    end;
  end;

  -- Pop the winner into the output register
  if winner != 0 then
    e := winner - 1;
    assert ideal_next(c, c.expander[e].fifo[0], e) "event out of the ideal merged order";
    c.out_full := true;
    c.out_time := c.expander[e].fifo[0];
    for i : 1..DEPTH-1 do
      if i < c.expander[e].fifo_count then
        c.expander[e].fifo[i - 1] := c.expander[e].fifo[i];
      end;
    end;
    c.expander[e].fifo_count := c.expander[e].fifo_count - 1;
    undefine c.expander[e].fifo[c.expander[e].fifo_count];
  end;
  c.guarantee := guarantee_next;

  -- Tree FIFO takes the write register, then the write register the stage
  for s : side_t do
    if c.expander[s].write_full then
      c.expander[s].fifo[c.expander[s].fifo_count] := c.expander[s].write_time;
      c.expander[s].fifo_count := c.expander[s].fifo_count + 1;
    end;
    c.expander[s].full_seen := c.expander[s].full;
    c.expander[s].full := c.expander[s].fifo_count >= FULL_LEVEL;
    c.expander[s].guarantee := c.expander[s].write_guarantee;
    c.expander[s].write_guarantee := c.expander[s].published;
    c.expander[s].write_full := write[s];
    if write[s] then
      c.expander[s].write_time := c.expander[s].stage[0];
      if c.expander[s].staged = 2 then
        c.expander[s].stage[0] := c.expander[s].stage[1];
      end;
      c.expander[s].staged := c.expander[s].staged - 1;
      undefine c.expander[s].stage[c.expander[s].staged];
      if c.expander[s].staged = 0 then undefine c.expander[s].start; end;
    else
      undefine c.expander[s].write_time;
    end;
  end;

  -- Match result reaches the expander once pin time has passed S plus the
  -- round trip. A miss with retries left compares again at S + R. After a stop
  -- or the abort the result is dropped.
  for s : side_t do
    if c.expander[s].answered & go(c.expander[s]) then
      if pin_time > c.expander[s].answer_tick + ROUND_TRIP then
        assert c.expander[s].waiting "match result for an expander that is not waiting";
        assert c.expander[s].answer_tick = c.expander[s].match_at "match result of another compare";
        if !c.expander[s].hit & c.expander[s].retries = 0 & !c.expander[s].abort_flag then
          assert c.expander[s].recorded "match-timeout record lost";
        else
          assert !c.expander[s].recorded "match-timeout record without a timeout";
        end;
        c.expander[s].recorded := false;
        if !RESULT_KEPT then
          c.expander[s].answered := false;
          undefine c.expander[s].answer_tick;
        end;
        if c.expander[s].hit | c.expander[s].retries = 0 then
          if !c.expander[s].hit & c.expander[s].abort_flag then
            c.expander[s].timed_out := true;
            if !ABORT_TAKES_WORD then c.expander[s].stopped := true; end;
          end;
          c.expander[s].waiting := false;
          c.expander[s].cursor := c.expander[s].match_at + MATCH_R;
          undefine c.expander[s].match_at;
          undefine c.expander[s].retries;
          undefine c.expander[s].abort_flag;
          undefine c.expander[s].first;
          undefine c.expander[s].compare;
        else
          c.expander[s].retries := c.expander[s].retries - 1;
          c.expander[s].compare := c.expander[s].compare + 1;
          if RETRY_SAME_TICK then
            request(c.expander[s], c.expander[s].match_at);
          else
            request(c.expander[s], c.expander[s].match_at + MATCH_R);
          end;
          if RETRY_PUBLISH_START then c.expander[s].cursor := c.expander[s].first; end;
        end;
        undefine c.expander[s].hit;
      end;
    end;
  end;

  -- Decode
  for s : side_t do
    if can_decode(c.expander[s]) & c.expander[s].fetched.ready then
      decode(c.expander[s]);
    end;
    c.expander[s].published := published_next[s];
  end;

  c.decide := !c.decide;
end;

-- The core is quiet when two cycles change nothing but the decision phase
function quiet() : boolean;
var once : core_t; twice : core_t;
begin
  once := core;
  core_cycle(once);
  once.decide := !once.decide;
  if once != core then return false; end;
  once.decide := !once.decide;
  twice := once;
  core_cycle(twice);
  return twice = core;
end;

function finished() : boolean;
begin
  for e : side_t do
    if !core.expander[e].ended | core.expander[e].staged > 0
       | core.expander[e].write_full | core.expander[e].fifo_count > 0 then
      return false;
    end;
  end;
  return !core.out_full & !core.fanout[1].full & !core.fanout[2].full
         & !core.hold_full & core.pin_count = 0;
end;

function slot_at(e : side_t; t : tick_t) : boolean;
begin
  return core.expander[e].requested & core.expander[e].request_tick = t;
end;

-- Pin time passes a tick only once the core side has settled it, so a late
-- entry shows up as a stopped pin clock instead of an abort
function pin_open() : boolean;
begin
  return !aborted & pin_time <= LAST_TICK & core.fanout[2].watermark > pin_time
         & !(core.hold_full & core.hold_tick <= pin_time);
end;

-- START

startstate "arm"
  undefine core;
  for e : side_t do
    core.expander[e].cursor := 0;
    core.expander[e].ended := false;
    core.expander[e].decoded := 0;
    core.expander[e].waiting := false;
    core.expander[e].timed_out := false;
    core.expander[e].stopped := false;
    core.expander[e].requested := false;
    core.expander[e].recorded := false;
    core.expander[e].answered := false;
    core.expander[e].fetched.ready := false;
    core.expander[e].staged := 0;
    core.expander[e].published := 0;
    core.expander[e].full_seen := true;
    core.expander[e].write_full := false;
    core.expander[e].write_guarantee := 0;
    core.expander[e].fifo_count := 0;
    core.expander[e].full := true;
    core.expander[e].guarantee := 0;
  end;
  core.decide := false;
  core.out_full := false;
  core.guarantee := 0;
  for i : 1..2 do core.fanout[i].full := false; core.fanout[i].watermark := 0; end;
  core.hold_full := false;
  core.pin_count := 0;
  pin_time := 0;
  aborted := false;
end;

-- PREFETCH

-- The next word may arrive at any time, so decode stalls for any number of
-- cycles between commands. With BACK_TO_BACK it may also arrive while the
-- write stage still holds events, so that vectors follow without a gap.
function fetch_open(e : side_t) : boolean;
begin
  if BACK_TO_BACK then
    return !core.expander[e].ended & !core.expander[e].waiting
           & !core.expander[e].fetched.ready & go(core.expander[e]);
  else
    return can_decode(core.expander[e]) & !core.expander[e].fetched.ready;
  end;
end;

ruleset e : side_t; command : command_t; at : 0..LAST_TICK; arg : 0..3 do
  rule "fetch"
    fetch_open(e) & command_valid(e, command, at, arg)
  ==>
  begin
    core.expander[e].fetched.ready := true;
    core.expander[e].fetched.command := command;
    core.expander[e].fetched.at := at;
    core.expander[e].fetched.arg := arg;
  end;
end;

-- CORE CLOCK

-- A quiet core has no cycle rule, so a deadlock is a state with nothing to
-- fire. Its idle cycles only turn the decision phase, and the phase slip keeps
-- both phases open to a fetch or pin tick without making a dead state live.
rule "core cycle"
  !quiet()
==>
begin
  core_cycle(core);
end;

rule "phase slip"
  (fetch_open(0) | fetch_open(1) | pin_open()) & quiet()
==>
begin
  core.decide := !core.decide;
end;

-- PIN CLOCK

-- The outcome of each compare is free, as from any device under test. A
-- compare and a strobe of the other expander on the pin at one tick both go
-- ahead, because the compare never enters the event path.
ruleset hit0 : boolean; hit1 : boolean do
rule "pin tick"
  pin_open() & (slot_at(0, pin_time) | !hit0) & (slot_at(1, pin_time) | !hit1)
==>
var target : side_t;
var both : boolean;
var hit : boolean;
var recorded : boolean;
begin
  both := slot_at(0, pin_time) & slot_at(1, pin_time);
  recorded := false;
  for e : side_t do
    if core.expander[e].requested then
      assert core.expander[e].request_tick >= pin_time "compare request passed by pin time";
    end;
    if slot_at(e, pin_time) & !(ONE_COMPARE_PER_TICK & e = 1 & both) then
      if e = 0 then hit := hit0; else hit := hit1; end;
      if RESULT_TO_LOWER then target := 0; else target := e; end;
      core.expander[target].answered := true;
      core.expander[target].answer_tick := pin_time;
      core.expander[target].hit := hit;
      if !hit & core.expander[e].request_record & !(RECORD_ONE_PER_TICK & e = 1 & recorded) then
        core.expander[e].recorded := true;
        recorded := true;
      end;
      core.expander[e].requested := false;
      undefine core.expander[e].request_tick;
      undefine core.expander[e].request_record;
    end;
  end;
  if core.pin_count > 0 then
    assert core.pin_fifo[0] >= pin_time "late entry at the formatter";
    if core.pin_fifo[0] = pin_time then
      for i : 1..PIN_DEPTH-1 do
        if i < core.pin_count then core.pin_fifo[i - 1] := core.pin_fifo[i]; end;
      end;
      core.pin_count := core.pin_count - 1;
      undefine core.pin_fifo[core.pin_count];
    end;
  end;
  pin_time := pin_time + 1;
end;
end;

rule "finished"
  finished()
==>
begin
end;

-- ABORT

-- The abort net rises at any time after a match timeout with bit 25 set. It
-- stops every expander and the formatter, so the pin clock ends with it.
rule "abort net"
  !aborted & (core.expander[0].timed_out | core.expander[1].timed_out)
==>
begin
  aborted := true;
end;

rule "aborted"
  aborted
==>
begin
end;
