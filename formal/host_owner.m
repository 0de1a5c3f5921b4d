const
  OPERATIONS : 1;                   -- fail-buffer reads per host
  RECORDS : 2;                      -- fail records waiting in the buffer
  SEQUENCE_MOD : 4;                 -- 16 bits on the wire
  RESETS : 0;                       -- protocol-engine resets from outside
  TAKES : 1;                        -- take overs each host may decide on
  SLOTS : 2;                        -- frames in flight per direction
  NO_OWNER_CHECK : false;           -- planted fault: every host's request runs in the shared sequence
  TAKE_OVER_CONFIRMS : false;       -- planted fault: a take over confirms the kept response
  TAKE_OVER_SAME_SESSION : false;   -- planted fault: a take over keeps the session
  TAKE_OVER_KEEPS_OWNER : false;    -- planted fault: a take over leaves the old owner

type
  host_t : scalarset(2);
  operation_t : 1..OPERATIONS;
  sequence_t : 0..SEQUENCE_MOD-1;
  session_t : 0..RESETS+2*TAKES+1;  -- 0 is never current, so a host starts with it
  record_t : 0..RECORDS;            -- RECORDS means no record
  status_t : enum { OK, STALE_SESSION, BAD_SEQUENCE, NOT_OWNER };
  kind_t : enum { READ, TAKE };
  slot_t : scalarset(SLOTS);

  request_t : record
    full : boolean;
    host : host_t;                  -- the source address
    kind : kind_t;
    session : session_t;
    sequence : sequence_t;
    operation : operation_t;        -- reads only
  end;

  response_t : record
    full : boolean;
    host : host_t;                  -- the source address of the request it answers
    kind : kind_t;
    session : session_t;            -- echoed from the request
    sequence : sequence_t;          -- echoed from the request
    status : status_t;
    current : session_t;            -- refusals and take overs
    expected : sequence_t;          -- refusals and take overs
    operation : operation_t;        -- OK reads only, the execution that made it
    held : record_t;                -- OK reads only, the record it carries
  end;

var
  to_board : array [slot_t] of request_t;
  to_host : array [slot_t] of response_t;

  host_operation : array [host_t] of 1..OPERATIONS+1;
  host_session : array [host_t] of session_t;
  host_sequence : array [host_t] of sequence_t;
  host_refused : array [host_t] of boolean;     -- answered NOT_OWNER, may take over
  host_taking : array [host_t] of boolean;      -- the outstanding request is a take over
  host_takes : array [host_t] of 0..TAKES;
  host_took : array [host_t] of session_t;      -- session that a take over gave it, 0 none

  board_session : session_t;
  board_last : sequence_t;
  kept : response_t;
  owner_valid : boolean;            -- a request has executed in the session
  owner : host_t;
  silent : boolean;                 -- the session has been silent long enough
  free_pointer : record_t;          -- records below this one are gone from the buffer

  -- Checker state, invisible to hosts and board
  resets : 0..RESETS;
  executed_in : array [host_t] of array [operation_t] of session_t;
  delivered : array [0..RECORDS-1] of boolean;

-- HELPERS

function next_sequence(s : sequence_t) : sequence_t;
begin
  return (s + 1) % SEQUENCE_MOD;
end;

procedure send_to_host(r : response_t);
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !to_host[s].full then
      to_host[s] := r;
      placed := true;
    end;
  end;
end;

procedure answer(m : request_t; status : status_t);
var r : response_t;
begin
  undefine r;
  r.full := true;
  r.host := m.host;
  r.kind := m.kind;
  r.session := m.session;
  r.sequence := m.sequence;
  r.status := status;
  r.current := board_session;
  r.expected := next_sequence(board_last);
  send_to_host(r);
end;

-- BOARD

procedure new_session();
begin
  board_session := board_session + 1;
  board_last := 0;
  undefine kept;
  kept.full := false;
end;

procedure take_over(m : request_t);
begin
  if TAKE_OVER_CONFIRMS & kept.full & kept.held < RECORDS then
    free_pointer := kept.held + 1;
  end;
  if TAKE_OVER_SAME_SESSION then
    board_last := 0;
    undefine kept;
    kept.full := false;
  else
    new_session();
  end;
  if !TAKE_OVER_KEEPS_OWNER | !owner_valid then
    owner_valid := true;
    owner := m.host;
  end;
  silent := false;
  answer(m, OK);
end;

procedure execute(m : request_t);
var h : host_t;
    o : operation_t;
begin
  h := m.host;
  o := m.operation;
  assert o = host_operation[h] "executed a request the host is not waiting on";
  assert executed_in[h][o] != board_session "operation executed twice in one session";
  executed_in[h][o] := board_session;

  -- The new number confirms the kept response, so its record is freed
  if kept.full & kept.held < RECORDS then
    free_pointer := kept.held + 1;
  end;

  undefine kept;
  kept.full := true;
  kept.host := h;
  kept.kind := READ;
  kept.session := m.session;
  kept.sequence := m.sequence;
  kept.status := OK;
  kept.operation := o;
  kept.held := free_pointer;
  board_last := m.sequence;
  owner_valid := true;
  owner := h;
  silent := false;
  send_to_host(kept);
end;

procedure board_receive(m : request_t);
begin
  if m.session != board_session then
    answer(m, STALE_SESSION);
  elsif m.kind = TAKE & (!owner_valid | owner = m.host | silent) then
    take_over(m);
  elsif owner_valid & owner != m.host & !NO_OWNER_CHECK then
    answer(m, NOT_OWNER);
  elsif m.kind = TAKE then
    answer(m, NOT_OWNER);
  elsif m.sequence = next_sequence(board_last) then
    execute(m);
  elsif m.sequence = board_last & kept.full then
    send_to_host(kept);
  else
    answer(m, BAD_SEQUENCE);
  end;
end;

-- HOST

procedure host_receive(r : response_t);
var h : host_t;
begin
  h := r.host;
  if r.session = host_session[h] & r.sequence = host_sequence[h]
     & r.kind = (host_taking[h] ? TAKE : READ)
     & (host_taking[h] | host_operation[h] <= OPERATIONS) then
    switch r.status
    case OK:
      if r.kind = TAKE then
        host_took[h] := r.current;
        host_session[h] := r.current;
        host_sequence[h] := r.expected;
        host_taking[h] := false;
      else
        assert r.operation = host_operation[h] "response of another operation";
        if r.held < RECORDS then
          delivered[r.held] := true;
        end;
        host_operation[h] := host_operation[h] + 1;
        host_sequence[h] := next_sequence(host_sequence[h]);
      end;
    case STALE_SESSION:
      -- Every operation here is a fail-buffer read, which is harmless, so it
      -- is issued again as a new request.
      host_session[h] := r.current;
      host_sequence[h] := r.expected;
      host_taking[h] := false;
    case NOT_OWNER:
      assert host_took[h] != r.session "owner refused in the session it took over";
      host_refused[h] := true;
      host_taking[h] := false;
    case BAD_SEQUENCE:
      error "sequence refusal of the outstanding request";
    end;
  end;
end;

-- START

startstate "power-up"
  undefine to_board;
  undefine to_host;
  for s : slot_t do
    to_board[s].full := false;
    to_host[s].full := false;
  end;
  for h : host_t do
    host_operation[h] := 1;
    host_session[h] := 0;
    host_sequence[h] := 1;
    host_refused[h] := false;
    host_taking[h] := false;
    host_takes[h] := 0;
    host_took[h] := 0;
    for o : operation_t do
      executed_in[h][o] := 0;
    end;
  end;
  board_session := 1;
  board_last := 0;
  undefine kept;
  kept.full := false;
  owner_valid := false;
  undefine owner;
  silent := false;
  free_pointer := 0;
  resets := 0;
  for r : 0..RECORDS-1 do
    delivered[r] := false;
  end;
end;

-- HOST RULES

-- First send and every resend after a timeout are the same frame
ruleset h : host_t do
  rule "host sends"
    (host_taking[h] | (host_operation[h] <= OPERATIONS & !host_refused[h]))
    & exists s : slot_t do !to_board[s].full end
  ==>
  var placed : boolean;
  begin
    placed := false;
    for s : slot_t do
      if !placed & !to_board[s].full then
        to_board[s].full := true;
        to_board[s].host := h;
        to_board[s].kind := host_taking[h] ? TAKE : READ;
        to_board[s].session := host_session[h];
        to_board[s].sequence := host_sequence[h];
        to_board[s].operation := host_operation[h];
        placed := true;
      end;
    end;
  end;

  -- An operator tells a refused host to take the board over
  rule "host takes over"
    host_refused[h] & host_takes[h] < TAKES
  ==>
  begin
    host_refused[h] := false;
    host_taking[h] := true;
    host_takes[h] := host_takes[h] + 1;
  end;
end;

ruleset s : slot_t do
  rule "host receives"
    to_host[s].full
  ==>
  var r : response_t;
  begin
    r := to_host[s];
    undefine to_host[s];
    to_host[s].full := false;
    host_receive(r);
  end;
end;

-- BOARD RULES

ruleset s : slot_t do
  rule "board receives"
    to_board[s].full
  ==>
  var m : request_t;
  begin
    m := to_board[s];
    undefine to_board[s];
    to_board[s].full := false;
    board_receive(m);
  end;
end;

-- The silence timer runs out at any time, so no rule below rests on it
rule "session falls silent"
  !silent
==>
begin
  silent := true;
end;

rule "protocol engine reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  new_session();
  owner_valid := false;
  undefine owner;
  silent := false;
end;

-- CHANNEL

ruleset s : slot_t do
  rule "request lost"
    to_board[s].full
  ==>
  begin
    undefine to_board[s];
    to_board[s].full := false;
  end;

  rule "response lost"
    to_host[s].full
  ==>
  begin
    undefine to_host[s];
    to_host[s].full := false;
  end;

  ruleset t : slot_t do
    rule "request duplicated"
      to_board[s].full & !to_board[t].full
    ==>
    begin
      to_board[t] := to_board[s];
    end;

    rule "response duplicated"
      to_host[s].full & !to_host[t].full
    ==>
    begin
      to_host[t] := to_host[s];
    end;
  end;
end;

-- PROPERTIES

-- A record leaves the buffer only once a host holds it
invariant "no fail record lost: freed only once delivered"
  forall r : 0..RECORDS-1 do r < free_pointer -> delivered[r] end;

cover "a take over answered with OK"
  exists s : slot_t do
    to_host[s].full & to_host[s].kind = TAKE & to_host[s].status = OK
  end;

cover "a request refused with NOT_OWNER"
  exists s : slot_t do
    to_host[s].full & to_host[s].status = NOT_OWNER
  end;
