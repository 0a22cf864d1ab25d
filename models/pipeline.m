-- Hopper allocate, enqueue, copy and free pipeline, cycle by cycle

const
  FOOTPRINTS: 2;
  SLOTS_PER_BANK: 2;
  NODES_PER_BANK: 3;

  -- idle issue cycles between the last copy of a dwell and the first of the next
  DWELL_GAP: 1;

  SLOTS: 2 * SLOTS_PER_BANK;
  WORDS_PER_BANK: (SLOTS_PER_BANK + 1) / 2;
  USABLE_NODES: 2 * NODES_PER_BANK - 2 * FOOTPRINTS;
  MASK_CHOICES: 4;

type
  Bank: 0..1;
  Half: 0..1;
  Footprint: 0..FOOTPRINTS - 1;
  Slot: 0..SLOTS - 1;
  Word: 0..WORDS_PER_BANK - 1;
  Depth: 0..USABLE_NODES;
  Mask: array [Footprint] of boolean;

  -- Node numbers inside a bank are interchangeable, so they form a scalarset
  -- and the checker folds states that differ only in which nodes are used.
  NodeIndex: scalarset(NODES_PER_BANK);
  NodeRef: record
    bank: Bank;
    index: NodeIndex;
  end;

  NodeEntry: record
    slot: Slot;
    next: array [Bank] of NodeIndex;
  end;

  FootprintState: record
    depth: Depth;
    head: NodeRef;
    head_slot: Slot;
    tail: NodeRef;
    candidate: array [Bank] of NodeIndex;
  end;

  LaneFlags: array [Bank] of boolean;
  LaneFootprints: array [Bank] of Footprint;
  PushCount: 0..2;
  Tally: 0..2 * NODES_PER_BANK;

  -- checker copy of each footprint list
  ShadowList: record
    count: Depth;
    entry: array [0..USABLE_NODES - 1] of Slot;
  end;

  Census: record
    owners: array [Bank] of array [NodeIndex] of Tally;
    pointers: array [Slot] of array [Footprint] of Tally;
    ordered: boolean;
  end;

var
  -- ingress FIFO head
  in_valid: boolean;
  in_mask: Mask;

  -- descriptor slots and pending bitmap SRAMs
  slot_free: array [Slot] of boolean;
  bitmap: array [Bank] of array [Word] of array [Half] of Mask;

  -- enqueue stage
  enq_valid: boolean;
  enq_slot: Slot;
  enq_mask: Mask;

  -- pointer node SRAMs, free-node bitmaps and successor-bank flags
  node: array [Bank] of array [NodeIndex] of NodeEntry;
  node_free: array [Bank] of array [NodeIndex] of boolean;
  next_bank: array [Bank] of array [NodeIndex] of Bank;

  footprint: array [Footprint] of FootprintState;

  -- dwell and copy engine
  dwell_footprint: Footprint;
  dwell_gap: 0..DWELL_GAP;
  wb_valid: boolean;
  wb_slot: Slot;
  wb_footprint: Footprint;
  wb_data: Mask;

  -- checker state
  pending: array [Slot] of Mask;
  shadow: array [Footprint] of ShadowList;

-- addressing

function SlotBank(s: Slot): Bank;
begin
  return s / SLOTS_PER_BANK;
end;

function SlotWord(s: Slot): Word;
begin
  return (s % SLOTS_PER_BANK) / 2;
end;

function SlotHalf(s: Slot): Half;
begin
  return (s % SLOTS_PER_BANK) % 2;
end;

-- free lists

function FreeSlots(b: Bank): 0..SLOTS_PER_BANK;
var
  total: 0..SLOTS_PER_BANK;
begin
  total := 0;
  for s: Slot do
    if SlotBank(s) = b & slot_free[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

function LowestFreeSlot(b: Bank): Slot;
begin
  for s: Slot do
    if SlotBank(s) = b & slot_free[s] then
      return s;
    end;
  end;
  error "no free slot in bank";
end;

function FreeNodes(b: Bank): 0..NODES_PER_BANK;
var
  total: 0..NODES_PER_BANK;
begin
  total := 0;
  for i: NodeIndex do
    if node_free[b][i] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Free nodes hold nothing, so taking the first one is as good as any other
-- and keeps the scalarset symmetry sound.
function AnyFreeNode(b: Bank): NodeIndex;
begin
  for i: NodeIndex do
    if node_free[b][i] then
      return i;
    end;
  end;
  error "no free node in bank";
end;

procedure FreeNode(r: NodeRef);
begin
  node_free[r.bank][r.index] := true;
  undefine node[r.bank][r.index];
  undefine next_bank[r.bank][r.index];
end;

-- masks

function MaskOf(choice: 0..MASK_CHOICES - 1): Mask;
var
  m: Mask;
  weight: 1..MASK_CHOICES;
begin
  weight := 1;
  for f: Footprint do
    m[f] := (choice / weight) % 2 = 1;
    if f < FOOTPRINTS - 1 then
      weight := weight * 2;
    end;
  end;
  return m;
end;

function MaskEmpty(m: Mask): boolean;
begin
  return forall f: Footprint do !m[f] end;
end;

function MaskCount(m: Mask): 0..FOOTPRINTS;
var
  total: 0..FOOTPRINTS;
begin
  total := 0;
  for f: Footprint do
    if m[f] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- a push needs the write port and the candidate of its lane's bank
procedure Claim(g: Footprint; lane: Bank; var push_valid: LaneFlags;
                var push_footprint: LaneFootprints; var remaining: Mask; var pushes: PushCount);
begin
  if !push_valid[lane] & !isundefined(footprint[g].candidate[lane]) then
    push_valid[lane] := true;
    push_footprint[lane] := g;
    remaining[g] := false;
    pushes := pushes + 1;
  end;
end;

-- list walks for the checker

function Bump(x: Tally): Tally;
begin
  if x < 2 * NODES_PER_BANK then
    return x + 1;
  end;
  return x;
end;

function TakeCensus(): Census;
var
  c: Census;
  r: NodeRef;
  e: NodeEntry;
begin
  c.ordered := true;
  for b: Bank do
    for i: NodeIndex do
      if node_free[b][i] then
        c.owners[b][i] := 1;
      else
        c.owners[b][i] := 0;
      end;
    end;
  end;
  for s: Slot do
    for g: Footprint do
      c.pointers[s][g] := 0;
    end;
  end;
  for g: Footprint do
    for b: Bank do
      c.owners[b][footprint[g].candidate[b]] := Bump(c.owners[b][footprint[g].candidate[b]]);
    end;
    if shadow[g].count != footprint[g].depth then
      c.ordered := false;
    end;
    if footprint[g].depth > 0 then
      r := footprint[g].head;
      for k: Depth do
        if k < footprint[g].depth then
          e := node[r.bank][r.index];
          c.owners[r.bank][r.index] := Bump(c.owners[r.bank][r.index]);
          c.pointers[e.slot][g] := Bump(c.pointers[e.slot][g]);
          if k < shadow[g].count then
            if e.slot != shadow[g].entry[k] then
              c.ordered := false;
            end;
          end;
          if k + 1 < footprint[g].depth then
            r.bank := next_bank[r.bank][r.index];
            r.index := e.next[r.bank];
          end;
        end;
      end;
    end;
  end;
  return c;
end;

function StagePointers(s: Slot; g: Footprint): Tally;
var
  total: Tally;
begin
  total := 0;
  if enq_valid & enq_slot = s & enq_mask[g] then
    total := total + 1;
  end;
  if wb_valid & wb_slot = s & wb_footprint = g then
    total := total + 1;
  end;
  return total;
end;

-- one walk of every list serves all structure checks
function StructuresConsistent(): boolean;
var
  c: Census;
  held: Tally;
begin
  for g: Footprint do
    if footprint[g].depth > 0 then
      if isundefined(footprint[g].head.index) | isundefined(footprint[g].head_slot) | isundefined(footprint[g].tail.index) then
        error "non-empty footprint list without a head or tail";
      end;
    end;
  end;

  c := TakeCensus();

  if !c.ordered then
    error "footprint list out of push order";
  end;

  for b: Bank do
    for i: NodeIndex do
      if c.owners[b][i] = 0 then
        error "node leaked";
      end;
      if c.owners[b][i] > 1 then
        error "node owned twice";
      end;
    end;
  end;

  for s: Slot do
    if slot_free[s] then
      if !isundefined(pending[s][0]) then
        error "free slot with a pending bitmap";
      end;
    else
      if MaskEmpty(pending[s]) then
        error "slot leaked with an empty bitmap";
      end;
    end;
    for g: Footprint do
      held := c.pointers[s][g] + StagePointers(s, g);
      if !slot_free[s] & pending[s][g] then
        if held = 0 then
          error "pending bit without a pointer";
        end;
        if held > 1 then
          error "pending bit with two pointers";
        end;
      else
        if held != 0 then
          error "pointer to a slot whose bit is clear or that is free";
        end;
      end;
    end;
  end;

  return true;
end;

startstate
var
  i: NodeIndex;
begin
  in_valid := false;
  undefine in_mask;

  for s: Slot do
    slot_free[s] := true;
    undefine pending[s];
  end;
  undefine bitmap;

  enq_valid := false;
  undefine enq_slot;
  undefine enq_mask;

  undefine node;
  undefine next_bank;
  for b: Bank do
    for j: NodeIndex do
      node_free[b][j] := true;
    end;
  end;

  -- every footprint owns one candidate node in each bank from reset on
  for f: Footprint do
    undefine footprint[f];
    footprint[f].depth := 0;
    for b: Bank do
      i := AnyFreeNode(b);
      node_free[b][i] := false;
      footprint[f].candidate[b] := i;
    end;
    undefine shadow[f];
    shadow[f].count := 0;
  end;

  dwell_footprint := 0;
  dwell_gap := 0;
  wb_valid := false;
  undefine wb_slot;
  undefine wb_footprint;
  undefine wb_data;
end;

-- One firing is one clock cycle. The rule parameters are the inputs of the
-- cycle: a new FIFO head (0 for none), whether the copy engine may issue
-- (credit, release room and copy limit), and a dwell change. A change cycle
-- never issues, so its issue_enable is not varied.
ruleset load: 0..MASK_CHOICES - 1; issue_enable: boolean; change: boolean; next_footprint: Footprint do
rule "cycle"
  (load > 0 -> !in_valid)
  & (!change -> next_footprint = 0)
  & (change & DWELL_GAP > 0 -> !issue_enable)
==>
var
  -- enqueue
  free_nodes: array [Bank] of 0..NODES_PER_BANK;
  members: 0..FOOTPRINTS;
  push_valid: LaneFlags;
  push_footprint: LaneFootprints;
  pushes: PushCount;
  lane: Bank;
  remaining: Mask;
  enq_done: boolean;

  -- allocate
  free_slots: array [Bank] of 0..SLOTS_PER_BANK;
  allocate_valid: boolean;
  allocate_bank: Bank;
  allocate_slot: Slot;
  port_busy: array [Bank] of boolean;
  usable: array [Bank] of boolean;

  -- copy
  issue: boolean;
  f: Footprint;
  popped: NodeRef;
  popped_slot: Slot;
  new_head: NodeRef;
  read_data: Mask;
  cleared: Mask;

  n: NodeIndex;
  fresh: NodeIndex;
  s: Slot;
  pre_depth: Depth;
  pre_tail: NodeRef;
begin
  -- enqueue lanes for this cycle
  for b: Bank do
    free_nodes[b] := FreeNodes(b);
    push_valid[b] := false;
    undefine push_footprint[b];
  end;
  pushes := 0;
  enq_done := true;
  if enq_valid then
    members := MaskCount(enq_mask);
    remaining := enq_mask;
    if members >= 2 & free_nodes[0] > 0 & free_nodes[1] > 0 then
      lane := 0;
      for g: Footprint do
        if remaining[g] & pushes < 2 then
          Claim(g, lane, push_valid, push_footprint, remaining, pushes);
          lane := 1;
        end;
      end;
    elsif free_nodes[0] + free_nodes[1] > 0 then
      if free_nodes[1] > free_nodes[0] then
        lane := 1;
      else
        lane := 0;
      end;
      for g: Footprint do
        if remaining[g] & pushes = 0 then
          Claim(g, lane, push_valid, push_footprint, remaining, pushes);
        end;
      end;
    end;
    if free_nodes[0] > 0 & free_nodes[1] > 0 & pushes < members & pushes < 2 then
      error "fewer than two pushes with nodes free in both banks";
    end;
    enq_done := MaskEmpty(remaining);
  end;

  -- allocate needs a bank with a free slot and a free write port, or waits
  -- The port counts as busy for any copy in the bitmap stage, even one that
  -- empties, so the empty test stays out of allocate.
  for b: Bank do
    port_busy[b] := false;
  end;
  if wb_valid then
    port_busy[SlotBank(wb_slot)] := true;
  end;
  allocate_valid := false;
  if in_valid & (!enq_valid | enq_done) then
    for b: Bank do
      free_slots[b] := FreeSlots(b);
      usable[b] := free_slots[b] > 0 & !port_busy[b];
    end;
    if usable[0] & usable[1] then
      if free_slots[1] > free_slots[0] then
        allocate_bank := 1;
      else
        allocate_bank := 0;
      end;
      allocate_valid := true;
    elsif usable[0] | usable[1] then
      if usable[1] then
        allocate_bank := 1;
      else
        allocate_bank := 0;
      end;
      allocate_valid := true;
    end;
  end;
  if allocate_valid then
    allocate_slot := LowestFreeSlot(allocate_bank);
  end;

  -- dwell change
  if change then
    dwell_footprint := next_footprint;
    dwell_gap := DWELL_GAP;
  end;

  -- copy issue
  f := dwell_footprint;
  issue := dwell_gap = 0 & issue_enable & footprint[f].depth > 0;
  if issue then
    if isundefined(footprint[f].head.bank) | isundefined(footprint[f].head_slot) then
      error "pop of a footprint whose head is not known";
    end;
    popped := footprint[f].head;
    popped_slot := footprint[f].head_slot;
    if node[popped.bank][popped.index].slot != popped_slot then
      error "head slot flops disagree with the head node";
    end;
    if shadow[f].entry[0] != popped_slot then
      error "pointer popped out of order";
    end;
    read_data := bitmap[SlotBank(popped_slot)][SlotWord(popped_slot)][SlotHalf(popped_slot)];
  end;

  -- bitmap stage check, clear and write-back
  if wb_valid then
    s := wb_slot;
    if allocate_valid & allocate_bank = SlotBank(s) then
      error "allocate took the bitmap write port of a copy in its bitmap stage";
    end;
    if isundefined(wb_data[0]) then
      error "bitmap read of a half that was not written since the slot was freed";
    end;
    if wb_data != pending[s] then
      error "bitmap read returned stale data";
    end;
    if !wb_data[wb_footprint] then
      error "copy of a footprint whose bit is clear";
    end;
    cleared := wb_data;
    cleared[wb_footprint] := false;
    if MaskEmpty(cleared) then
      slot_free[s] := true;
      undefine pending[s];
      undefine bitmap[SlotBank(s)][SlotWord(s)][SlotHalf(s)];
    else
      bitmap[SlotBank(s)][SlotWord(s)][SlotHalf(s)] := cleared;
      pending[s] := cleared;
    end;
    wb_valid := false;
    undefine wb_slot;
    undefine wb_footprint;
    undefine wb_data;
  end;

  -- allocate writes the initial mask
  if allocate_valid then
    slot_free[allocate_slot] := false;
    bitmap[allocate_bank][SlotWord(allocate_slot)][SlotHalf(allocate_slot)] := in_mask;
    pending[allocate_slot] := in_mask;
    in_valid := false;
    undefine in_mask;
  end;

  -- pushes and the pop, per footprint
  for g: Footprint do
    pre_depth := footprint[g].depth;
    if pre_depth > 0 then
      pre_tail := footprint[g].tail;
    end;

    if issue & g = f then
      if pre_depth > 1 then
        new_head.bank := next_bank[popped.bank][popped.index];
        new_head.index := node[popped.bank][popped.index].next[new_head.bank];
        footprint[g].head := new_head;
        footprint[g].head_slot := node[new_head.bank][new_head.index].slot;
      else
        undefine footprint[g].head;
        undefine footprint[g].head_slot;
        undefine footprint[g].tail;
      end;
      footprint[g].depth := footprint[g].depth - 1;
      for k: 0..USABLE_NODES - 2 do
        if k + 1 < shadow[g].count then
          shadow[g].entry[k] := shadow[g].entry[k + 1];
        end;
      end;
      shadow[g].count := shadow[g].count - 1;
      undefine shadow[g].entry[shadow[g].count];
    end;

    for b: Bank do
      if push_valid[b] & push_footprint[b] = g then
        n := footprint[g].candidate[b];
        fresh := AnyFreeNode(b);
        node_free[b][fresh] := false;
        node[b][n].slot := enq_slot;
        node[b][n].next[b] := fresh;
        node[b][n].next[1 - b] := footprint[g].candidate[1 - b];
        footprint[g].candidate[b] := fresh;

        -- a push onto a list that this cycle's pop empties becomes the head
        if pre_depth > 1 | (pre_depth = 1 & !(issue & g = f)) then
          next_bank[pre_tail.bank][pre_tail.index] := b;
          undefine node[pre_tail.bank][pre_tail.index].next[1 - b];
          footprint[g].tail.bank := b;
          footprint[g].tail.index := n;
        else
          footprint[g].head.bank := b;
          footprint[g].head.index := n;
          footprint[g].head_slot := enq_slot;
          footprint[g].tail.bank := b;
          footprint[g].tail.index := n;
        end;
        footprint[g].depth := footprint[g].depth + 1;
        shadow[g].entry[shadow[g].count] := enq_slot;
        shadow[g].count := shadow[g].count + 1;
      end;
    end;
  end;

  if issue then
    FreeNode(popped);
    wb_valid := true;
    wb_slot := popped_slot;
    wb_footprint := f;
    wb_data := read_data;
  end;

  -- enqueue stage advances, then takes the allocated descriptor
  if enq_valid then
    if enq_done then
      enq_valid := false;
      undefine enq_slot;
      undefine enq_mask;
    else
      enq_mask := remaining;
    end;
  end;
  if allocate_valid then
    enq_valid := true;
    enq_slot := allocate_slot;
    enq_mask := pending[allocate_slot];
  end;

  -- new FIFO head
  if load > 0 then
    in_valid := true;
    in_mask := MaskOf(load);
  end;

  if dwell_gap > 0 & !change then
    dwell_gap := dwell_gap - 1;
  end;
end;
end;

-- properties

invariant "pointer structures are consistent"
  StructuresConsistent();

invariant "every footprint owns one unwritten candidate in each bank"
  forall f: Footprint do
    forall b: Bank do
      !node_free[b][footprint[f].candidate[b]] & isundefined(node[b][footprint[f].candidate[b]].slot)
    end
  end;

liveness "the pipeline can always drain"
  !in_valid & !enq_valid & !wb_valid & forall s: Slot do slot_free[s] end;
