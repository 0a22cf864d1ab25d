-- Multicast release messages between the buffer manager, the top and the hoppers

const
  HANDLES: 2;
  HOPPERS: 2;
  FOOTPRINTS: 2;

  -- cycles after the acceptance of a descriptor
  BROADCAST_LATENCY: 3;
  COUNT_LATENCY: 10;

  -- cycles from bc_valid at the hopper to its earliest tok_valid
  TOKEN_LATENCY: 8;

  -- a copy issued in cycle C empties its bitmap in C+1 and its token is at tok_valid in C+2
  COPY_TO_TOKEN: 2;
  FIRST_COPY_AGE: BROADCAST_LATENCY + TOKEN_LATENCY - COPY_TO_TOKEN;

  RELEASE_QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  AGE_LIMIT: 15;

  -- one ruleset value encodes a choice for each of the two hoppers
  MEMBER_CHOICES: (FOOTPRINTS + 1) * (FOOTPRINTS + 1);
  ISSUE_CHOICES: (HANDLES + 1) * (HANDLES + 1);

type
  Handle: 0..HANDLES - 1;
  Hopper: 0..HOPPERS - 1;
  CopyCount: 0..FOOTPRINTS;
  MemberCount: 0..HOPPERS;
  Age: 0..AGE_LIMIT;
  QueueIndex: 0..RELEASE_QUEUE_DEPTH - 1;
  QueueCount: 0..RELEASE_QUEUE_DEPTH;
  SkidIndex: 0..SKID_DEPTH - 1;
  SkidCount: 0..SKID_DEPTH;

  -- source is a checker field, the hardware carries the handle only
  Token: record
    handle: Handle;
    source: Hopper;
  end;

  BufferState: enum { BUFFER_FREE, BUFFER_WAIT_COUNT, BUFFER_OWED };

  BufferEntry: record
    state: BufferState;
    owed: MemberCount;
    received: array [Hopper] of boolean;
  end;

  -- a descriptor between acceptance and its count, as the top pipeline sees it
  Flight: record
    active: boolean;
    age: Age;
    delivered: boolean;
    counted: boolean;
    copies: array [Hopper] of CopyCount;
    count: MemberCount;
  end;

  HopperState: record
    held: array [Handle] of CopyCount;
    stage_valid: boolean;
    stage_handle: Handle;
    stage_last: boolean;
    queue: array [QueueIndex] of Token;
    queue_count: QueueCount;
  end;

  SkidState: record
    entry: array [SkidIndex] of Token;
    count: SkidCount;
  end;

var
  buffer: array [Handle] of BufferEntry;
  flight: array [Handle] of Flight;
  hopper: array [Hopper] of HopperState;
  skid: array [Hopper] of SkidState;
  rel_valid: boolean;
  rel_token: Token;
  round_robin: Hopper;

-- choice decoding

function MemberCopies(members: 0..MEMBER_CHOICES - 1; p: Hopper): CopyCount;
begin
  if p = 0 then
    return members % (FOOTPRINTS + 1);
  else
    return members / (FOOTPRINTS + 1);
  end;
end;

-- 0 means no copy, otherwise handle + 1
function IssueChoice(issue: 0..ISSUE_CHOICES - 1; p: Hopper): 0..HANDLES;
begin
  if p = 0 then
    return issue % (HANDLES + 1);
  else
    return issue / (HANDLES + 1);
  end;
end;

function CanIssue(p: Hopper; h: Handle): boolean;
var
  in_flight: 0..1;
begin
  if isundefined(hopper[p].held[h]) then
    return false;
  end;
  if hopper[p].stage_valid then
    in_flight := 1;
  else
    in_flight := 0;
  end;
  return hopper[p].queue_count + in_flight + 1 <= RELEASE_QUEUE_DEPTH;
end;

-- outstanding work for a handle

function Outstanding(h: Handle): 0..HOPPERS * 8;
var
  total: 0..HOPPERS * 8;
begin
  total := 0;
  if flight[h].active & !flight[h].delivered then
    for p: Hopper do
      if flight[h].copies[p] > 0 then
        total := total + 1;
      end;
    end;
  end;
  for p: Hopper do
    if !isundefined(hopper[p].held[h]) then
      total := total + 1;
    end;
    if hopper[p].stage_valid & hopper[p].stage_handle = h & hopper[p].stage_last then
      total := total + 1;
    end;
    for i: QueueIndex do
      if i < hopper[p].queue_count & hopper[p].queue[i].handle = h then
        total := total + 1;
      end;
    end;
    for i: SkidIndex do
      if i < skid[p].count & skid[p].entry[i].handle = h then
        total := total + 1;
      end;
    end;
  end;
  if rel_valid & rel_token.handle = h then
    total := total + 1;
  end;
  return total;
end;

-- buffer manager

procedure FreeHandle(h: Handle);
begin
  buffer[h].state := BUFFER_FREE;
  undefine buffer[h].owed;
  undefine buffer[h].received;
end;

procedure ReceiveToken(t: Token);
var
  h: Handle;
begin
  h := t.handle;
  if buffer[h].state = BUFFER_FREE then
    error "token for a free handle";
  end;
  if buffer[h].state = BUFFER_WAIT_COUNT then
    error "token before count";
  end;
  if buffer[h].received[t.source] then
    error "second token from one hopper";
  end;
  buffer[h].received[t.source] := true;
  buffer[h].owed := buffer[h].owed - 1;
  if buffer[h].owed = 0 then
    FreeHandle(h);
  end;
end;

procedure ReceiveCount(h: Handle; n: MemberCount);
begin
  if buffer[h].state != BUFFER_WAIT_COUNT then
    error "count for a handle that is not waiting for one";
  end;
  if n = 0 then
    FreeHandle(h);
  else
    buffer[h].state := BUFFER_OWED;
    buffer[h].owed := n;
  end;
end;

-- top pipeline

procedure Deliver(h: Handle);
begin
  for p: Hopper do
    if flight[h].copies[p] > 0 then
      if !isundefined(hopper[p].held[h]) then
        error "handle queued twice in one hopper";
      end;
      hopper[p].held[h] := flight[h].copies[p];
    end;
  end;
  flight[h].delivered := true;
  undefine flight[h].copies;
end;

procedure Advance(h: Handle);
begin
  flight[h].age := flight[h].age + 1;
  if flight[h].age = FIRST_COPY_AGE then
    Deliver(h);
  end;
  if flight[h].delivered & flight[h].counted then
    undefine flight[h];
    flight[h].active := false;
  end;
end;

procedure SkidPush(p: Hopper; t: Token);
begin
  if skid[p].count = SKID_DEPTH then
    error "skid buffer overflow";
  end;
  skid[p].entry[skid[p].count] := t;
  skid[p].count := skid[p].count + 1;
end;

function SkidPop(p: Hopper): Token;
var
  t: Token;
begin
  t := skid[p].entry[0];
  for i: SkidIndex do
    if i + 1 < skid[p].count then
      skid[p].entry[i] := skid[p].entry[i + 1];
    end;
  end;
  skid[p].count := skid[p].count - 1;
  undefine skid[p].entry[skid[p].count];
  return t;
end;

-- hopper

procedure QueuePush(p: Hopper; t: Token);
begin
  if hopper[p].queue_count = RELEASE_QUEUE_DEPTH then
    error "release token lost on a full release queue";
  end;
  hopper[p].queue[hopper[p].queue_count] := t;
  hopper[p].queue_count := hopper[p].queue_count + 1;
end;

function QueuePop(p: Hopper): Token;
var
  t: Token;
begin
  t := hopper[p].queue[0];
  for i: QueueIndex do
    if i + 1 < hopper[p].queue_count then
      hopper[p].queue[i] := hopper[p].queue[i + 1];
    end;
  end;
  hopper[p].queue_count := hopper[p].queue_count - 1;
  undefine hopper[p].queue[hopper[p].queue_count];
  return t;
end;

startstate
begin
  for h: Handle do
    undefine buffer[h];
    FreeHandle(h);
    undefine flight[h];
    flight[h].active := false;
  end;
  for p: Hopper do
    undefine hopper[p];
    hopper[p].stage_valid := false;
    hopper[p].queue_count := 0;
    undefine skid[p];
    skid[p].count := 0;
  end;
  rel_valid := false;
  undefine rel_token;
  round_robin := 0;
end;

-- One firing is one clock cycle. The rule parameters are the inputs of the
-- cycle: the offered handle (0 for none), the group's copies per hopper,
-- rel_ready and the copy each hopper issues (dwell, footprint and credit).
ruleset offer: 0..HANDLES; members: 0..MEMBER_CHOICES - 1; rel_ready: boolean; issue: 0..ISSUE_CHOICES - 1 do
rule "cycle"
  (offer = 0 -> members = 0)
  & (offer > 0 -> buffer[offer - 1].state = BUFFER_FREE)
  & forall p: Hopper do
      IssueChoice(issue, p) > 0 -> CanIssue(p, IssueChoice(issue, p) - 1)
    end
==>
var
  tok_ready: array [Hopper] of boolean;
  tok_taken: array [Hopper] of boolean;
  load: boolean;
  winner: Hopper;
  found: boolean;
  candidate: Hopper;
  t: Token;
  choice: 0..HANDLES;
  h: Handle;
begin
  -- registered ready of each skid
  for p: Hopper do
    tok_ready[p] := skid[p].count < SKID_DEPTH;
    tok_taken[p] := false;
  end;

  -- release port, then count, as the buffer manager samples them
  if rel_valid & rel_ready then
    ReceiveToken(rel_token);
  end;
  for k: Handle do
    if flight[k].active & !flight[k].counted & flight[k].age = COUNT_LATENCY then
      ReceiveCount(k, flight[k].count);
      flight[k].counted := true;
    end;
  end;

  -- round-robin merge into the rel_ register
  load := !rel_valid | rel_ready;
  if load then
    found := false;
    for i: Hopper do
      candidate := (round_robin + i) % HOPPERS;
      if !found & skid[candidate].count > 0 then
        found := true;
        winner := candidate;
      end;
    end;
    if found then
      rel_token := SkidPop(winner);
      rel_valid := true;
      round_robin := (winner + 1) % HOPPERS;
    else
      rel_valid := false;
      undefine rel_token;
    end;
  end;

  -- hopper token port into the skids
  for p: Hopper do
    if hopper[p].queue_count > 0 & tok_ready[p] then
      t := QueuePop(p);
      SkidPush(p, t);
    end;
  end;

  -- last copy queues its token
  for p: Hopper do
    if hopper[p].stage_valid then
      if hopper[p].stage_last then
        t.handle := hopper[p].stage_handle;
        t.source := p;
        QueuePush(p, t);
      end;
      hopper[p].stage_valid := false;
      undefine hopper[p].stage_handle;
      undefine hopper[p].stage_last;
    end;
  end;

  -- copy issue
  for p: Hopper do
    choice := IssueChoice(issue, p);
    if choice > 0 then
      h := choice - 1;
      hopper[p].held[h] := hopper[p].held[h] - 1;
      hopper[p].stage_valid := true;
      hopper[p].stage_handle := h;
      hopper[p].stage_last := hopper[p].held[h] = 0;
      if hopper[p].held[h] = 0 then
        undefine hopper[p].held[h];
      end;
    end;
  end;

  -- top pipeline ages
  for k: Handle do
    if flight[k].active then
      Advance(k);
    end;
  end;

  -- acceptance
  if offer > 0 then
    h := offer - 1;
    buffer[h].state := BUFFER_WAIT_COUNT;
    for p: Hopper do
      buffer[h].received[p] := false;
    end;
    flight[h].active := true;
    flight[h].age := 0;
    flight[h].delivered := false;
    flight[h].counted := false;
    flight[h].count := 0;
    for p: Hopper do
      flight[h].copies[p] := MemberCopies(members, p);
      if flight[h].copies[p] > 0 then
        flight[h].count := flight[h].count + 1;
      end;
    end;
    Advance(h);
  end;
end;
end;

-- properties

invariant "a free handle has nothing outstanding"
  forall h: Handle do
    buffer[h].state = BUFFER_FREE -> (!flight[h].active & Outstanding(h) = 0)
  end;

invariant "owed tokens match the work outstanding"
  forall h: Handle do
    buffer[h].state = BUFFER_OWED -> buffer[h].owed = Outstanding(h)
  end;

invariant "a pending count matches the work outstanding"
  forall h: Handle do
    buffer[h].state = BUFFER_WAIT_COUNT -> (flight[h].active & !flight[h].counted & flight[h].count = Outstanding(h))
  end;

liveness "every handle can be freed"
  forall h: Handle do
    buffer[h].state = BUFFER_FREE
  end;
