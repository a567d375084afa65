-- CONSTANTS

const
  CORRECT : 0;
  PLAN : 1;              -- no SYNC, no epoch check, no answer tag
  NO_SYNC : 2;
  NO_EPOCH_CHECK : 3;
  NO_ANSWER_TAG : 4;
  SYNC_ANSWER_REUSED : 5;  -- host adopts a SYNC answer while waiting
  VARIANT : CORRECT;

  COMMANDS : 2;          -- per host run
  SLOTS : 3;             -- datagrams in flight
  BOARD_RESETS : 1;
  HOST_RESTARTS : 1;
  SPARE_SYNCS : 1;
  EPOCHS : 2;
  SEQ_TOP : 6;
  NONCES : SLOTS + 1;

-- TYPES

type
  Epoch : 0..EPOCHS - 1;
  Seq : 0..SEQ_TOP;
  Nonce : 1..NONCES;
  Command : 1..(HOST_RESTARTS + 1) * COMMANDS;
  Slot : scalarset(SLOTS);
  Kind : enum { EXEC, SYNC, EXEC_ANSWER, SYNC_ANSWER };
  Phase : enum { SYNCING, WAITING, FINISHED };
  Verdict : enum { RUN, REPLAY, DROP };

  Message : record
    kind : Kind;
    epoch : Epoch;
    seq : Seq;
    next : Seq;
    nonce : Nonce;
    command : Command;   -- in an answer, the request that ran
  end;

-- STATE

var
  net : array [Slot] of Message;

  board_epoch : Epoch;
  last_executed : Seq;
  replay : Message;
  resets_left : 0..BOARD_RESETS;

  host_phase : Phase;
  host_epoch : Epoch;
  host_seq : Seq;
  host_nonce : Nonce;
  host_run : 0..HOST_RESTARTS;
  host_command : 1..COMMANDS;
  restarts_left : 0..HOST_RESTARTS;
  spare_syncs_left : 0..SPARE_SYNCS;

  last_run : 0..(HOST_RESTARTS + 1) * COMMANDS;
  ran : array [Epoch] of array [Seq] of boolean;

-- VARIANT SWITCHES

function HasSync() : boolean;
begin
  return VARIANT != PLAN & VARIANT != NO_SYNC;
end;

function Tagged() : boolean;
begin
  return VARIANT != PLAN & VARIANT != NO_ANSWER_TAG;
end;

function ChecksEpoch() : boolean;
begin
  return VARIANT != PLAN & VARIANT != NO_EPOCH_CHECK;
end;

-- NETWORK

function Used(m : Message) : boolean;
begin
  return !isundefined(m.kind);
end;

function HasFreeSlot() : boolean;
begin
  for s : Slot do
    if !Used(net[s]) then
      return true;
    end;
  end;
  return false;
end;

-- A full network loses the datagram.
procedure Send(m : Message);
begin
  for s : Slot do
    if !Used(net[s]) then
      net[s] := m;
      return;
    end;
  end;
end;

-- Nonces are only compared for equality, so any value that no datagram in
-- flight carries stands for every fresh one. The lowest is taken to keep one
-- representative per state. The replay buffer is left out on purpose because
-- a restarted host cannot see it.
function NonceInFlight(n : Nonce) : boolean;
begin
  for s : Slot do
    if Used(net[s]) & !isundefined(net[s].nonce) then
      if net[s].nonce = n then
        return true;
      end;
    end;
  end;
  return false;
end;

function FreshNonce() : Nonce;
begin
  for n : Nonce do
    if !NonceInFlight(n) then
      return n;
    end;
  end;
  error "nonce range too small";
end;

-- HOST

function CurrentCommand() : Command;
begin
  return host_run * COMMANDS + host_command;
end;

function HostRequest() : Message;
var request : Message;
begin
  undefine request;
  request.kind := EXEC;
  request.seq := host_seq;
  request.command := CurrentCommand();
  if VARIANT != PLAN then
    request.epoch := host_epoch;
  end;
  if Tagged() then
    request.nonce := host_nonce;
  end;
  return request;
end;

function SyncRequest() : Message;
var request : Message;
begin
  undefine request;
  request.kind := SYNC;
  request.nonce := host_nonce;
  return request;
end;

function AnswerMatches(m : Message) : boolean;
begin
  if VARIANT = PLAN then
    return m.seq = host_seq;
  elsif Tagged() then
    return m.epoch = host_epoch & m.seq = host_seq & m.nonce = host_nonce;
  else
    return m.epoch = host_epoch & m.seq = host_seq;
  end;
end;

-- Answer to an earlier request of this host, or of another epoch or session
function AnswerIsOld(m : Message) : boolean;
begin
  if m.seq < host_seq then
    return true;
  elsif VARIANT = PLAN then
    return false;
  elsif Tagged() then
    return m.epoch != host_epoch | m.nonce != host_nonce;
  else
    return m.epoch != host_epoch;
  end;
end;

procedure HostStart();
begin
  undefine host_epoch;
  undefine host_seq;
  undefine host_nonce;
  host_command := 1;
  if VARIANT = PLAN then
    host_phase := WAITING;
    host_seq := 1;
  elsif VARIANT = NO_SYNC then
    host_phase := WAITING;
    host_epoch := 0;
    host_seq := 1;
    host_nonce := FreshNonce();
  else
    host_phase := SYNCING;
    host_nonce := FreshNonce();
  end;
end;

procedure HostAdvance();
begin
  if host_command = COMMANDS then
    host_phase := FINISHED;
    undefine host_epoch;
    undefine host_seq;
    undefine host_nonce;
    undefine host_command;
  else
    assert host_seq < SEQ_TOP "sequence range too small";
    host_command := host_command + 1;
    host_seq := host_seq + 1;
  end;
end;

procedure HostExecAnswer(m : Message);
begin
  if host_phase = WAITING & AnswerMatches(m) then
    assert m.command = CurrentCommand() "host accepted the answer of another request";
    HostAdvance();
  elsif host_phase = WAITING & AnswerIsOld(m) then
    -- discarded
  elsif host_phase = SYNCING | host_phase = FINISHED then
    -- No EXEC is outstanding. The replay buffer can still hold the nonce
    -- just picked, so a matching nonce is no fault.
  else
    error "EXEC answer for a number not yet issued";
  end;
end;

procedure HostSyncAnswer(m : Message);
begin
  if (host_phase = SYNCING | (VARIANT = SYNC_ANSWER_REUSED & host_phase = WAITING)) &
     m.nonce = host_nonce then
    host_epoch := m.epoch;
    host_seq := m.next;
    host_phase := WAITING;
  else
    -- Older nonce, or a copy of the answer already adopted. Adopting a copy
    -- again would move the host back to a number it has used.
  end;
end;

-- BOARD

function BoardVerdict(m : Message) : Verdict;
begin
  if ChecksEpoch() then
    if m.epoch != board_epoch then
      return DROP;
    end;
  end;
  if m.seq = last_executed + 1 then
    return RUN;
  elsif m.seq = last_executed & Used(replay) then
    return REPLAY;
  else
    return DROP;
  end;
end;

function ExecAnswer(m : Message) : Message;
var answer : Message;
begin
  undefine answer;
  answer.kind := EXEC_ANSWER;
  answer.epoch := board_epoch;
  answer.seq := m.seq;
  answer.command := m.command;
  if Tagged() then
    answer.nonce := m.nonce;
  end;
  return answer;
end;

function SyncAnswer(m : Message) : Message;
var answer : Message;
begin
  assert last_executed < SEQ_TOP "sequence range too small";
  undefine answer;
  answer.kind := SYNC_ANSWER;
  answer.nonce := m.nonce;
  answer.epoch := board_epoch;
  answer.next := last_executed + 1;
  return answer;
end;

procedure Execute(m : Message);
begin
  assert !ran[board_epoch][m.seq] "request executed twice";
  assert m.command >= last_run "stale request executed after a later one";
  ran[board_epoch][m.seq] := true;
  last_run := m.command;

  last_executed := m.seq;
  replay := ExecAnswer(m);
  Send(replay);
end;

procedure BoardExec(m : Message);
begin
  switch BoardVerdict(m)
  case RUN:
    Execute(m);
  case REPLAY:
    Send(replay);
  case DROP:
  end;
end;

-- Whether the board will ever give the outstanding EXEC an answer that the
-- host accepts. The host may give up on a request that can still be answered
-- only while spare SYNCs remain, which bounds the sequence numbers.
function HostStuck() : boolean;
var request : Message;
begin
  request := HostRequest();
  switch BoardVerdict(request)
  case RUN:
    return !AnswerMatches(ExecAnswer(request));
  case REPLAY:
    return !AnswerMatches(replay);
  else
    return true;
  end;
end;

-- START

startstate
begin
  undefine net;

  board_epoch := 0;
  last_executed := 0;
  undefine replay;
  resets_left := BOARD_RESETS;

  host_run := 0;
  restarts_left := HOST_RESTARTS;
  spare_syncs_left := SPARE_SYNCS;
  HostStart();

  last_run := 0;
  for e : Epoch do
    for s : Seq do
      ran[e][s] := false;
    end;
  end;
end;

-- HOST RULES

rule "host sends SYNC"
  host_phase = SYNCING
==>
begin
  Send(SyncRequest());
end;

rule "host sends EXEC"
  host_phase = WAITING
==>
begin
  Send(HostRequest());
end;

rule "host times out into SYNC"
  HasSync() & host_phase = WAITING & (spare_syncs_left > 0 | HostStuck())
==>
begin
  if !HostStuck() then
    spare_syncs_left := spare_syncs_left - 1;
  end;
  host_phase := SYNCING;
  undefine host_epoch;
  undefine host_seq;
  undefine host_nonce;
  host_nonce := FreshNonce();
end;

rule "host restarts"
  restarts_left > 0
==>
begin
  restarts_left := restarts_left - 1;
  host_run := host_run + 1;
  HostStart();
end;

-- A finished host is a legal end state and needs one enabled rule, or the
-- stuck check would flag it.
rule "host idles"
  host_phase = FINISHED
==>
begin
end;

-- BOARD RULES

rule "board resets"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  board_epoch := (board_epoch + 1) % EPOCHS;
  last_executed := 0;
  undefine replay;
end;

-- NETWORK RULES

ruleset s : Slot do
  rule "deliver"
    Used(net[s])
  ==>
  var m : Message;
  begin
    m := net[s];
    undefine net[s];
    switch m.kind
    case SYNC:
      Send(SyncAnswer(m));
    case EXEC:
      BoardExec(m);
    case EXEC_ANSWER:
      HostExecAnswer(m);
    case SYNC_ANSWER:
      HostSyncAnswer(m);
    end;
  end;

  rule "lose"
    Used(net[s])
  ==>
  begin
    undefine net[s];
  end;

  rule "duplicate"
    Used(net[s]) & HasFreeSlot()
  ==>
  begin
    Send(net[s]);
  end;
end;

-- PROPERTIES

liveness "host can finish"
  host_phase = FINISHED;
