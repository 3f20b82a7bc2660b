-- Caracara-SLC bank lookup pipeline

const
  LINE_COUNT: 3;
  SET_COUNT: 2;
  ENTRY_COUNT: 2;
  CREDIT_COUNT: 6;
  WRITE_BUFFER_COUNT: 6;
  -- Set contents are held as their age against the newest write of the set:
  -- 0 is current, and STALE stands for STALE or more writes behind.
  STALE: 2;

  -- seeded faults, each set by one make target
  FAULT_NO_INFLIGHT: false;
  FAULT_SHORT_INFLIGHT: false;
  FAULT_NO_BYPASS: false;
  FAULT_NO_FORWARD: false;
  FAULT_DRAIN_UNDER_LOOKUP: false;
  FAULT_EARLY_CREDIT: false;

type
  Line: 0..LINE_COUNT-1;
  Command: 0..LINE_COUNT;
  SetIndex: 0..SET_COUNT-1;
  EntryId: 0..ENTRY_COUNT-1;
  Release: 0..ENTRY_COUNT;
  CreditCount: 0..CREDIT_COUNT;
  BufferIndex: 0..WRITE_BUFFER_COUNT-1;
  BufferCount: 0..WRITE_BUFFER_COUNT;
  Age: 0..STALE;

  -- a lookup between two edges, with the age of the set contents it holds
  Stage: record
    valid: boolean;
    line: Line;
    view: Age;
    cancel: boolean;
    wrote: boolean;
  end;

  Buffered: record
    set: SetIndex;
    age: Age;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
  end;

var
  credits: CreditCount;
  returning: CreditCount;
  s1: Stage;
  s2: Stage;
  s3: Stage;
  s4: Stage;
  table: array [EntryId] of TableEntry;
  buffer: array [BufferIndex] of Buffered;
  buffer_count: BufferCount;
  macro: array [SetIndex] of Age;

-- Helpers

function SetOf(x: Line): SetIndex;
begin
  if x < LINE_COUNT - 1 then
    return 0;
  else
    return SET_COUNT - 1;
  end;
end;

function Older(n: Age; a: Age): Age;
begin
  if a < n then
    return a + 1;
  else
    return n;
  end;
end;

procedure EmptyStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

function TableMatch(x: Line): boolean;
begin
  return exists e: EntryId do table[e].valid & table[e].line = x end;
end;

function TableFull(): boolean;
begin
  return forall e: EntryId do table[e].valid end;
end;

function Holders(): CreditCount;
var n: CreditCount;
begin
  n := 0;
  if s1.valid then n := n + 1; end;
  if s2.valid then n := n + 1; end;
  if s3.valid then n := n + 1; end;
  return n;
end;

procedure Allocate(x: Line);
var done: boolean;
begin
  done := false;
  for e: EntryId do
    if !done & !table[e].valid then
      table[e].valid := true;
      table[e].line := x;
      done := true;
    end;
  end;
  assert done "no free entry";
end;

procedure AgeSet(set: SetIndex);
begin
  macro[set] := Older(STALE, macro[set]);
  for i: BufferIndex do
    if i < buffer_count & buffer[i].set = set then
      buffer[i].age := Older(STALE, buffer[i].age);
    end;
  end;
  if s1.valid & SetOf(s1.line) = set then s1.view := Older(STALE, s1.view); end;
  if s2.valid & SetOf(s2.line) = set then s2.view := Older(STALE, s2.view); end;
  if s3.valid & SetOf(s3.line) = set then s3.view := Older(STALE, s3.view); end;
  if s4.valid & s4.wrote & SetOf(s4.line) = set then s4.view := Older(STALE, s4.view); end;
end;

-- Hold a drain while a lookup of its set has read the macro but not yet
-- checked the write buffer, because that lookup would miss the write in both.
function DrainAllowed(): boolean;
var set: SetIndex;
begin
  if buffer_count = 0 then
    return false;
  end;
  set := buffer[0].set;
  return FAULT_DRAIN_UNDER_LOOKUP | !(s1.valid & SetOf(s1.line) = set);
end;

-- Start

startstate "reset"
begin
  credits := CREDIT_COUNT;
  returning := 0;
  EmptyStage(s1);
  EmptyStage(s2);
  EmptyStage(s3);
  EmptyStage(s4);
  for e: EntryId do
    undefine table[e];
    table[e].valid := false;
  end;
  undefine buffer;
  buffer_count := 0;
  for set: SetIndex do
    macro[set] := 0;
  end;
end;

-- One clock edge. The top may issue one lookup (command < LINE_COUNT), the
-- lookup after edge 2 is checked, the lookup after edge 3 gets its verdict,
-- one table entry may finish, and an idle directory port may drain a write.
-- A drain can be skipped because refetch swaps also use idle cycles of the
-- directory port.

ruleset command: Command; writes: boolean; needs_entry: boolean; release: Release;
        drain_now: boolean do
  rule "clock edge"
    (command = LINE_COUNT | credits > 0)
    & (release = ENTRY_COUNT | table[release].valid)
    & (!(writes | needs_entry) | (s3.valid & !s3.cancel))
    & (!drain_now | (command = LINE_COUNT & DrainAllowed()))
  ==>
  var view: Age;
      set: SetIndex;
      write_set: boolean;
      written: SetIndex;
      incoming: Stage;
      drain: boolean;
      freed: CreditCount;
  begin
    freed := 0;
    write_set := false;

    -- capture the incoming lookup against the state before the edge
    EmptyStage(incoming);
    if command < LINE_COUNT then
      incoming.valid := true;
      incoming.line := command;
      incoming.view := macro[SetOf(command)];
      incoming.cancel := TableMatch(command);
      cover "table match" TableMatch(command);
      cover "same line one cycle apart" s1.valid & s1.line = command;
      cover "same line two cycles apart" s2.valid & s2.line = command;
      cover "same line three cycles apart" s3.valid & s3.line = command;
      if !FAULT_NO_INFLIGHT then
        incoming.cancel := incoming.cancel
                         | (s1.valid & s1.line = command)
                         | (s2.valid & s2.line = command);
        if !FAULT_SHORT_INFLIGHT then
          incoming.cancel := incoming.cancel | (s3.valid & s3.line = command);
        end;
      end;
    end;
    drain := drain_now;
    cover "drain held for a lookup of its set"
      command = LINE_COUNT & buffer_count > 0 & !DrainAllowed();

    -- directory check in edge 3 takes the newest buffered write of the set
    if s2.valid & !FAULT_NO_BYPASS then
      for i: BufferIndex do
        if i < buffer_count & buffer[i].set = SetOf(s2.line) then
          cover "check takes the set from the write buffer" true;
          s2.view := buffer[i].age;
        end;
      end;
    end;

    -- verdict in edge 4, with the write of the lookup one ahead forwarded
    if s3.valid then
      set := SetOf(s3.line);
      view := s3.view;
      if s4.valid & s4.wrote & SetOf(s4.line) = set & !FAULT_NO_FORWARD then
        cover "verdict takes the set from the lookup ahead" true;
        view := s4.view;
      end;

      if s3.cancel then
        -- wait behind the older request, or RETRY
        if !TableFull() then
          Allocate(s3.line);
        end;
        freed := freed + 1;
      else
        assert !TableMatch(s3.line) "fixed-slot answer on a line with a pending transaction";
        assert view = 0 "lookup decided on stale directory contents";
        if needs_entry & TableFull() then
          cover "RETRY with the table full" true;
          freed := freed + 1;
        else
          if needs_entry then
            Allocate(s3.line);
          end;
          if writes then
            write_set := true;
            written := set;
            if FAULT_EARLY_CREDIT then
              freed := freed + 1;
            end;
          else
            freed := freed + 1;
          end;
        end;
      end;
    end;

    -- finish one transaction
    if release < ENTRY_COUNT then
      undefine table[release];
      table[release].valid := false;
    end;

    -- drain the oldest write in a cycle without a lookup
    if drain then
      macro[buffer[0].set] := buffer[0].age;
      for i: BufferIndex do
        if i + 1 < buffer_count then
          buffer[i] := buffer[i + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
      if !FAULT_EARLY_CREDIT then
        freed := freed + 1;
      end;
    end;

    -- advance the stages
    s4 := s3;
    if s4.valid then
      undefine s4.view;
      undefine s4.cancel;
      s4.wrote := false;
    end;
    s3 := s2;
    s2 := s1;
    s1 := incoming;

    -- write the new set contents, which age every older copy of the set
    if write_set then
      AgeSet(written);
      s4.wrote := true;
      s4.view := 0;
      assert buffer_count < WRITE_BUFFER_COUNT "directory write buffer overflow";
      buffer[buffer_count].set := written;
      buffer[buffer_count].age := 0;
      buffer_count := buffer_count + 1;
    end;

    -- credits come back one cycle after they are freed
    assert credits + returning <= CREDIT_COUNT "credit count above its limit";
    credits := credits + returning;
    returning := freed;
    if command < LINE_COUNT then
      assert credits > 0 "lookup issued without a credit";
      credits := credits - 1;
    end;
  end;
end;

cover "write buffer full"
  buffer_count = WRITE_BUFFER_COUNT;

cover "no credit left"
  credits = 0;

invariant "every credit is held once"
  credits + returning + Holders() + buffer_count = CREDIT_COUNT;

invariant "write buffer within its size"
  buffer_count <= WRITE_BUFFER_COUNT;

liveness "the bank drains"
  !s1.valid & !s2.valid & !s3.valid & buffer_count = 0 & credits = CREDIT_COUNT
  & (forall e: EntryId do !table[e].valid end);
