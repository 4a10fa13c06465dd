-- Mailbox engine snoop pipeline, tracker and line buffer, cycle by cycle

const
  SecondRequestLine : false;
  Entries : 2;
  SnoopCredits : 2;
  ResponseSlots : 2;
  AnswerCredits : 2;
  Bound : 6;

type
  Line : enum { RequestLine, OtherRequestLine, ResponseLine };
  State : enum { I, S, M };
  Bit : 0..1;
  Data : record
    header : Bit;
    payload : Bit;
  end;

  Snoop : enum { SnoopData, SnoopInvalidate, SnoopCurrent };
  Grant : enum { GrantM, GrantMData, GrantSData };
  Answer : enum { RspInvalid, RspShared, RspModified };
  Request : enum { NoRequest, Own, ReadShared };

  -- what the agent and the transport put on the pins in one cycle
  SnoopChoice : enum { NoSnoop, DataRequest, InvalidateRequest, CurrentRequest,
                       DataOther, InvalidateOther, CurrentOther, InvalidateResponse };
  GrantChoice : enum { NoGrant, GrantRequest, GrantOther, GrantResponse };
  BeatChoice : enum { NoBeat, HeaderRequest, WholeRequest, HeaderOther, WholeOther };
  Age : 0..Bound + 1;

  EntryIndex : scalarset(Entries);
  Phase : enum { Free, Merging, Waiting, Granted, Writing };
  Entry : record
    phase : Phase;
    line : Line;
    body_written : boolean;
    written : Data;
  end;

  Beat : record
    valid : boolean;
    line : Line;
    entry : EntryIndex;
    body_written : boolean;
    written : Data;
  end;

  ResponseIndex : 0..ResponseSlots - 1;
  ResponseCount : 0..ResponseSlots;
  Response : record
    kind : Grant;
    entry : EntryIndex;
    data : Data;
    fresh : boolean;
  end;

  MergeKind : enum { GrantMerge, RequestMerge };
  MergeRead : record
    valid : boolean;
    kind : MergeKind;
    entry : EntryIndex;
    line : Line;
    data : Data;
  end;

  -- grant state write, one cycle after the lookup
  Apply : record
    valid : boolean;
    line : Line;
    state : State;
  end;

  WriteStage : record
    valid : boolean;
    line : Line;
    data : Data;
    retires : boolean;
    entry : EntryIndex;
  end;

  -- expected, age, starved and reference are reference fields, not flops
  Stage1 : record
    valid : boolean;
    line : Line;
    kind : Snoop;
    expected : Answer;
    age : Age;
    starved : boolean;
  end;

  Source : enum { FromBank, FromWriteStage, FromMerge };
  Stage2 : record
    valid : boolean;
    line : Line;
    kind : Snoop;
    expected : Answer;
    bank : Data;
    age : Age;
    starved : boolean;
  end;
  Stage3 : record
    valid : boolean;
    line : Line;
    kind : Snoop;
    expected : Answer;
    answer : Answer;
    source : Source;
    data : Data;
    entry : EntryIndex;
    mask : boolean;
    reference : Data;
    age : Age;
    starved : boolean;
  end;

  OutboundIndex : 0..SnoopCredits - 1;
  OutboundCount : 0..SnoopCredits;
  Outbound : record
    line : Line;
    kind : Snoop;
    expected : Answer;
    answer : Answer;
    data : Data;
    age : Age;
    starved : boolean;
  end;

var
  -- engine
  state : array [Line] of State;
  bank : array [Line] of Data;
  entries : array [EntryIndex] of Entry;
  readback : boolean;
  beat : Beat;
  responses : array [ResponseIndex] of Response;
  response_count : ResponseCount;
  merge : MergeRead;
  apply : Apply;
  write : WriteStage;
  stage1 : Stage1;
  stage2 : Stage2;
  stage3 : Stage3;
  outbound : array [OutboundIndex] of Outbound;
  outbound_count : OutboundCount;
  credits : 0..AnswerCredits;
  owed : 0..AnswerCredits;

  -- agent
  directory : array [Line] of State;
  memory : array [Line] of Data;
  memory_pending : array [Line] of boolean;
  requests : array [Line] of Request;

  -- reference values
  latest : array [Line] of Data;

------------------------------------------------------------------------------
-- Lookups and register updates

function request_line(line : Line) : boolean;
begin
  return line != ResponseLine;
end;

function line_in_use(line : Line) : boolean;
begin
  return line != OtherRequestLine | SecondRequestLine;
end;

function snoop_line_of(choice : SnoopChoice) : Line;
begin
  switch choice
  case DataOther, InvalidateOther, CurrentOther: return OtherRequestLine;
  case InvalidateResponse: return ResponseLine;
  else return RequestLine;
  end;
end;

function snoop_kind_of(choice : SnoopChoice) : Snoop;
begin
  switch choice
  case DataRequest, DataOther: return SnoopData;
  case CurrentRequest, CurrentOther: return SnoopCurrent;
  else return SnoopInvalidate;
  end;
end;

function grant_line_of(choice : GrantChoice) : Line;
begin
  switch choice
  case GrantOther: return OtherRequestLine;
  case GrantResponse: return ResponseLine;
  else return RequestLine;
  end;
end;

function beat_line_of(choice : BeatChoice) : Line;
begin
  switch choice
  case HeaderOther, WholeOther: return OtherRequestLine;
  else return RequestLine;
  end;
end;

function answer_from(held : State) : Answer;
begin
  switch held
  case I: return RspInvalid;
  case S: return RspShared;
  else return RspModified;
  end;
end;

-- request bytes over the line's other bytes
function merged(written : Data; body_written : boolean; other : Data) : Data;
var result : Data;
begin
  result.header := written.header;
  if body_written then
    result.payload := written.payload;
  else
    result.payload := other.payload;
  end;
  return result;
end;

function entry_of(line : Line) : EntryIndex;
begin
  for index : EntryIndex do
    if entries[index].phase != Free & entries[index].line = line then
      return index;
    end;
  end;
  error "no entry for the line";
end;

function has_entry(line : Line) : boolean;
begin
  return exists index : EntryIndex do
    entries[index].phase != Free & entries[index].line = line
  end;
end;

function free_entries() : 0..Entries;
var count : 0..Entries;
begin
  count := 0;
  for index : EntryIndex do
    if entries[index].phase = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free() : EntryIndex;
begin
  for index : EntryIndex do
    if entries[index].phase = Free then
      return index;
    end;
  end;
  error "no free entry";
end;

procedure free_entry(index : EntryIndex);
begin
  entries[index].phase := Free;
  undefine entries[index].line;
  undefine entries[index].body_written;
  undefine entries[index].written;
end;

procedure remove_response(slot : ResponseIndex);
begin
  for index : ResponseIndex do
    if index >= slot & index + 1 < response_count then
      responses[index] := responses[index + 1];
    end;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- slot of the data grant that an entry waits on
function slot_of(index : EntryIndex) : ResponseIndex;
begin
  for slot : ResponseIndex do
    if slot < response_count then
      if responses[slot].entry = index then
        return slot;
      end;
    end;
  end;
  error "no response for the entry";
end;

procedure fill_write_stage(line : Line; data : Data; retires : boolean; index : EntryIndex);
begin
  assert !write.valid "write stage overwritten";
  write.valid := true;
  write.line := line;
  write.data := data;
  write.retires := retires;
  write.entry := index;
end;

procedure clear_write_stage();
begin
  write.valid := false;
  undefine write.line;
  undefine write.data;
  undefine write.retires;
  undefine write.entry;
end;

procedure clear_apply();
begin
  apply.valid := false;
  undefine apply.line;
  undefine apply.state;
end;

procedure clear_merge();
begin
  merge.valid := false;
  undefine merge.kind;
  undefine merge.entry;
  undefine merge.line;
  undefine merge.data;
end;

function snoops_held() : 0..SnoopCredits + 3;
begin
  return (stage1.valid ? 1 : 0) + (stage2.valid ? 1 : 0) + (stage3.valid ? 1 : 0) + outbound_count;
end;

procedure clear_stage1();
begin
  stage1.valid := false;
  undefine stage1.line;
  undefine stage1.kind;
  undefine stage1.expected;
  undefine stage1.age;
  undefine stage1.starved;
end;

procedure clear_stage2();
begin
  stage2.valid := false;
  undefine stage2.line;
  undefine stage2.kind;
  undefine stage2.expected;
  undefine stage2.bank;
  undefine stage2.age;
  undefine stage2.starved;
end;

procedure clear_stage3();
begin
  stage3.valid := false;
  undefine stage3.line;
  undefine stage3.kind;
  undefine stage3.expected;
  undefine stage3.answer;
  undefine stage3.source;
  undefine stage3.data;
  undefine stage3.entry;
  undefine stage3.mask;
  undefine stage3.reference;
  undefine stage3.age;
  undefine stage3.starved;
end;

procedure clear_beat();
begin
  beat.valid := false;
  undefine beat.line;
  undefine beat.entry;
  undefine beat.body_written;
  undefine beat.written;
end;

function older(age : Age) : Age;
begin
  if age = Bound + 1 then
    return age;
  end;
  return age + 1;
end;

------------------------------------------------------------------------------
-- Reset: every line I, the start-up read of the response line pending. The
-- line buffer keeps its contents through a reset, so after a link reset it
-- can differ from the agent's memory.

ruleset stale_payload : Bit do
startstate
begin
  for line : Line do
    state[line] := I;
    bank[line].header := 0;
    bank[line].payload := 0;
    directory[line] := I;
    memory[line] := bank[line];
    if request_line(line) then
      bank[line].payload := stale_payload;
    end;
    memory_pending[line] := false;
    requests[line] := NoRequest;
    latest[line] := memory[line];
  end;
  for index : EntryIndex do
    free_entry(index);
  end;
  readback := true;
  clear_beat();
  undefine responses;
  response_count := 0;
  clear_merge();
  clear_apply();
  clear_write_stage();
  clear_stage1();
  clear_stage2();
  clear_stage3();
  undefine outbound;
  outbound_count := 0;
  credits := AnswerCredits;
  owed := 0;
end;
endruleset;

------------------------------------------------------------------------------
-- One clock cycle. The rule parameters are what the agent and the transport
-- put on the pins in this cycle.

ruleset snoop : SnoopChoice; grant : GrantChoice; request_beat : BeatChoice;
        credit_returned : boolean do
rule "clock"
  (snoop != NoSnoop ->
     line_in_use(snoop_line_of(snoop)) & snoops_held() < SnoopCredits
     & (snoop = InvalidateResponse -> !memory_pending[ResponseLine])
     & (snoop_kind_of(snoop) = SnoopData -> directory[snoop_line_of(snoop)] != I)
     & (snoop_kind_of(snoop) = SnoopCurrent -> directory[snoop_line_of(snoop)] = M))
  & (grant != NoGrant ->
       requests[grant_line_of(grant)] != NoRequest & response_count < ResponseSlots
       & !memory_pending[grant_line_of(grant)])
  & (request_beat != NoBeat ->
       line_in_use(beat_line_of(request_beat)) & !beat.valid & !has_entry(beat_line_of(request_beat))
       & free_entries() > 0)
  & (credit_returned -> owed > 0)
==>
var
  snooping : boolean;
  snoop_line : Line;
  snoop_kind : Snoop;
  granting : boolean;
  grant_line : Line;
  beat_line : Line;
  send_out : boolean;
  stage1_reads : boolean;
  commits : boolean;
  issue : boolean;
  issue_kind : MergeKind;
  issue_entry : EntryIndex;
  next_stage3 : Stage3;
  stage1_bank : Data;
  held : State;
  snoop_updates : boolean;
  updated_line : Line;
  sent : Outbound;
  index : EntryIndex;
  slot : ResponseIndex;
  data : Data;
  answer : Answer;
  new_state : State;
begin
  snooping := snoop != NoSnoop;
  snoop_line := snoop_line_of(snoop);
  snoop_kind := snoop_kind_of(snoop);
  granting := grant != NoGrant;
  grant_line := grant_line_of(grant);
  beat_line := beat_line_of(request_beat);

  ----------------------------------------------------------------------------
  -- Decisions on the registers as they stand

  -- The head of the snoop response queue needs a credit. Every snoop held
  -- while it waits for one is exempt from the bound.
  send_out := outbound_count > 0 & credits > 0;
  if outbound_count > 0 & credits = 0 then
    if stage1.valid then
      stage1.starved := true;
      undefine stage1.age;
    end;
    if stage2.valid then
      stage2.starved := true;
      undefine stage2.age;
    end;
    if stage3.valid then
      stage3.starved := true;
      undefine stage3.age;
    end;
    for position : OutboundIndex do
      if position < outbound_count then
        outbound[position].starved := true;
        undefine outbound[position].age;
      end;
    end;
  end;

  -- Each snoop holds its credit until its response leaves, and the response
  -- queue has a place for each credit, so the pipeline never stalls.
  assert !stage3.valid | outbound_count < SnoopCredits | send_out "snoop pipeline stalls";

  -- one bank access a cycle, snoop read first, then commit, then merge read
  stage1_reads := stage1.valid & request_line(stage1.line);
  if stage1_reads then
    stage1_bank := bank[stage1.line];
  end;
  commits := write.valid & !stage1_reads;

  issue := false;
  if !stage1_reads & !write.valid & !merge.valid then
    for position : ResponseIndex do
      if !issue & position < response_count then
        if responses[position].kind = GrantMData & !responses[position].fresh then
          issue := true;
          issue_kind := GrantMerge;
          issue_entry := responses[position].entry;
        end;
      end;
    end;
    if !issue & beat.valid then
      issue := true;
      issue_kind := RequestMerge;
      issue_entry := beat.entry;
    end;
  end;

  ----------------------------------------------------------------------------
  -- Snoop response at the pins

  if send_out then
    sent := outbound[0];
    for position : OutboundIndex do
      if position + 1 < outbound_count then
        outbound[position] := outbound[position + 1];
      end;
    end;
    outbound_count := outbound_count - 1;
    undefine outbound[outbound_count];
    credits := credits - 1;
    owed := owed + 1;

    if !sent.starved then
      assert sent.age <= Bound "snoop answered after the bound";
    end;
    if sent.answer != sent.expected then
      error "snoop answer does not match the directory";
    end;
    if sent.answer = RspModified & sent.kind != SnoopCurrent then
      memory[sent.line] := sent.data;
      memory_pending[sent.line] := false;
    end;

    -- The core's store to its response line waited for this answer.
    if sent.line = ResponseLine & sent.kind = SnoopInvalidate then
      latest[ResponseLine].header := 1 - latest[ResponseLine].header;
      memory[ResponseLine] := latest[ResponseLine];
      memory_pending[ResponseLine] := false;
    end;
  end;

  ----------------------------------------------------------------------------
  -- S2: match, line state, decision and update in one cycle

  -- A grant looked up last cycle writes its state only at the end of this
  -- one, so S2 takes that state from the bypass.
  next_stage3.valid := false;
  snoop_updates := false;
  if stage2.valid then
    held := state[stage2.line];
    if apply.valid & apply.line = stage2.line then
      held := apply.state;
    end;
    answer := answer_from(held);
    new_state := held;
    switch stage2.kind
    case SnoopData:
      if new_state = M then
        new_state := S;
      end;
    case SnoopInvalidate:
      new_state := I;
      if stage2.line = ResponseLine & held = S then
        readback := true;
      end;
    else
    end;
    state[stage2.line] := new_state;
    snoop_updates := true;
    updated_line := stage2.line;

    next_stage3.valid := true;
    next_stage3.line := stage2.line;
    next_stage3.kind := stage2.kind;
    next_stage3.expected := stage2.expected;
    next_stage3.answer := answer;
    next_stage3.starved := stage2.starved;
    if stage2.starved then
      undefine next_stage3.age;
    else
      next_stage3.age := stage2.age;
    end;
    next_stage3.source := FromBank;
    next_stage3.data := stage2.bank;
    if answer = RspModified then
      next_stage3.reference := latest[stage2.line];
      if write.valid & write.line = stage2.line then
        next_stage3.source := FromWriteStage;
        next_stage3.data := write.data;
      elsif has_entry(stage2.line) then
        index := entry_of(stage2.line);
        if entries[index].phase = Granted
           & !(merge.valid & merge.kind = GrantMerge & merge.entry = index) then
          next_stage3.source := FromMerge;
          next_stage3.entry := index;
          next_stage3.mask := entries[index].body_written;
        end;
      end;
    else
      undefine next_stage3.data;
    end;
    clear_stage2();
  end;

  ----------------------------------------------------------------------------
  -- S3: data into the snoop response queue

  if stage3.valid then
    data := stage3.data;
    if stage3.source = FromMerge then
      assert exists position : ResponseIndex do
               position < response_count & responses[position].entry = stage3.entry
             end "snoop merge lost its grant data";
      slot := slot_of(stage3.entry);
      data := merged(stage3.data, stage3.mask, responses[slot].data);
    end;
    if stage3.answer = RspModified then
      assert data = stage3.reference "snoop answered with stale data";
    end;

    outbound[outbound_count].line := stage3.line;
    outbound[outbound_count].kind := stage3.kind;
    outbound[outbound_count].expected := stage3.expected;
    outbound[outbound_count].answer := stage3.answer;
    if stage3.answer = RspModified then
      outbound[outbound_count].data := data;
    else
      undefine outbound[outbound_count].data;
    end;
    outbound[outbound_count].starved := stage3.starved;
    if stage3.starved then
      undefine outbound[outbound_count].age;
    else
      outbound[outbound_count].age := stage3.age;
    end;
    outbound_count := outbound_count + 1;
    clear_stage3();
  end;

  ----------------------------------------------------------------------------
  -- Grant state write. A snoop in S2 on the same line has already seen the
  -- grant through the bypass, so its update stands.

  if apply.valid & !(snoop_updates & updated_line = apply.line) then
    state[apply.line] := apply.state;
  end;
  clear_apply();

  ----------------------------------------------------------------------------
  -- Grant lookup, for grants captured last cycle. The entry, the grant data
  -- and the reference value change now, the line state a cycle later.

  for position : ResponseIndex do
    if position < response_count then
      if responses[position].fresh then
        responses[position].fresh := false;
        index := responses[position].entry;
        assert !apply.valid "two grant state writes in one cycle";
        apply.valid := true;
        apply.line := entries[index].line;
        switch responses[position].kind
        case GrantM:
          apply.state := M;
          latest[entries[index].line] := merged(entries[index].written, entries[index].body_written,
                                                latest[entries[index].line]);
        case GrantMData:
          apply.state := M;
          assert responses[position].data = latest[entries[index].line] "grant carried stale data";
          latest[entries[index].line] := merged(entries[index].written, entries[index].body_written,
                                                responses[position].data);
          entries[index].phase := Granted;
        else
          apply.state := S;
          assert responses[position].data = latest[entries[index].line] "read-back carried stale data";
          entries[index].phase := Granted;
        end;
      end;
    end;
  end;

  -- grant_m needs no write and leaves the queue at once
  for position := ResponseSlots - 1 to 0 by -1 do
    if position < response_count then
      if responses[position].kind = GrantM then
        free_entry(responses[position].entry);
        remove_response(position);
      end;
    end;
  end;

  ----------------------------------------------------------------------------
  -- Line buffer: the write stage commits, then takes at most one new line

  -- A request's own leaves only once its merged line is in the bank, so
  -- that no grant can meet the request's bytes still in the write stage.
  if commits then
    bank[write.line] := write.data;
    if write.retires then
      free_entry(write.entry);
    else
      entries[write.entry].phase := Waiting;
      requests[write.line] := Own;
    end;
    clear_write_stage();
  end;

  if merge.valid then
    index := merge.entry;
    if merge.kind = GrantMerge then
      slot := slot_of(index);
      data := merged(merge.data, entries[index].body_written, responses[slot].data);
      fill_write_stage(merge.line, data, true, index);
      entries[index].phase := Writing;
      remove_response(slot);
    else
      data := merged(beat.written, beat.body_written, merge.data);
      fill_write_stage(merge.line, data, false, index);

      -- A line still held M shows the new bytes from the write stage on.
      if state[merge.line] = M then
        latest[merge.line] := data;
      end;

      clear_beat();
    end;
    clear_merge();
  end;

  -- grant_s_data needs no read, only the write stage
  if !write.valid & !issue then
    for position : ResponseIndex do
      if !write.valid & position < response_count then
        if responses[position].kind = GrantSData & !responses[position].fresh then
          index := responses[position].entry;
          fill_write_stage(entries[index].line, responses[position].data, true, index);
          entries[index].phase := Writing;
          remove_response(position);
        end;
      end;
    end;
  end;

  if issue then
    merge.valid := true;
    merge.kind := issue_kind;
    merge.entry := issue_entry;
    merge.line := entries[issue_entry].line;
    merge.data := bank[merge.line];
  end;

  ----------------------------------------------------------------------------
  -- S1: the snoop queue head reads the bank and moves on

  if stage1.valid then
    stage2.valid := true;
    stage2.line := stage1.line;
    stage2.kind := stage1.kind;
    stage2.expected := stage1.expected;
    stage2.starved := stage1.starved;
    if stage1.starved then
      undefine stage2.age;
    else
      stage2.age := stage1.age;
    end;
    if stage1_reads then
      stage2.bank := stage1_bank;
    else
      undefine stage2.bank;
    end;
    clear_stage1();
  end;
  if next_stage3.valid then
    stage3 := next_stage3;
  end;

  ----------------------------------------------------------------------------
  -- Ages of the snoops in flight

  if stage1.valid then
    if !stage1.starved then
      stage1.age := older(stage1.age);
    end;
  end;
  if stage2.valid then
    if !stage2.starved then
      stage2.age := older(stage2.age);
    end;
  end;
  if stage3.valid then
    if !stage3.starved then
      stage3.age := older(stage3.age);
    end;
  end;
  for position : OutboundIndex do
    if position < outbound_count then
      if !outbound[position].starved then
        outbound[position].age := older(outbound[position].age);
      end;
    end;
  end;

  ----------------------------------------------------------------------------
  -- Inputs captured at the end of the cycle

  if credit_returned then
    owed := owed - 1;
    credits := credits + 1;
  end;

  -- The agent orders a grant ahead of a snoop that it sends in the same cycle.
  if granting then
    index := entry_of(grant_line);
    responses[response_count].entry := index;
    responses[response_count].fresh := true;
    if requests[grant_line] = ReadShared then
      responses[response_count].kind := GrantSData;
      responses[response_count].data := memory[grant_line];
      directory[grant_line] := S;
    elsif directory[grant_line] = I then
      responses[response_count].kind := GrantMData;
      responses[response_count].data := memory[grant_line];
      directory[grant_line] := M;
    else
      responses[response_count].kind := GrantM;
      undefine responses[response_count].data;
      directory[grant_line] := M;
    end;
    response_count := response_count + 1;
    requests[grant_line] := NoRequest;
  end;

  if snooping then
    stage1.valid := true;
    stage1.line := snoop_line;
    stage1.kind := snoop_kind;
    stage1.expected := answer_from(directory[snoop_line]);
    stage1.age := 1;
    stage1.starved := false;
    if snoop_kind = SnoopInvalidate & snoop_line = ResponseLine then
      memory_pending[snoop_line] := true;
    elsif snoop_kind != SnoopCurrent & directory[snoop_line] = M then
      memory_pending[snoop_line] := true;
    end;
    switch snoop_kind
    case SnoopData:
      if directory[snoop_line] = M then
        directory[snoop_line] := S;
      end;
    case SnoopInvalidate:
      directory[snoop_line] := I;
    else
    end;
  end;

  if request_beat != NoBeat then
    index := first_free();
    entries[index].phase := Merging;
    entries[index].line := beat_line;
    entries[index].body_written := request_beat = WholeRequest | request_beat = WholeOther;
    entries[index].written.header := 1 - latest[beat_line].header;
    if entries[index].body_written then
      entries[index].written.payload := 1 - latest[beat_line].payload;
    else
      undefine entries[index].written.payload;
    end;
    beat.valid := true;
    beat.line := beat_line;
    beat.entry := index;
    beat.body_written := entries[index].body_written;
    beat.written := entries[index].written;
  end;

  -- read-back picker, after any request beat of this cycle
  if readback & !has_entry(ResponseLine) & free_entries() > 0 then
    index := first_free();
    entries[index].phase := Waiting;
    entries[index].line := ResponseLine;
    requests[ResponseLine] := ReadShared;
    readback := false;
  end;
end;
endruleset;

------------------------------------------------------------------------------
-- Properties

invariant "engine copy is current where the engine holds the line"
  forall line : Line do
    (state[line] != I & !has_entry(line) & !(write.valid & write.line = line))
    -> bank[line] = latest[line]
  end;

invariant "memory is current where the engine does not hold the line M"
  forall line : Line do
    (directory[line] != M & !memory_pending[line]) -> memory[line] = latest[line]
  end;

invariant "response lines are never M in the engine"
  state[ResponseLine] != M;

invariant "merge read and write stage belong to live entries"
  (merge.valid -> entries[merge.entry].phase != Free)
  & (write.valid -> entries[write.entry].phase = (write.retires ? Writing : Merging));
