const
  OPERATIONS : 4;                   -- host operations in one run, all fail-buffer reads
  RECORDS : 3;                      -- fail records waiting in the buffer
  SEQUENCE_MOD : 5;                 -- 16 bits on the wire
  RESETS : 2;                       -- protocol-engine resets in one run
  SLOTS : 2;                        -- frames in flight per direction
  REPLAY_CHECK_LAST_ONLY : false;   -- planted fault: execute every number except the last
  IGNORE_SESSION : false;           -- planted fault: board does not check the session
  FREE_ON_SEND : false;             -- planted fault: records freed when the response is sent

type
  operation_t : 1..OPERATIONS;
  sequence_t : 0..SEQUENCE_MOD-1;
  session_t : 0..RESETS+1;          -- 0 is never current, so a host starts with it
  record_t : 0..RECORDS;            -- RECORDS means no record
  status_t : enum { OK, STALE_SESSION, BAD_SEQUENCE };
  slot_t : scalarset(SLOTS);

  request_t : record
    full : boolean;
    session : session_t;
    sequence : sequence_t;
    operation : operation_t;        -- stands for the command and its payload
  end;

  response_t : record
    full : boolean;
    session : session_t;            -- echoed from the request
    sequence : sequence_t;          -- echoed from the request
    status : status_t;
    current : session_t;            -- refusals only
    expected : sequence_t;          -- refusals only
    operation : operation_t;        -- OK only, the execution that made it
    first_record : record_t;        -- OK only
  end;

var
  to_board : array [slot_t] of request_t;
  to_host : array [slot_t] of response_t;

  host_operation : 1..OPERATIONS+1;
  host_session : session_t;
  host_sequence : sequence_t;
  host_next_record : record_t;

  board_session : session_t;
  board_last : sequence_t;
  kept : response_t;
  freed : record_t;                 -- records below this one are gone from the fail buffer
  dropped : record_t;               -- records lost to a reset, counted

  resets : 0..RESETS;
  last_executed : 0..OPERATIONS;
  reset_since_execute : boolean;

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

procedure refuse(m : request_t; status : status_t);
var r : response_t;
begin
  undefine r;
  r.full := true;
  r.session := m.session;
  r.sequence := m.sequence;
  r.status := status;
  r.current := board_session;
  r.expected := next_sequence(board_last);
  send_to_host(r);
end;

-- BOARD

procedure execute(m : request_t);
begin
  assert m.operation = host_operation "executed a request the host is not waiting on";
  assert m.operation = last_executed + 1
         | (m.operation = last_executed & reset_since_execute)
    "operation executed twice or out of order";
  last_executed := m.operation;
  reset_since_execute := false;

  -- The new number confirms the kept response, so its records are freed
  if kept.full & kept.first_record < RECORDS & !FREE_ON_SEND then
    freed := kept.first_record + 1;
  end;

  undefine kept;
  kept.full := true;
  kept.session := m.session;
  kept.sequence := m.sequence;
  kept.status := OK;
  kept.operation := m.operation;
  kept.first_record := freed;
  if FREE_ON_SEND & freed < RECORDS then freed := freed + 1; end;
  board_last := m.sequence;
end;

procedure board_receive(m : request_t);
begin
  if m.session != board_session & !IGNORE_SESSION then
    refuse(m, STALE_SESSION);
  elsif m.sequence = next_sequence(board_last)
        | (REPLAY_CHECK_LAST_ONLY & m.sequence != board_last) then
    execute(m);
    send_to_host(kept);
  elsif m.sequence = board_last & kept.full then
    send_to_host(kept);
  else
    refuse(m, BAD_SEQUENCE);
  end;
end;

-- HOST

procedure host_receive(r : response_t);
begin
  if r.session = host_session & r.sequence = host_sequence
     & host_operation <= OPERATIONS then
    switch r.status
    case OK:
      assert r.operation = host_operation "response of another operation";
      if r.first_record < RECORDS then
        -- A record resent after a reset is recognised by its index
        assert r.first_record <= host_next_record "fail record lost";
        if r.first_record = host_next_record then
          host_next_record := host_next_record + 1;
        end;
      else
        assert host_next_record + dropped >= RECORDS "fail record lost without a count";
      end;
      host_operation := host_operation + 1;
      host_sequence := next_sequence(host_sequence);
    case STALE_SESSION:
      host_session := r.current;
      host_sequence := r.expected;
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
  host_operation := 1;
  host_session := 0;
  host_sequence := 1;
  host_next_record := 0;
  board_session := 1;
  board_last := 0;
  undefine kept;
  kept.full := false;
  freed := 0;
  dropped := 0;
  resets := 0;
  last_executed := 0;
  reset_since_execute := false;
end;

-- HOST RULES

-- First send and every resend after a timeout are the same frame
rule "host sends"
  host_operation <= OPERATIONS & exists s : slot_t do !to_board[s].full end
==>
var placed : boolean;
begin
  placed := false;
  for s : slot_t do
    if !placed & !to_board[s].full then
      to_board[s].full := true;
      to_board[s].session := host_session;
      to_board[s].sequence := host_sequence;
      to_board[s].operation := host_operation;
      placed := true;
    end;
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

-- A response with no room in the channel is lost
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

-- The fail buffer is outside the reset, so unconfirmed records stay
rule "protocol engine reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  reset_since_execute := true;
  board_session := board_session + 1;
  board_last := 0;
  undefine kept;
  kept.full := false;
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

-- A record leaves the buffer only once the host holds it
invariant "no fail record lost: freed only once delivered"
  host_next_record + dropped >= freed;

liveness "host completes every operation" host_operation = OPERATIONS + 1;
