-- Mailbox engine and coherence agent, message level, one core

const
  SequenceCount : 3;
  RequestCredits : 1;
  AnswerCredits : 1;
  ChannelDepth : 2;

type
  Line : enum { RequestLine, ResponseLine };
  State : enum { I, S, M };
  Sequence : 0..SequenceCount - 1;
  Generation : 0..2;

  -- The generation is a reference field that the real line does not carry.
  -- The engine writes it with each request and the core copies it into its
  -- response, so a forwarded response can be traced to its request.
  Data : record
    sequence : Sequence;
    body : Sequence;
    generation : Generation;
  end;

  Inbound : enum { SnoopData, SnoopInvalidate, SnoopCurrent, GrantM, GrantMData, GrantSData };
  Message : record
    kind : Inbound;
    data : Data;
  end;
  Slot : 0..ChannelDepth - 1;
  Count : 0..ChannelDepth;
  Channel : record
    count : Count;
    entries : array [Slot] of Message;
  end;

  Request : enum { NoRequest, Own, ReadShared };
  Answer : enum { RspInvalid, RspShared, RspModified };
  AnswerMessage : record
    valid : boolean;
    kind : Answer;
    data : Data;
  end;

  -- agent transaction that waits for the engine's snoop answer
  Activity : enum { Idle, CoreRead, CoreUncachedRead, CoreWrite, Recall };
  CorePhase : enum { Polling, Responding, WriteSequence };

var
  -- engine
  state : array [Line] of State;
  copy : array [Line] of Data;
  waiting : array [Line] of boolean;
  unsent : array [Line] of boolean;
  body_masked : boolean;
  starting : array [Line] of boolean;
  ready : boolean;
  stamped : Sequence;
  forwarded : Sequence;
  pending : boolean;
  request_credits : 0..RequestCredits;
  answer_credits : 0..AnswerCredits;

  -- link
  to_engine : array [Line] of Channel;
  requests : array [Line] of Request;
  answers : array [Line] of AnswerMessage;

  -- agent
  directory : array [Line] of State;
  memory : array [Line] of Data;
  activity : array [Line] of Activity;
  expected : array [Line] of Answer;

  -- core
  core_state : array [Line] of State;
  core_data : array [Line] of Data;
  phase : CorePhase;
  last_seen : Sequence;
  seen_generation : Generation;

  -- reference values
  latest : array [Line] of Data;
  written : Data;
  generation : Generation;
  answered : boolean;
  resets_left : 0..1;

function next_sequence(value : Sequence) : Sequence;
begin
  if value = SequenceCount - 1 then
    return 0;
  end;
  return value + 1;
end;

-- request bytes over the line's other bytes
function merged(request : Data; body_written : boolean; other : Data) : Data;
var result : Data;
begin
  result := request;
  if !body_written then
    result.body := other.body;
  end;
  return result;
end;

function is_snoop(kind : Inbound) : boolean;
begin
  return kind = SnoopData | kind = SnoopInvalidate | kind = SnoopCurrent;
end;

function answer_from(held : State) : Answer;
begin
  switch held
  case I: return RspInvalid;
  case S: return RspShared;
  else return RspModified;
  end;
end;

procedure send(line : Line; kind : Inbound);
var position : Count;
begin
  position := to_engine[line].count;
  assert position < ChannelDepth "agent channel overflow";
  to_engine[line].entries[position].kind := kind;
  undefine to_engine[line].entries[position].data;
  to_engine[line].count := position + 1;
end;

procedure pop(line : Line);
begin
  for slot : Slot do
    if slot + 1 < to_engine[line].count then
      to_engine[line].entries[slot] := to_engine[line].entries[slot + 1];
    end;
  end;
  to_engine[line].count := to_engine[line].count - 1;
  undefine to_engine[line].entries[to_engine[line].count];
end;

procedure snoop_engine(line : Line; kind : Inbound; reason : Activity);
begin
  send(line, kind);
  expected[line] := answer_from(directory[line]);
  activity[line] := reason;
  switch kind
  case SnoopData:
    if directory[line] = M then
      directory[line] := S;
    end;
  case SnoopInvalidate:
    directory[line] := I;
  else
  end;
end;

-- The core answers every request line whose sequence differs from the last
-- one it saw. The body of a correct response echoes its sequence number.
procedure observe(seen : Data; current : boolean);
begin
  if current then
    assert seen = latest[RequestLine] "core read a stale request line";
  end;
  if seen.sequence != last_seen then
    last_seen := seen.sequence;
    seen_generation := seen.generation;
    phase := Responding;
  end;
end;

procedure reset_engine();
begin
  for line : Line do
    state[line] := I;
    undefine copy[line];
    waiting[line] := false;
    unsent[line] := false;
  end;
  undefine body_masked;
  undefine written;
  pending := false;
  stamped := 0;
  forwarded := 0;
  request_credits := RequestCredits;
  answer_credits := AnswerCredits;

  -- start-up reads of both lines
  ready := false;
  for line : Line do
    starting[line] := true;
    waiting[line] := true;
    unsent[line] := true;
  end;
end;

startstate
begin
  reset_engine();
  for line : Line do
    to_engine[line].count := 0;
    undefine to_engine[line].entries;
    requests[line] := NoRequest;
    answers[line].valid := false;
    undefine answers[line].kind;
    undefine answers[line].data;
    directory[line] := I;
    memory[line].sequence := 0;
    memory[line].body := 0;
    memory[line].generation := 0;
    activity[line] := Idle;
    undefine expected[line];
    core_state[line] := I;
    undefine core_data[line];
    latest[line] := memory[line];
  end;
  phase := Polling;
  last_seen := 0;
  seen_generation := 0;
  generation := 0;
  answered := true;
  resets_left := 1;
end;

------------------------------------------------------------------------------
-- Engine

ruleset body_written : boolean; payload : 0..1 do
  rule "engine accepts a request beat"
    ready & !pending & !waiting[RequestLine]
  ==>
  begin
    stamped := next_sequence(stamped);
    pending := true;
    generation := (generation + 1) % 3;
    answered := false;
    copy[RequestLine].sequence := stamped;
    copy[RequestLine].generation := generation;
    if body_written then
      copy[RequestLine].body := payload;
    end;
    body_masked := body_written;
    waiting[RequestLine] := true;
    unsent[RequestLine] := true;

    written.sequence := stamped;
    written.generation := generation;
    if body_written then
      written.body := payload;
    else
      undefine written.body;
    end;

    -- A line still held M takes the new bytes at once, so they are the
    -- line's value from here on.
    if state[RequestLine] = M then
      latest[RequestLine] := merged(written, body_written, latest[RequestLine]);
    end;
  end;
endruleset;

ruleset line : Line do
  rule "engine sends own or read_shared"
    unsent[line] & request_credits > 0
  ==>
  begin
    unsent[line] := false;
    if line = RequestLine & !starting[line] then
      requests[line] := Own;
    else
      requests[line] := ReadShared;
    end;
    request_credits := request_credits - 1;
  end;

  rule "engine takes a snoop"
    to_engine[line].count > 0
    & is_snoop(to_engine[line].entries[0].kind)
    & answer_credits > 0
  ==>
  var kind : Inbound;
  begin
    kind := to_engine[line].entries[0].kind;
    pop(line);
    assert !answers[line].valid "second answer in flight for one line";
    answers[line].valid := true;
    answers[line].kind := answer_from(state[line]);
    if state[line] = M then
      answers[line].data := copy[line];
    else
      undefine answers[line].data;
    end;
    answer_credits := answer_credits - 1;

    switch kind
    case SnoopData:
      if state[line] = M then
        state[line] := S;
      end;
    case SnoopInvalidate:
      -- A read-back still outstanding was ordered after this snoop, so its
      -- data already holds the core's write and no second read is needed.
      if line = ResponseLine & state[line] = S then
        waiting[line] := true;
        unsent[line] := true;
      end;
      state[line] := I;
      if line = ResponseLine | !waiting[line] then
        undefine copy[line];
      end;
    else
    end;
  end;

  rule "engine takes a grant"
    to_engine[line].count > 0
    & !is_snoop(to_engine[line].entries[0].kind)
  ==>
  var message : Message;
  begin
    message := to_engine[line].entries[0];
    pop(line);
    if !waiting[line] | unsent[line] then
      error "grant with no waiting request";
    end;
    waiting[line] := false;

    switch message.kind
    case GrantM:
      assert line = RequestLine "grant_m for a response line";
      assert state[line] != I "grant_m to a line the engine holds I";
      state[line] := M;
      latest[line] := merged(written, body_masked, latest[line]);
      undefine body_masked;
      undefine written;

    case GrantMData:
      assert line = RequestLine "grant_m_data for a response line";
      assert message.data = latest[line] "grant carried stale data";
      if !body_masked then
        copy[line].body := message.data.body;
      end;
      state[line] := M;
      latest[line] := merged(written, body_masked, message.data);
      undefine body_masked;
      undefine written;

    case GrantSData:
      assert line = ResponseLine | starting[line] "grant_s_data for a request line";
      assert message.data = latest[line] "read-back carried stale data";
      copy[line] := message.data;
      state[line] := S;

      -- The start-up reads seed the records from the sequence words that the
      -- lines still hold, so that no number the core has seen or answered
      -- before a reset is stamped again.
      if starting[line] then
        starting[line] := false;
        if line = RequestLine then
          stamped := message.data.sequence;
        else
          forwarded := message.data.sequence;
        end;
        ready := !starting[RequestLine] & !starting[ResponseLine];
      elsif message.data.sequence = stamped & pending & message.data.sequence != forwarded then
        assert !answered "response forwarded twice";
        assert message.data.body = message.data.sequence "torn response forwarded";
        assert message.data.generation = generation "response to another request forwarded";
        answered := true;
        pending := false;
        forwarded := message.data.sequence;
      end;
    else
    end;
  end;
endruleset;

------------------------------------------------------------------------------
-- Agent

ruleset line : Line do
  rule "agent orders the engine's request"
    requests[line] != NoRequest & activity[line] = Idle & to_engine[line].count < ChannelDepth
  ==>
  begin
    request_credits := request_credits + 1;

    if requests[line] = Own then
      if directory[line] = I then
        send(line, GrantMData);
        to_engine[line].entries[to_engine[line].count - 1].data := memory[line];
      else
        send(line, GrantM);
      end;
      core_state[line] := I;
      undefine core_data[line];
      directory[line] := M;
    else
      if core_state[line] = M then
        memory[line] := core_data[line];
        core_state[line] := S;
      end;
      send(line, GrantSData);
      to_engine[line].entries[to_engine[line].count - 1].data := memory[line];
      directory[line] := S;
    end;
    requests[line] := NoRequest;
  end;

  rule "agent takes a snoop answer"
    answers[line].valid
  ==>
  begin
    if answers[line].kind != expected[line] then
      error "snoop answer does not match the directory";
    end;
    -- After snoop_current the engine keeps M and may have written the line
    -- again since it answered, so only an answer that gave up M must still be
    -- the latest value.
    if answers[line].kind = RspModified then
      if directory[line] != M then
        assert answers[line].data = latest[line] "snoop answer carried stale data";
      end;
      memory[line] := answers[line].data;
    end;
    answers[line].valid := false;
    undefine answers[line].kind;
    undefine answers[line].data;
    answer_credits := answer_credits + 1;

    switch activity[line]
    case CoreRead:
      core_state[line] := S;
      core_data[line] := memory[line];
      observe(memory[line], true);
    case CoreUncachedRead:
      observe(memory[line], false);
    case CoreWrite:
      core_state[line] := M;
      core_data[line] := memory[line];
    else
    end;
    activity[line] := Idle;
    undefine expected[line];
  end;

  -- The agent may snoop a line the engine holds for reasons of its own, for
  -- example to free a directory entry.
  ruleset kind : Inbound do
    rule "agent recalls a line"
      is_snoop(kind)
      & directory[line] != I & activity[line] = Idle & to_engine[line].count < ChannelDepth
    ==>
    begin
      snoop_engine(line, kind, Recall);
    end;
  endruleset;
endruleset;

------------------------------------------------------------------------------
-- Core

rule "core polls a cached request line"
  phase = Polling & core_state[RequestLine] != I
==>
begin
  observe(core_data[RequestLine], true);
end;

ruleset uncached : boolean do
  rule "core polls a request line it does not hold"
    phase = Polling & core_state[RequestLine] = I
    & activity[RequestLine] = Idle & to_engine[RequestLine].count < ChannelDepth
  ==>
  begin
    if directory[RequestLine] = M then
      if uncached then
        snoop_engine(RequestLine, SnoopCurrent, CoreUncachedRead);
      else
        snoop_engine(RequestLine, SnoopData, CoreRead);
      end;
    else
      if !uncached then
        core_state[RequestLine] := S;
        core_data[RequestLine] := memory[RequestLine];
      end;
      observe(memory[RequestLine], true);
    end;
  end;
endruleset;

ruleset one_store : boolean do
  rule "core stores to its response line"
    phase != Polling & core_state[ResponseLine] = M
  ==>
  begin
    if phase = WriteSequence | one_store then
      core_data[ResponseLine].sequence := last_seen;
      core_data[ResponseLine].generation := seen_generation;
      phase := Polling;
    else
      phase := WriteSequence;
    end;
    core_data[ResponseLine].body := last_seen;
    latest[ResponseLine] := core_data[ResponseLine];
  end;
endruleset;

-- A broadcast agent snoops the engine even where its directory says I.
ruleset broadcast : boolean do
  rule "core asks to own its response line"
    phase != Polling & core_state[ResponseLine] != M
    & activity[ResponseLine] = Idle & to_engine[ResponseLine].count < ChannelDepth
  ==>
  begin
    if directory[ResponseLine] != I | broadcast then
      snoop_engine(ResponseLine, SnoopInvalidate, CoreWrite);
    else
      core_state[ResponseLine] := M;
      core_data[ResponseLine] := memory[ResponseLine];
    end;
  end;
endruleset;

------------------------------------------------------------------------------
-- Link reset

-- The agent drops its state for the engine's lines and every message in
-- flight either way. Data the engine held M is lost, so each line falls back
-- to the agent's memory. A transaction that waited for the engine completes
-- as if the engine had answered invalid.
rule "link reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  reset_engine();
  for line : Line do
    to_engine[line].count := 0;
    undefine to_engine[line].entries;
    requests[line] := NoRequest;
    answers[line].valid := false;
    undefine answers[line].kind;
    undefine answers[line].data;
    directory[line] := I;
    if core_state[line] != M then
      latest[line] := memory[line];
    end;
    switch activity[line]
    case CoreRead:
      core_state[line] := S;
      core_data[line] := memory[line];
      observe(memory[line], true);
    case CoreUncachedRead:
      observe(memory[line], true);
    case CoreWrite:
      core_state[line] := M;
      core_data[line] := memory[line];
    else
    end;
    activity[line] := Idle;
    undefine expected[line];
  end;
  answered := true;
end;

------------------------------------------------------------------------------
-- Properties

invariant "single writer"
  forall line : Line do
    !(state[line] = M & core_state[line] != I)
    & !(core_state[line] = M & state[line] != I)
  end;

invariant "engine holds only the latest data"
  forall line : Line do
    (state[line] = M -> copy[line] = latest[line])
    & (state[line] = S & !waiting[line] -> copy[line] = latest[line])
  end;

invariant "core holds only the latest data"
  forall line : Line do
    core_state[line] != I -> core_data[line] = latest[line]
  end;

invariant "memory is current when no one holds the line M"
  forall line : Line do
    (state[line] != M & core_state[line] != M
     & !(activity[line] != Idle & expected[line] = RspModified))
    -> memory[line] = latest[line]
  end;

invariant "response lines are never M in the engine"
  state[ResponseLine] != M;

liveness "start-up read completes"
  ready;

liveness "every request is answered"
  !pending;
