-- =============================================================================
-- messages.m  Op, fill, store and completion message order
-- =============================================================================

-- Every op is named by its position among the outstanding ops, 0 being the
-- oldest. A completion retires position 0 and every name held anywhere drops
-- by one, so states that differ only in how many ops have finished merge.

const
  QUEUE_SIZE    : 3;
  TRACK_SIZE    : 5;
  FILL_SIZE     : 2;
  STORE_CREDITS : 2;
  PIPE_SIZE     : 2;
  NREG          : 2;

type
  Tag        : 0..TRACK_SIZE-1;
  TrackCount : 0..TRACK_SIZE;
  QueueIndex : 0..QUEUE_SIZE-1;
  QueueCount : 0..QUEUE_SIZE;
  FillIndex  : 0..FILL_SIZE-1;
  FillCount  : 0..FILL_SIZE;
  StoreIndex : 0..STORE_CREDITS-1;
  StoreCount : 0..STORE_CREDITS;
  PipeIndex  : 0..PIPE_SIZE-1;
  PipeCount  : 0..PIPE_SIZE;
  Register   : scalarset(NREG);

  Kind : enum {OPA, LOAD, STORE_ROW, STORE_REG, MOVE, RESERVED};

  -- A register number of NREG or more reads nothing and writes nothing, so it
  -- appears only as a cleared reads bit or a cleared writes flag.
  Op : record
    kind   : Kind;
    reads  : array [Register] of boolean;
    writes : boolean;
    dest   : Register;
    tag    : Tag;
  end;

  Issued : record
    kind      : Kind;
    fill_sent : boolean;
    beat_seen : boolean;
  end;

  TrackEntry : record
    tag  : Tag;
    done : boolean;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- core and L2 side
  issued       : array [Tag] of Issued;
  issued_count : TrackCount;
  l2_in_order  : boolean;

  -- engine
  queue         : array [QueueIndex] of Op;
  queue_count   : QueueCount;
  tracker       : array [Tag] of TrackEntry;
  tracker_count : TrackCount;
  fill          : array [FillIndex] of Tag;
  fill_count    : FillCount;
  store         : array [StoreIndex] of Tag;
  store_count   : StoreCount;
  credits       : StoreCount;
  pipe          : array [PipeIndex] of Op;
  pipe_count    : PipeCount;
  pending       : array [Register] of boolean;

-- =============================================================================
-- Op properties
-- =============================================================================

function Writes(op : Op; r : Register) : boolean;
begin
  return op.writes & op.dest = r;
end;

function Uses(op : Op; r : Register) : boolean;
begin
  return op.reads[r] | Writes(op, r);
end;

function IsStore(kind : Kind) : boolean;
begin
  return kind = STORE_ROW | kind = STORE_REG;
end;

function NoRegister(op : Op) : boolean;
begin
  return !op.writes & forall r : Register do !op.reads[r] end;
end;

function NextFill() : TrackCount;
begin
  for i : Tag do
    if i < issued_count & issued[i].kind = LOAD & !issued[i].fill_sent then
      return i;
    end;
  end;
  return issued_count;
end;

-- An L2 side in order returns no fill beat before the beats of every older
-- STORE, as it would for a LOAD of an address that an older STORE writes.
function FillAllowed(i : Tag) : boolean;
begin
  return !l2_in_order
         | forall j : Tag do j < i -> !(IsStore(issued[j].kind) & !issued[j].beat_seen) end;
end;

function StoresInPipe() : PipeCount;
var count : PipeCount;
begin
  count := 0;
  for i : PipeIndex do
    if i < pipe_count & IsStore(pipe[i].kind) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- =============================================================================
-- Queue positions
-- =============================================================================

function OldestRowPath() : QueueCount;
begin
  for i : QueueIndex do
    if i < queue_count & queue[i].kind != LOAD then
      return i;
    end;
  end;
  return queue_count;
end;

function OldestLoad() : QueueCount;
begin
  for i : QueueIndex do
    if i < queue_count & queue[i].kind = LOAD then
      return i;
    end;
  end;
  return queue_count;
end;

function LoadBefore(p : QueueCount; r : Register) : boolean;
begin
  for i : QueueIndex do
    if i < p & Writes(queue[i], r) then
      return true;
    end;
  end;
  return false;
end;

function RowPathBefore(p : QueueCount; r : Register) : boolean;
begin
  for i : QueueIndex do
    if i < p & queue[i].kind != LOAD & Uses(queue[i], r) then
      return true;
    end;
  end;
  return false;
end;

-- An op leaves the row path only after its last register read, so any op
-- still there counts as a reader that has not finished.
function PipeReads(r : Register) : boolean;
begin
  for i : PipeIndex do
    if i < pipe_count & pipe[i].reads[r] then
      return true;
    end;
  end;
  return false;
end;

-- =============================================================================
-- Start conditions
-- =============================================================================

function RowPathMayStart(p : QueueCount) : boolean;
var op : Op;
begin
  if p >= queue_count | pipe_count = PIPE_SIZE then
    return false;
  end;
  op := queue[p];

  -- register hazards, also for the MOVE write
  for r : Register do
    if Uses(op, r) then
      if pending[r] | LoadBefore(p, r) then
        return false;
      end;
    end;
  end;

  -- store credit
  if IsStore(op.kind) & credits = 0 then
    return false;
  end;
  return true;
end;

function LoadMayStart(p : QueueCount) : boolean;
var op : Op;
begin
  if p >= queue_count | fill_count = 0 then
    return false;
  end;
  op := queue[p];
  if op.writes then
    if PipeReads(op.dest) | pending[op.dest] | RowPathBefore(p, op.dest) then
      return false;
    end;
  end;
  return true;
end;

-- =============================================================================
-- Engine bookkeeping
-- =============================================================================

procedure RemoveFromQueue(p : QueueIndex);
begin
  for i : QueueIndex do
    if i >= p & i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure MarkDone(tag : Tag);
var found : boolean;
begin
  found := false;
  for i : Tag do
    if i < tracker_count & tracker[i].tag = tag then
      if tracker[i].done then
        error "op done twice";
      end;
      tracker[i].done := true;
      found := true;
    end;
  end;
  if !found then
    error "done for an op the tracker does not hold";
  end;
end;

-- Any op or beat still carrying tag 0 belongs to the op that has just
-- completed, which must never happen.
procedure Renumber();
begin
  for i : QueueIndex do
    if i < queue_count then
      if queue[i].tag = 0 then
        error "op completed while still queued";
      end;
      queue[i].tag := queue[i].tag - 1;
    end;
  end;
  for i : PipeIndex do
    if i < pipe_count then
      if pipe[i].tag = 0 then
        error "op completed while in the row path";
      end;
      pipe[i].tag := pipe[i].tag - 1;
    end;
  end;
  for i : FillIndex do
    if i < fill_count then
      if fill[i] = 0 then
        error "LOAD completed while its fill beat is still buffered";
      end;
      fill[i] := fill[i] - 1;
    end;
  end;
  for i : StoreIndex do
    if i < store_count then
      if store[i] = 0 then
        error "STORE completed before its beat was transferred";
      end;
      store[i] := store[i] - 1;
    end;
  end;
  for i : Tag do
    if i < tracker_count then
      tracker[i].tag := tracker[i].tag - 1;
    end;
  end;
end;

-- =============================================================================
-- Message receivers
-- =============================================================================

procedure EngineReceivesOp(op : Op);
begin
  if queue_count = QUEUE_SIZE | tracker_count = TRACK_SIZE then
    error "op sent while op_ready is low";
  end;
  queue[queue_count] := op;
  queue[queue_count].tag := issued_count;
  queue_count := queue_count + 1;

  -- tracker entry allocated at acceptance
  tracker[tracker_count].tag := issued_count;
  tracker[tracker_count].done := false;
  tracker_count := tracker_count + 1;

  issued[issued_count].kind := op.kind;
  issued[issued_count].fill_sent := false;
  issued[issued_count].beat_seen := false;
  issued_count := issued_count + 1;
end;

procedure EngineReceivesFill(tag : Tag);
begin
  if fill_count = FILL_SIZE then
    error "fill beat sent while l2_fill_ready is low";
  end;
  fill[fill_count] := tag;
  fill_count := fill_count + 1;
end;

procedure L2ReceivesStore(tag : Tag);
var expected : TrackCount;
begin
  expected := issued_count;
  for i : Tag do
    if expected = issued_count & i < issued_count then
      if IsStore(issued[i].kind) & !issued[i].beat_seen then
        expected := i;
      end;
    end;
  end;
  if expected = issued_count then
    error "store beat with no STORE waiting for it";
  end;
  if tag != expected then
    error "store beat out of STORE order";
  end;
  issued[tag].beat_seen := true;
end;

procedure CoreReceivesCompletion(tag : Tag);
begin
  if issued_count = 0 then
    error "completion with no op outstanding";
  end;
  if tag != 0 then
    error "completion out of acceptance order";
  end;
  if IsStore(issued[0].kind) & !issued[0].beat_seen then
    error "STORE completed before its beat was transferred";
  end;
  if issued[0].kind = LOAD & !issued[0].fill_sent then
    error "LOAD completed before its fill beat was sent";
  end;

  for i : Tag do
    if i + 1 < issued_count then
      issued[i] := issued[i + 1];
    end;
  end;
  undefine issued[issued_count - 1];
  issued_count := issued_count - 1;
end;

-- =============================================================================
-- Start state
-- =============================================================================

ruleset in_order : boolean do
  startstate "reset"
  begin
    undefine issued;
    issued_count := 0;
    l2_in_order := in_order;
    undefine queue;
    queue_count := 0;
    undefine tracker;
    tracker_count := 0;
    undefine fill;
    fill_count := 0;
    undefine store;
    store_count := 0;
    credits := STORE_CREDITS;
    undefine pipe;
    pipe_count := 0;
    for r : Register do
      pending[r] := false;
    end;
  end;
end;

-- =============================================================================
-- Core sends an op
-- =============================================================================

-- ZERO behaves here as a reserved op does, a row-path op with no register, so
-- it is not offered separately.
ruleset kind : Kind; operands : 0..2; r : Register do
  rule "core sends op"
    queue_count < QUEUE_SIZE & tracker_count < TRACK_SIZE
    & (kind = OPA | operands < 2)
    & (kind = STORE_ROW | kind = RESERVED -> operands = 0)
  ==>
  var op : Op;
  begin
    undefine op;
    op.kind := kind;
    for s : Register do
      op.reads[s] := false;
    end;
    op.writes := false;

    -- operands 0 is an out-of-range number, 1 is register r, 2 is both (OPA)
    switch kind
    case OPA, STORE_REG:
      for s : Register do
        op.reads[s] := operands = 2 | (operands = 1 & s = r);
      end;
    case LOAD, MOVE:
      if operands = 1 then
        op.writes := true;
        op.dest := r;
      end;
    end;
    EngineReceivesOp(op);
  end;
end;

-- =============================================================================
-- L2 side
-- =============================================================================

rule "L2 sends fill beat"
  fill_count < FILL_SIZE & NextFill() < issued_count & FillAllowed(NextFill())
==>
var next : Tag;
begin
  next := NextFill();
  issued[next].fill_sent := true;
  EngineReceivesFill(next);
end;

-- a stall of l2_store_ready is this rule not firing
rule "store beat transferred"
  store_count > 0
==>
var tag : Tag;
begin
  tag := store[0];
  for i : StoreIndex do
    if i + 1 < store_count then
      store[i] := store[i + 1];
    end;
  end;
  undefine store[store_count - 1];
  store_count := store_count - 1;
  credits := credits + 1;

  L2ReceivesStore(tag);
  MarkDone(tag);
end;

-- =============================================================================
-- Scheduler
-- =============================================================================

-- A LOAD writes one edge after it starts. That edge is checked in the
-- pipeline model, so start and write are one step here.
rule "LOAD starts"
  LoadMayStart(OldestLoad())
==>
var p  : QueueIndex;
var op : Op;
begin
  p := OldestLoad();
  op := queue[p];
  RemoveFromQueue(p);

  -- the head beat is taken also for an out-of-range register
  if fill[0] != op.tag then
    error "fill beat taken by the wrong LOAD";
  end;
  for i : FillIndex do
    if i + 1 < fill_count then
      fill[i] := fill[i + 1];
    end;
  end;
  undefine fill[fill_count - 1];
  fill_count := fill_count - 1;

  MarkDone(op.tag);
end;

rule "row-path op starts"
  RowPathMayStart(OldestRowPath())
==>
var p  : QueueIndex;
var op : Op;
begin
  p := OldestRowPath();
  op := queue[p];
  RemoveFromQueue(p);

  if IsStore(op.kind) then
    credits := credits - 1;
  end;
  if op.kind = MOVE & op.writes then
    pending[op.dest] := true;
  end;
  pipe[pipe_count] := op;
  pipe_count := pipe_count + 1;
end;

-- Row-path ops leave in start order. A STORE gives its beat here, also for an
-- out-of-range register (a beat of zeros).
rule "row-path op finishes"
  pipe_count > 0
==>
var op : Op;
begin
  op := pipe[0];
  for i : PipeIndex do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;

  if IsStore(op.kind) then
    if store_count = STORE_CREDITS then
      error "store beat pushed into a full store queue";
    end;
    store[store_count] := op.tag;
    store_count := store_count + 1;
  else
    if op.kind = MOVE & op.writes then
      pending[op.dest] := false;
    end;
    MarkDone(op.tag);
  end;
end;

-- =============================================================================
-- Completion
-- =============================================================================

rule "completion sent"
  tracker_count > 0 & tracker[0].done
==>
var tag : Tag;
begin
  tag := tracker[0].tag;
  for i : Tag do
    if i + 1 < tracker_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  undefine tracker[tracker_count - 1];
  tracker_count := tracker_count - 1;

  CoreReceivesCompletion(tag);
  Renumber();
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credits match STOREs in flight"
  credits + store_count + StoresInPipe() = STORE_CREDITS;

invariant "tracker and queue follow acceptance order"
  tracker_count = issued_count
  & forall i : Tag do i < tracker_count -> tracker[i].tag = i end
  & forall i : QueueIndex do
      i + 1 < queue_count -> queue[i].tag < queue[i + 1].tag
    end;

-- From every state the engine can drain once the L2 side delivers, whatever
-- l2_store_ready did before.
liveness "engine drains"
  issued_count = 0;

-- =============================================================================
-- Cases that must be reached
-- =============================================================================

cover "tracker full of younger LOADs, older STORE waiting for a credit"
  tracker_count = TRACK_SIZE & credits = 0 & queue_count = 1
  & queue[0].tag = STORE_CREDITS & IsStore(queue[0].kind)
  & forall i : Tag do
      i > STORE_CREDITS -> (issued[i].kind = LOAD & tracker[i].done)
    end;

cover "LOAD started ahead of an older queued row-path op"
  exists i : Tag do
    i < tracker_count & issued[i].kind = LOAD & tracker[i].done
    & queue_count > 0 & queue[0].tag < i
  end;

cover "out-of-range LOAD with its beat at the fill head"
  exists i : QueueIndex do
    i < queue_count & queue[i].kind = LOAD & !queue[i].writes
    & fill_count > 0 & fill[0] = queue[i].tag
  end;

cover "out-of-range register STORE about to give its beat"
  pipe_count > 0 & pipe[0].kind = STORE_REG & NoRegister(pipe[0]);

cover "row STORE beat queued ahead of register STORE beat"
  store_count = 2 & issued[store[0]].kind = STORE_ROW
  & issued[store[1]].kind = STORE_REG;

cover "register STORE beat queued ahead of row STORE beat"
  store_count = 2 & issued[store[0]].kind = STORE_REG
  & issued[store[1]].kind = STORE_ROW;

cover "LOAD held by an older queued MOVE of its register"
  queue_count >= 2 & queue[0].kind = MOVE & queue[1].kind = LOAD
  & queue[0].writes & queue[1].writes & queue[0].dest = queue[1].dest
  & fill_count > 0;

cover "reserved op between STOREs"
  issued_count >= 3 & IsStore(issued[0].kind) & issued[1].kind = RESERVED
  & IsStore(issued[2].kind);
