-- Caracara-SLC message model

const
  AGENT_COUNT: 2;
  LINE_COUNT: 2;
  VALUE_COUNT: 2;
  ENTRY_COUNT: 2;
  WRITEBACK_COUNT: 2;
  -- Every agent issues at most REQUEST_BUDGET requests, so each run ends and
  -- the progress check can reach a quiet cluster.
  REQUEST_BUDGET: 3;

  -- seeded faults, each set by one make target
  FAULT_IGNORE_PENDING: false;
  FAULT_EARLY_FREE: false;
  FAULT_LATE_JOIN: false;
  FAULT_WRITE_ORDER: false;
  FAULT_MISS_PAST_VICTIM: false;

type
  Agent: scalarset(AGENT_COUNT);
  Line: scalarset(LINE_COUNT);
  Value: scalarset(VALUE_COUNT);
  Slot: scalarset(ENTRY_COUNT + 1);
  WritebackIndex: 0..WRITEBACK_COUNT-1;
  WritebackCount: 0..WRITEBACK_COUNT;

  AgentState: enum { INVALID, SHARED, CLEAN, DIRTY };
  Opcode: enum { RD_SHARED, RD_UNIQUE, WR_BACK, EVICT };
  Response: enum { NO_RESPONSE, DATA_SHARED, DATA_UNIQUE, DONE, RETRY, ERROR_RESPONSE };
  RequestState: enum { IDLE, SENT, ACCEPTED };
  RecordState: enum { RECORD_SHARED, RECORD_UNIQUE };
  EntryState: enum { FREE, ORDER, SNOOP, MEMORY, FILL, VICTIM, RETURNING };
  WayKind: enum { WAY_EMPTY, WAY_DATA, WAY_SPILL };
  Where: enum { IN_DIRECTORY, IN_SPILL_LINE, NO_RECORD };
  Budget: 0..REQUEST_BUDGET;

  Presence: array [Agent] of boolean;

  DirectoryRecord: record
    valid: boolean;
    line: Line;
    presence: Presence;
    state: RecordState;
  end;

  AgentLine: record
    state: AgentState;
    value: Value;
  end;

  InboundSnoop: record
    valid: boolean;
    slot: Slot;
    behind_data: boolean;
  end;

  AgentRecord: record
    copy: array [Line] of AgentLine;
    budget: Budget;
    request: RequestState;
    op: Opcode;
    line: Line;
    data: Value;
    response: Response;
    response_value: Value;
    snoop: array [Line] of InboundSnoop;
  end;

  -- one entry is the spill engine's back-invalidation tracker
  Entry: record
    tracker: boolean;
    state: EntryState;
    op: Opcode;
    agent: Agent;
    line: Line;
    targets: Presence;
    remaining: Presence;
    answered: boolean;
    acked: boolean;
    pending: boolean;
    joined: boolean;
    has_data: boolean;
    dirty: boolean;
    value: Value;
    response: Response;
  end;

  Way: record
    kind: WayKind;
    line: Line;
    dirty: boolean;
    value: Value;
    spill: DirectoryRecord;
  end;

  Write: record
    line: Line;
    value: Value;
  end;

var
  agent: array [Agent] of AgentRecord;
  directory: DirectoryRecord;
  way: Way;
  move: DirectoryRecord;
  entry: array [Slot] of Entry;
  victim_valid: boolean;
  victim: Write;
  writeback: array [WritebackIndex] of Write;
  writeback_count: WritebackCount;
  dram: array [Line] of Value;
  newest: array [Line] of Value;

-- Helpers

function Active(s: Slot): boolean;
begin
  return entry[s].state != FREE & !(FAULT_EARLY_FREE & entry[s].state = RETURNING);
end;

function Pinned(x: Line): boolean;
begin
  return (exists s: Slot do Active(s) & entry[s].line = x end)
       | (move.valid & move.line = x);
end;

function PinnedByOther(x: Line; t: Slot): boolean;
begin
  return (exists s: Slot do
            s != t & Active(s) & entry[s].state != ORDER & entry[s].line = x
          end)
       | (move.valid & move.line = x);
end;

function HasFreeEntry(): boolean;
begin
  return exists s: Slot do !entry[s].tracker & entry[s].state = FREE end;
end;

procedure TakeFreeEntry(var t: Slot);
var found: boolean;
begin
  found := false;
  for s: Slot do
    if !found & !entry[s].tracker & entry[s].state = FREE then
      t := s;
      found := true;
    end;
  end;
  assert found "no free entry";
end;

function TrackerFree(): boolean;
begin
  return exists s: Slot do entry[s].tracker & entry[s].state = FREE end;
end;

function WayHolds(x: Line): boolean;
begin
  return way.kind = WAY_DATA & way.line = x;
end;

function SpillHolds(x: Line): boolean;
begin
  return way.kind = WAY_SPILL & way.spill.valid & way.spill.line = x;
end;

function VictimRoom(): boolean;
begin
  return !victim_valid & writeback_count < WRITEBACK_COUNT;
end;

function WayFree(x: Line): boolean;
begin
  switch way.kind
  case WAY_EMPTY:
    return true;
  case WAY_DATA:
    return way.line = x | !way.dirty | VictimRoom();
  case WAY_SPILL:
    return !way.spill.valid | TrackerFree();
  end;
end;

function Empty(p: Presence): boolean;
begin
  return forall a: Agent do !p[a] end;
end;

function IsData(r: Response): boolean;
begin
  return r = DATA_SHARED | r = DATA_UNIQUE;
end;

-- Responses

procedure Deliver(a: Agent; r: Response);
begin
  assert agent[a].request = ACCEPTED "response to no request";
  assert agent[a].response = NO_RESPONSE "second response to one request";
  if r = RETRY then
    cover "RETRY" true;
    agent[a].request := SENT;
  else
    agent[a].response := r;
  end;
end;

procedure DeliverData(a: Agent; r: Response; v: Value);
begin
  Deliver(a, r);
  agent[a].response_value := v;
end;

procedure ClearEntry(s: Slot);
var tracker: boolean;
begin
  tracker := entry[s].tracker;
  undefine entry[s];
  entry[s].tracker := tracker;
  entry[s].state := FREE;
end;

procedure Finish(t: Slot; r: Response);
begin
  entry[t].state := RETURNING;
  entry[t].response := r;
  undefine entry[t].targets;
  undefine entry[t].remaining;
  undefine entry[t].answered;
  undefine entry[t].acked;
  undefine entry[t].pending;
  undefine entry[t].joined;
  undefine entry[t].has_data;
  undefine entry[t].dirty;
  if !IsData(r) then
    undefine entry[t].value;
  end;
end;

-- Directory records

procedure TidyRecord();
begin
  if directory.valid & Empty(directory.presence) then
    undefine directory;
    directory.valid := false;
  end;
end;

procedure GrantRecord(a: Agent; op: Opcode);
begin
  if op = RD_UNIQUE then
    for b: Agent do
      directory.presence[b] := false;
    end;
    directory.state := RECORD_UNIQUE;
  else
    directory.state := RECORD_SHARED;
  end;
  directory.presence[a] := true;
end;

procedure CompleteRead(t: Slot; v: Value);
var r: Response;
begin
  GrantRecord(entry[t].agent, entry[t].op);
  if entry[t].op = RD_UNIQUE then
    r := DATA_UNIQUE;
  else
    r := DATA_SHARED;
  end;
  entry[t].value := v;
  Finish(t, r);
end;

-- Back-invalidations

procedure Join(s: Slot; v: Value);
begin
  assert !entry[s].joined "second WR_BACK joined to one back-invalidation";
  assert !entry[s].has_data "WR_BACK and dirty SNP_ACK data for one back-invalidation";
  cover "WR_BACK joins a back-invalidation" true;
  entry[s].joined := true;
  entry[s].has_data := true;
  entry[s].dirty := true;
  entry[s].value := v;
end;

procedure IssueSnoop(s: Slot; x: Line; targets: Presence);
begin
  entry[s].state := SNOOP;
  entry[s].line := x;
  entry[s].targets := targets;
  entry[s].remaining := targets;
  entry[s].answered := false;
  entry[s].acked := false;
  entry[s].pending := false;
  entry[s].joined := false;
  entry[s].has_data := false;
  undefine entry[s].dirty;
  undefine entry[s].value;

  -- send one back-invalidation to every target
  for a: Agent do
    if targets[a] then
      assert !(exists t: Slot do
                 entry[t].state = RETURNING & entry[t].agent = a
                 & entry[t].line = x & IsData(entry[t].response)
               end) "back-invalidation sent ahead of read data of the line";
      assert !agent[a].snoop[x].valid "second back-invalidation of one line to one agent";
      agent[a].snoop[x].valid := true;
      agent[a].snoop[x].slot := s;
      agent[a].snoop[x].behind_data := false;
      if IsData(agent[a].response) then
        agent[a].snoop[x].behind_data := agent[a].line = x;
      end;
    end;
  end;

  -- join WR_BACKs of targets that wait behind this request
  for t: Slot do
    if entry[t].state = ORDER & entry[t].op = WR_BACK
       & entry[t].line = x & targets[entry[t].agent] then
      cover "WR_BACK waits behind a new back-invalidation" true;
      if !FAULT_LATE_JOIN then
        Join(s, entry[t].value);
        Finish(t, DONE);
      end;
    end;
  end;
end;

procedure EvictSpillRecord();
var targets: Presence;
    tracker: Slot;
begin
  assert TrackerFree() "spill tracker busy";
  cover "spilled record back-invalidated" true;
  for s: Slot do
    if entry[s].tracker then
      tracker := s;
    end;
  end;
  targets := way.spill.presence;
  IssueSnoop(tracker, way.spill.line, targets);
  undefine way.spill;
  way.spill.valid := false;
end;

-- Cache way

procedure TakeWay(x: Line; v: Value; dirty: boolean);
begin
  assert !(way.kind = WAY_DATA & way.line = x & way.dirty & !dirty) "clean fill over a dirty copy";
  if way.kind = WAY_DATA & way.line != x & way.dirty then
    assert VictimRoom() "victim without a writeback credit";
    victim_valid := true;
    victim.line := way.line;
    victim.value := way.value;
  end;
  if way.kind = WAY_SPILL & way.spill.valid then
    EvictSpillRecord();
  end;
  undefine way;
  way.kind := WAY_DATA;
  way.line := x;
  way.dirty := dirty;
  way.value := v;
  way.spill.valid := false;
end;

-- Completion of a back-invalidation

procedure FinishSnoop(s: Slot);
var x: Line;
begin
  x := entry[s].line;
  if entry[s].tracker then
    if entry[s].has_data then
      entry[s].state := VICTIM;
      undefine entry[s].targets;
      undefine entry[s].remaining;
      undefine entry[s].answered;
      undefine entry[s].acked;
      undefine entry[s].pending;
      undefine entry[s].joined;
    else
      ClearEntry(s);
    end;
    return;
  end;

  assert directory.valid & directory.line = x "record of a waiting request left the directory";
  for a: Agent do
    if entry[s].targets[a] then
      directory.presence[a] := false;
    end;
  end;

  if entry[s].has_data then
    entry[s].state := FILL;
  elsif WayHolds(x) then
    CompleteRead(s, way.value);
  else
    entry[s].state := MEMORY;
  end;
end;

procedure MaybeFinishSnoop(s: Slot);
begin
  if entry[s].acked & (!entry[s].pending | entry[s].joined | FAULT_IGNORE_PENDING) then
    FinishSnoop(s);
  end;
end;

-- Lookup of a request, fresh from a port or woken in entry t

procedure Lookup(fresh: boolean; var t: Slot; a: Agent; op: Opcode; x: Line; v: Value);
var found: boolean;
    where: Where;
    record_state: RecordState;
    presence: Presence;
    targets: Presence;
    any_target: boolean;
    needs_entry: boolean;
    e: Slot;
    held: DirectoryRecord;
begin
  -- EVICT neither waits nor retries
  if op = EVICT then
    if !Pinned(x) & directory.valid & directory.line = x then
      directory.presence[a] := false;
      TidyRecord();
    end;
    Deliver(a, DONE);
    return;
  end;

  -- join a WR_BACK to the back-invalidation that waits for it
  if op = WR_BACK then
    found := false;
    for s: Slot do
      if entry[s].state = SNOOP & entry[s].line = x & entry[s].targets[a] then
        Join(s, v);
        MaybeFinishSnoop(s);
        found := true;
      end;
    end;
    if found then
      if fresh then
        Deliver(a, DONE);
      else
        Finish(t, DONE);
      end;
      return;
    end;
  end;

  -- wait behind an older request to the line
  if fresh & Pinned(x) then
    if !HasFreeEntry() then
      Deliver(a, RETRY);
    else
      TakeFreeEntry(e);
      entry[e].state := ORDER;
      entry[e].op := op;
      entry[e].agent := a;
      entry[e].line := x;
      if op = WR_BACK then
        entry[e].value := v;
      end;
    end;
    return;
  end;

  -- locate the record
  if directory.valid & directory.line = x then
    where := IN_DIRECTORY;
    presence := directory.presence;
    record_state := directory.state;
  elsif SpillHolds(x) then
    where := IN_SPILL_LINE;
    presence := way.spill.presence;
    record_state := way.spill.state;
  else
    where := NO_RECORD;
    for b: Agent do
      presence[b] := false;
    end;
    record_state := RECORD_SHARED;
  end;

  -- a WR_BACK must come from the unique holder
  if op = WR_BACK & !(where != NO_RECORD & record_state = RECORD_UNIQUE & presence[a]) then
    error "WR_BACK from an agent that is not the unique holder";
  end;

  -- the directory victim must be free to move
  if where != IN_DIRECTORY & directory.valid then
    if Pinned(directory.line) | move.valid then
      if fresh then
        Deliver(a, RETRY);
      end;
      return;
    end;
  end;

  -- holders to back-invalidate
  any_target := false;
  for b: Agent do
    targets[b] := false;
    if op != WR_BACK & b != a & presence[b]
       & (op = RD_UNIQUE | record_state = RECORD_UNIQUE) then
      targets[b] := true;
      any_target := true;
    end;
  end;

  -- requests that cannot finish in the fixed slot take an entry
  needs_entry := where = IN_SPILL_LINE | any_target;
  if op = WR_BACK then
    needs_entry := needs_entry | !WayFree(x);
  else
    needs_entry := needs_entry | !WayHolds(x);
  end;
  needs_entry := needs_entry | !fresh;
  if fresh & needs_entry then
    if !HasFreeEntry() then
      Deliver(a, RETRY);
      return;
    end;
    TakeFreeEntry(t);
    entry[t].op := op;
    entry[t].agent := a;
    entry[t].line := x;
    entry[t].state := ORDER;
  end;

  -- refetch or allocate the record, moving the victim
  if where = IN_SPILL_LINE then
    cover "refetch" true;
    held := way.spill;
    way.spill := directory;
    if !way.spill.valid then
      undefine way.spill;
      way.spill.valid := false;
    end;
    directory := held;
  elsif where = NO_RECORD then
    if directory.valid then
      cover "directory victim moves to the spill engine" true;
      move := directory;
    end;
    undefine directory;
    directory.valid := true;
    directory.line := x;
    directory.presence := presence;
    directory.state := RECORD_SHARED;
  end;

  -- back-invalidate other holders
  if any_target then
    IssueSnoop(t, x, targets);
    return;
  end;

  -- WR_BACK writes the cache
  if op = WR_BACK then
    if WayFree(x) then
      TakeWay(x, v, true);
      directory.presence[a] := false;
      TidyRecord();
      if needs_entry then
        Finish(t, DONE);
      else
        Deliver(a, DONE);
      end;
    else
      cover "WR_BACK waits for a way" true;
      entry[t].state := FILL;
      entry[t].has_data := true;
      entry[t].dirty := true;
      entry[t].value := v;
    end;
    return;
  end;

  -- reads
  if WayHolds(x) then
    if needs_entry then
      CompleteRead(t, way.value);
    else
      GrantRecord(a, op);
      if op = RD_UNIQUE then
        DeliverData(a, DATA_UNIQUE, way.value);
      else
        DeliverData(a, DATA_SHARED, way.value);
      end;
    end;
  else
    entry[t].state := MEMORY;
  end;
end;

-- Start

ruleset v: Value do
  startstate "reset"
  var found: boolean;
  begin
    for a: Agent do
      for x: Line do
        agent[a].copy[x].state := INVALID;
        undefine agent[a].copy[x].value;
        agent[a].snoop[x].valid := false;
        undefine agent[a].snoop[x].slot;
        undefine agent[a].snoop[x].behind_data;
      end;
      agent[a].budget := REQUEST_BUDGET;
      agent[a].request := IDLE;
      undefine agent[a].op;
      undefine agent[a].line;
      undefine agent[a].data;
      agent[a].response := NO_RESPONSE;
      undefine agent[a].response_value;
    end;
    undefine directory;
    directory.valid := false;
    undefine way;
    way.kind := WAY_EMPTY;
    way.spill.valid := false;
    undefine move;
    move.valid := false;
    found := false;
    for s: Slot do
      undefine entry[s];
      entry[s].tracker := !found;
      entry[s].state := FREE;
      found := true;
    end;
    victim_valid := false;
    undefine victim;
    undefine writeback;
    writeback_count := 0;
    for x: Line do
      dram[x] := v;
      newest[x] := v;
    end;
  end;
end;

-- Agents

ruleset a: Agent; x: Line do

  rule "agent sends RD_SHARED"
    agent[a].request = IDLE & agent[a].budget > 0 & agent[a].copy[x].state = INVALID
  ==>
  begin
    agent[a].budget := agent[a].budget - 1;
    agent[a].request := SENT;
    agent[a].op := RD_SHARED;
    agent[a].line := x;
  end;

  rule "agent sends RD_UNIQUE"
    agent[a].request = IDLE & agent[a].budget > 0
    & (agent[a].copy[x].state = INVALID | agent[a].copy[x].state = SHARED)
  ==>
  begin
    agent[a].budget := agent[a].budget - 1;
    agent[a].request := SENT;
    agent[a].op := RD_UNIQUE;
    agent[a].line := x;
  end;

  rule "agent sends WR_BACK"
    agent[a].request = IDLE & agent[a].budget > 0 & agent[a].copy[x].state = DIRTY
  ==>
  begin
    agent[a].budget := agent[a].budget - 1;
    agent[a].request := SENT;
    agent[a].op := WR_BACK;
    agent[a].line := x;
    agent[a].data := agent[a].copy[x].value;
    agent[a].copy[x].state := INVALID;
    undefine agent[a].copy[x].value;
  end;

  rule "agent sends EVICT"
    agent[a].request = IDLE & agent[a].budget > 0
    & (agent[a].copy[x].state = SHARED | agent[a].copy[x].state = CLEAN)
  ==>
  begin
    agent[a].budget := agent[a].budget - 1;
    agent[a].request := SENT;
    agent[a].op := EVICT;
    agent[a].line := x;
    agent[a].copy[x].state := INVALID;
    undefine agent[a].copy[x].value;
  end;

  ruleset v: Value do
    rule "agent stores"
      agent[a].copy[x].state = CLEAN & agent[a].copy[x].value != v
    ==>
    begin
      agent[a].copy[x].state := DIRTY;
      agent[a].copy[x].value := v;
      newest[x] := v;
    end;
  end;

  -- answer a back-invalidation, after read data of the line that came first
  rule "agent answers back-invalidation"
    agent[a].snoop[x].valid
    & !(agent[a].snoop[x].behind_data & IsData(agent[a].response) & agent[a].line = x)
  ==>
  var s: Slot;
  begin
    s := agent[a].snoop[x].slot;
    assert entry[s].state = SNOOP & entry[s].line = x & entry[s].remaining[a]
           "back-invalidation that no request waits for";
    switch agent[a].copy[x].state
    case DIRTY:
      cover "SNP_ACK with data" true;
      assert !entry[s].has_data "two dirty copies answer one back-invalidation";
      entry[s].has_data := true;
      entry[s].dirty := true;
      entry[s].value := agent[a].copy[x].value;
    case INVALID:
      if agent[a].request != IDLE & agent[a].op = WR_BACK & agent[a].line = x then
        cover "SNP_ACK with the pending bit" true;
        entry[s].pending := true;
      end;
    else
    end;
    agent[a].copy[x].state := INVALID;
    undefine agent[a].copy[x].value;
    entry[s].remaining[a] := false;
    if Empty(entry[s].remaining) then
      entry[s].answered := true;
    end;
    agent[a].snoop[x].valid := false;
    undefine agent[a].snoop[x].slot;
    undefine agent[a].snoop[x].behind_data;
  end;

end;

ruleset a: Agent do

  rule "agent takes response"
    agent[a].response != NO_RESPONSE
  ==>
  var x: Line;
  begin
    x := agent[a].line;
    switch agent[a].response
    case DATA_SHARED, DATA_UNIQUE:
      assert agent[a].op = RD_SHARED | agent[a].op = RD_UNIQUE "read data for a request that is no read";
      assert agent[a].response_value = newest[x] "read returns a stale value";
      assert agent[a].copy[x].state = INVALID | agent[a].copy[x].state = SHARED "read data over a unique copy";
      if agent[a].response = DATA_UNIQUE then
        assert agent[a].op = RD_UNIQUE "unique data for RD_SHARED";
        agent[a].copy[x].state := CLEAN;
      else
        assert agent[a].op = RD_SHARED "shared data for RD_UNIQUE";
        agent[a].copy[x].state := SHARED;
      end;
      agent[a].copy[x].value := agent[a].response_value;
      agent[a].request := IDLE;
    case DONE:
      assert agent[a].op = WR_BACK | agent[a].op = EVICT "DONE for a read";
      agent[a].request := IDLE;
    case ERROR_RESPONSE:
      error "request completed with ERROR";
    end;
    agent[a].response := NO_RESPONSE;
    undefine agent[a].response_value;
    if agent[a].request = IDLE then
      undefine agent[a].op;
      undefine agent[a].line;
      undefine agent[a].data;
    end;
  end;

  -- the bank takes a request in a lookup slot
  rule "bank takes request"
    agent[a].request = SENT
  ==>
  var t: Slot;
  begin
    agent[a].request := ACCEPTED;
    if agent[a].op = WR_BACK then
      Lookup(true, t, a, agent[a].op, agent[a].line, agent[a].data);
    else
      Lookup(true, t, a, agent[a].op, agent[a].line, newest[agent[a].line]);
    end;
  end;

end;

-- Bank

ruleset s: Slot do

  rule "bank takes SNP_ACK"
    entry[s].state = SNOOP & entry[s].answered & !entry[s].acked
  ==>
  begin
    entry[s].acked := true;
    MaybeFinishSnoop(s);
  end;

end;

ruleset t: Slot do

  rule "waiting request looks up again"
    entry[t].state = ORDER & !PinnedByOther(entry[t].line, t)
  ==>
  var e: Slot;
  begin
    e := t;
    if entry[t].op = WR_BACK then
      Lookup(false, e, entry[t].agent, entry[t].op, entry[t].line, entry[t].value);
    else
      Lookup(false, e, entry[t].agent, entry[t].op, entry[t].line, newest[entry[t].line]);
    end;
  end;

  rule "miss read returns from DRAM"
    entry[t].state = MEMORY
    & (FAULT_MISS_PAST_VICTIM | !(victim_valid & victim.line = entry[t].line))
    & !(exists i: WritebackIndex do i < writeback_count & writeback[i].line = entry[t].line end)
  ==>
  var x: Line;
  begin
    x := entry[t].line;
    if WayFree(x) then
      TakeWay(x, dram[x], false);
    end;
    CompleteRead(t, dram[x]);
  end;

  rule "fill writes the cache"
    entry[t].state = FILL & WayFree(entry[t].line)
  ==>
  begin
    TakeWay(entry[t].line, entry[t].value, true);
    if entry[t].op = WR_BACK then
      directory.presence[entry[t].agent] := false;
      TidyRecord();
      Finish(t, DONE);
    else
      CompleteRead(t, entry[t].value);
    end;
  end;

  rule "RETURNING slot sends a late response"
    entry[t].state = RETURNING
  ==>
  begin
    if IsData(entry[t].response) then
      DeliverData(entry[t].agent, entry[t].response, entry[t].value);
    else
      Deliver(entry[t].agent, entry[t].response);
    end;
    ClearEntry(t);
  end;

end;

rule "spill engine writes the victim record"
  move.valid
  & ((way.kind = WAY_SPILL & (!way.spill.valid | TrackerFree()))
     | way.kind = WAY_EMPTY
     | (way.kind = WAY_DATA & (!way.dirty | VictimRoom())))
==>
begin
  if way.kind = WAY_SPILL then
    if way.spill.valid then
      cover "room made in a full spill line" true;
      EvictSpillRecord();
    end;
  else
    if way.kind = WAY_DATA & way.dirty then
      victim_valid := true;
      victim.line := way.line;
      victim.value := way.value;
    end;
    undefine way;
    way.kind := WAY_SPILL;
  end;
  way.spill := move;
  undefine move;
  move.valid := false;
end;

ruleset s: Slot do
  rule "spill tracker queues dirty data"
    entry[s].state = VICTIM & VictimRoom()
  ==>
  begin
    victim_valid := true;
    victim.line := entry[s].line;
    victim.value := entry[s].value;
    ClearEntry(s);
  end;
end;

rule "VICTIM slot sends the victim line"
  victim_valid
==>
begin
  assert writeback_count < WRITEBACK_COUNT "writeback buffer overflow";
  writeback[writeback_count] := victim;
  writeback_count := writeback_count + 1;
  victim_valid := false;
  undefine victim;
end;

-- Memory controller

ruleset i: WritebackIndex do
  rule "DRAM completes a write"
    i < writeback_count & (i = 0 | FAULT_WRITE_ORDER)
  ==>
  begin
    assert !(exists j: WritebackIndex do j < i & writeback[j].line = writeback[i].line end)
           "writes of one line reach DRAM out of order";
    dram[writeback[i].line] := writeback[i].value;
    for j: WritebackIndex do
      if j >= i & j + 1 < writeback_count then
        writeback[j] := writeback[j + 1];
      end;
    end;
    writeback_count := writeback_count - 1;
    undefine writeback[writeback_count];
  end;
end;

-- Ownership

invariant "single writer"
  forall x: Line do forall a: Agent do forall b: Agent do
    (a != b & (agent[a].copy[x].state = CLEAN | agent[a].copy[x].state = DIRTY))
    -> agent[b].copy[x].state = INVALID
  end end end;

invariant "every copy holds the newest value"
  forall x: Line do forall a: Agent do
    agent[a].copy[x].state != INVALID -> agent[a].copy[x].value = newest[x]
  end end;

invariant "every copy is tracked"
  forall x: Line do forall a: Agent do
    agent[a].copy[x].state != INVALID
    -> (agent[a].snoop[x].valid
        | (directory.valid & directory.line = x & directory.presence[a])
        | (way.kind = WAY_SPILL & way.spill.valid & way.spill.line = x & way.spill.presence[a])
        | (move.valid & move.line = x & move.presence[a]))
  end end;

invariant "a unique record has one holder"
  directory.valid & directory.state = RECORD_UNIQUE
  -> !(exists a: Agent do exists b: Agent do
         a != b & directory.presence[a] & directory.presence[b] end end);

invariant "an idle record has a holder"
  directory.valid & !Pinned(directory.line) -> !Empty(directory.presence);

invariant "one record per line"
  forall x: Line do
    !((directory.valid & directory.line = x) & SpillHolds(x))
    & !((directory.valid & directory.line = x) & move.valid & move.line = x)
    & !(SpillHolds(x) & move.valid & move.line = x)
  end;

-- Data at rest

function Quiet(x: Line): boolean;
begin
  return (forall a: Agent do
            agent[a].copy[x].state != DIRTY & !agent[a].snoop[x].valid
            & !(agent[a].request != IDLE & agent[a].line = x)
          end)
       & (forall s: Slot do entry[s].state = FREE | entry[s].line != x end)
       & !(victim_valid & victim.line = x)
       & !(exists i: WritebackIndex do i < writeback_count & writeback[i].line = x end)
       & !(WayHolds(x) & way.dirty);
end;

invariant "DRAM holds the newest value at rest"
  forall x: Line do Quiet(x) -> dram[x] = newest[x] end;

invariant "a clean cached line is the newest"
  forall x: Line do (Quiet(x) & WayHolds(x)) -> way.value = newest[x] end;

-- Cases that must be reached

cover "two writes of one line in the writeback buffer"
  writeback_count = 2 & writeback[0].line = writeback[1].line;

cover "miss waits for a victim still in the bank"
  exists t: Slot do
    entry[t].state = MEMORY & victim_valid & victim.line = entry[t].line
  end;

cover "spill tracker holds dirty data"
  exists s: Slot do entry[s].state = VICTIM end;

cover "both entries and the tracker busy"
  forall s: Slot do entry[s].state != FREE end;

-- Progress

liveness "every request is answered and the bank drains"
  (forall a: Agent do
     agent[a].request = IDLE & agent[a].response = NO_RESPONSE
     & (forall x: Line do !agent[a].snoop[x].valid end)
   end)
  & (forall s: Slot do entry[s].state = FREE end)
  & !move.valid & !victim_valid & writeback_count = 0;
