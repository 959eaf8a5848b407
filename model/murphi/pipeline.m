-- =============================================================================
-- pipeline.m  Row pipeline, scheduler and hazards, cycle by cycle
-- =============================================================================

-- One rule firing is one clock edge. Ops are numbered by age among the
-- outstanding ops, 0 being the oldest. A data value is the number of the op
-- that wrote it plus one, and 0 stands for reset or a completed op, so a stale
-- read shows up as the wrong writer. Tiles are cut to four rows, one per bank,
-- and the second tile stands for the other row of each bank.

const
  ROWS          : 4;
  TILES         : 2;
  NREG          : 2;
  WINDOW        : 3;
  QUEUE_SIZE    : 2;
  FILL_SIZE     : 2;
  STORE_CREDITS : 2;

type
  Index      : 0..WINDOW-1;
  Count      : 0..WINDOW;
  Value      : 0..WINDOW;
  Row        : 0..ROWS-1;
  RowCount   : 0..ROWS;
  Tile       : scalarset(TILES);
  Register   : scalarset(NREG);
  FillIndex  : 0..FILL_SIZE-1;
  FillCount  : 0..FILL_SIZE;
  StoreIndex : 0..STORE_CREDITS-1;
  StoreCount : 0..STORE_CREDITS;

  Kind  : enum {OPA, ZERO, LOAD, STORE_ROW, STORE_REG, MOVE};
  Phase : enum {QUEUED, RUNNING, DONE};
  Beat  : enum {NO_BEAT, BEAT_PUSHED, BEAT_SENT};

  -- ra is the A register of an OPA, the destination of a LOAD or MOVE and the
  -- source of a register STORE. Progress fields are kept only where the kind
  -- uses them.
  Op : record
    kind      : Kind;
    tile      : Tile;
    row       : Row;
    ra        : Register;
    rb        : Register;
    phase     : Phase;
    reads_a   : RowCount;
    read_b    : boolean;
    rows_read : RowCount;
    beat      : Beat;
    fill_sent : boolean;
  end;

  Slot : record
    valid : boolean;
    op    : Index;
    row   : Row;
    first : boolean;
    fwd   : boolean;
    value : Value;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  window       : array [Index] of Op;
  window_count : Count;

  -- row pipeline, one slot per stage after S
  r_slot : Slot;
  m_slot : Slot;
  d_slot : Slot;
  a_slot : Slot;
  w_slot : Slot;

  -- row sequencer of a started OPA or ZERO
  seq_valid : boolean;
  seq_op    : Index;
  seq_row   : Row;

  -- LOAD started at the last edge, writing at the next
  load_valid : boolean;
  load_op    : Index;

  pending : array [Register] of boolean;
  credits : StoreCount;
  b_held  : Value;

  fill        : array [FillIndex] of Value;
  fill_count  : FillCount;
  store       : array [StoreIndex] of Index;
  store_count : StoreCount;

  operand : array [Register] of Value;
  bank    : array [Row] of array [Tile] of Value;

-- =============================================================================
-- Op properties
-- =============================================================================

function WritesBank(kind : Kind) : boolean;
begin
  return kind = OPA | kind = ZERO;
end;

function ReadsBank(kind : Kind) : boolean;
begin
  return kind = OPA | kind = STORE_ROW | kind = MOVE;
end;

function IsStore(kind : Kind) : boolean;
begin
  return kind = STORE_ROW | kind = STORE_REG;
end;

function RowPath(kind : Kind) : boolean;
begin
  return kind != LOAD;
end;

function ReadsRegister(op : Op; r : Register) : boolean;
begin
  switch op.kind
  case OPA:
    return op.ra = r | op.rb = r;
  case STORE_REG:
    return op.ra = r;
  else
    return false;
  end;
end;

function WritesRegister(op : Op; r : Register) : boolean;
begin
  return (op.kind = LOAD | op.kind = MOVE) & op.ra = r;
end;

function UsesRegister(op : Op; r : Register) : boolean;
begin
  return ReadsRegister(op, r) | WritesRegister(op, r);
end;

function QueuedCount() : Count;
var count : Count;
begin
  count := 0;
  for i : Index do
    if i < window_count & window[i].phase = QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- =============================================================================
-- Reference values in acceptance order
-- =============================================================================

function ExpectedRow(i : Index; t : Tile) : Value;
var v : Value;
begin
  v := 0;
  for j : Index do
    if j < i & WritesBank(window[j].kind) & window[j].tile = t then
      v := j + 1;
    end;
  end;
  return v;
end;

function ExpectedRegister(i : Index; r : Register) : Value;
var v : Value;
begin
  v := 0;
  for j : Index do
    if j < i & WritesRegister(window[j], r) then
      v := j + 1;
    end;
  end;
  return v;
end;

function RowReadOpen(j : Index; t : Tile; row : Row) : boolean;
begin
  if !ReadsBank(window[j].kind) | window[j].tile != t then
    return false;
  end;
  if window[j].kind = OPA then
    return window[j].rows_read <= row;
  end;
  return window[j].row = row & window[j].rows_read = 0;
end;

function RegisterReadOpen(j : Index; r : Register) : boolean;
begin
  switch window[j].kind
  case OPA:
    return (window[j].ra = r & window[j].reads_a < ROWS)
         | (window[j].rb = r & !window[j].read_b);
  case STORE_REG:
    return window[j].ra = r & window[j].reads_a = 0;
  else
    return false;
  end;
end;

-- =============================================================================
-- Scheduler decisions, made in the S stage from registered state
-- =============================================================================

function OldestQueuedRowPath() : Count;
begin
  for i : Index do
    if i < window_count & window[i].phase = QUEUED & RowPath(window[i].kind) then
      return i;
    end;
  end;
  return window_count;
end;

function OldestQueuedLoad() : Count;
begin
  for i : Index do
    if i < window_count & window[i].phase = QUEUED & window[i].kind = LOAD then
      return i;
    end;
  end;
  return window_count;
end;

function QueuedLoadBefore(p : Count; r : Register) : boolean;
begin
  for j : Index do
    if j < p & window[j].phase = QUEUED & WritesRegister(window[j], r) then
      return true;
    end;
  end;
  return false;
end;

function QueuedRowPathBefore(p : Count; r : Register) : boolean;
begin
  for j : Index do
    if j < p & window[j].phase = QUEUED & RowPath(window[j].kind)
       & UsesRegister(window[j], r) then
      return true;
    end;
  end;
  return false;
end;

-- Register hazards and the store credit, checked on the first row. A MOVE
-- waits for older writes of its register as a LOAD does, because one pending
-- bit cannot track two writes in flight.
function MayStart(p : Index) : boolean;
var op : Op;
begin
  op := window[p];
  for r : Register do
    if UsesRegister(op, r) & (pending[r] | QueuedLoadBefore(p, r)) then
      return false;
    end;
  end;
  if IsStore(op.kind) & credits = 0 then
    return false;
  end;
  return true;
end;

-- candidate row: the sequencer's next row, else the first row of the oldest
-- queued row-path op when it may start
function HasCandidate() : boolean;
var p : Count;
begin
  if seq_valid then
    return true;
  end;
  p := OldestQueuedRowPath();
  return p < window_count & MayStart(p);
end;

function CandidateOp() : Index;
begin
  if seq_valid then
    return seq_op;
  end;
  return OldestQueuedRowPath();
end;

function CandidateRow() : Row;
var op : Op;
begin
  if seq_valid then
    return seq_row;
  end;
  op := window[OldestQueuedRowPath()];
  if op.kind = STORE_ROW | op.kind = MOVE then
    return op.row;
  end;
  return 0;
end;

-- bank conflict: the row picked two edges ago writes its bank at the edge
-- where the candidate would read
function Conflict() : boolean;
var kind : Kind;
begin
  if !HasCandidate() then
    return false;
  end;
  kind := window[CandidateOp()].kind;
  return ReadsBank(kind) & m_slot.valid & WritesBank(window[m_slot.op].kind)
         & m_slot.row = CandidateRow();
end;

-- forwarding: the row picked one edge ago is in the W register during the
-- candidate's A stage
function Forward() : boolean;
var op : Op;
begin
  op := window[CandidateOp()];
  return ReadsBank(op.kind) & r_slot.valid & WritesBank(window[r_slot.op].kind)
         & window[r_slot.op].tile = op.tile & r_slot.row = CandidateRow();
end;

-- A LOAD registered at edge L writes at L + 1, so a read of its register in
-- the cycle before L + 1 is still safe. Reads that are later: the rows of an
-- OPA after the one picked at L (A), and a register STORE picked at L - 1 or
-- L - 2. Rule 1 never holds a row after the first, so the sequencer row is
-- picked at L.
function ReaderBusy(r : Register) : boolean;
begin
  if seq_valid & window[seq_op].kind = OPA & window[seq_op].ra = r & seq_row < ROWS - 1 then
    return true;
  end;
  if r_slot.valid & window[r_slot.op].kind = STORE_REG & window[r_slot.op].ra = r then
    return true;
  end;
  if m_slot.valid & window[m_slot.op].kind = STORE_REG & window[m_slot.op].ra = r then
    return true;
  end;
  return false;
end;

-- The fill head is popped one edge after its LOAD starts. A LOAD started at
-- the last edge still owns the head, so the next LOAD needs a second beat.
function LoadMayStart(p : Count) : boolean;
var r : Register;
begin
  if p >= window_count | fill_count = 0 | (load_valid & fill_count = 1) then
    return false;
  end;
  r := window[p].ra;
  return !ReaderBusy(r) & !pending[r] & !QueuedRowPathBefore(p, r);
end;

-- =============================================================================
-- Renumbering after a completion
-- =============================================================================

function Older(v : Value) : Value;
begin
  if v = 0 then
    return 0;
  end;
  return v - 1;
end;

procedure RenumberSlot(var slot : Slot);
begin
  if slot.valid then
    if slot.op = 0 then
      error "op completed with a row still in the pipeline";
    end;
    slot.op := slot.op - 1;
    if !isundefined(slot.value) then
      slot.value := Older(slot.value);
    end;
  end;
end;

procedure Retire();
var head : Op;
begin
  head := window[0];
  if IsStore(head.kind) & head.beat != BEAT_SENT then
    error "STORE completed before its beat was transferred";
  end;

  for i : Index do
    if i + 1 < window_count then
      window[i] := window[i + 1];
    end;
  end;
  undefine window[window_count - 1];
  window_count := window_count - 1;

  RenumberSlot(r_slot);
  RenumberSlot(m_slot);
  RenumberSlot(d_slot);
  RenumberSlot(a_slot);
  RenumberSlot(w_slot);

  if seq_valid then
    if seq_op = 0 then
      error "op completed with rows still to pick";
    end;
    seq_op := seq_op - 1;
  end;
  if load_valid then
    if load_op = 0 then
      error "LOAD completed before its register write";
    end;
    load_op := load_op - 1;
  end;
  for i : FillIndex do
    if i < fill_count then
      if fill[i] = 1 then
        error "LOAD completed while its fill beat is still buffered";
      end;
      fill[i] := Older(fill[i]);
    end;
  end;
  for i : StoreIndex do
    if i < store_count then
      if store[i] = 0 then
        error "STORE completed while its beat is still queued";
      end;
      store[i] := store[i] - 1;
    end;
  end;

  if !isundefined(b_held) then
    b_held := Older(b_held);
  end;
  for r : Register do
    operand[r] := Older(operand[r]);
  end;
  for row : Row do
    for t : Tile do
      bank[row][t] := Older(bank[row][t]);
    end;
  end;
end;

-- =============================================================================
-- Register file and bank writes with their ordering checks
-- =============================================================================

procedure WriteRegister(i : Index; r : Register; v : Value);
begin
  if operand[r] != ExpectedRegister(i, r) then
    error "operand register write out of order with an older write";
  end;
  for j : Index do
    if j < i & RegisterReadOpen(j, r) then
      error "operand register written before an older read";
    end;
  end;
  operand[r] := v;
  pending[r] := false;
end;

procedure ReadRegister(i : Index; r : Register);
begin
  if operand[r] != ExpectedRegister(i, r) then
    error "operand register read does not see the latest older write";
  end;
end;

-- =============================================================================
-- One clock edge
-- =============================================================================

procedure Edge(arrive : boolean; new_op : Op; fill_in : boolean; ready_in : boolean);
var
  retire      : boolean;
  picking     : boolean;
  pick        : Slot;
  pick_first  : boolean;
  load_start  : boolean;
  load_p      : Index;
  base        : Value;
  next_w      : Slot;
  next_a      : Slot;
  op          : Op;
  moved       : boolean;
  moved_reg   : Register;
  next_fill   : Count;
  oldest      : Count;
begin
  -- S stage decisions from registered state
  retire := window_count > 0 & window[0].phase = DONE;

  undefine pick;
  pick.valid := false;
  pick_first := false;
  picking := HasCandidate() & !Conflict();
  if picking then
    pick.valid := true;
    pick.op := CandidateOp();
    pick_first := !seq_valid;
    if window[pick.op].kind != STORE_REG then
      pick.row := CandidateRow();
    end;
    pick.first := pick_first & window[pick.op].kind = OPA;
    pick.fwd := Forward();
  end;

  load_p := 0;
  load_start := LoadMayStart(OldestQueuedLoad());
  if load_start then
    load_p := OldestQueuedLoad();
  end;

  -- M stage uses the B operand held since the first row, before
  -- the next OPA replaces it at this edge
  if m_slot.valid & window[m_slot.op].kind = OPA then
    if b_held != ExpectedRegister(m_slot.op, window[m_slot.op].rb) then
      error "held B operand is not the one of this OPA";
    end;
  end;

  -- R stage reads: A group every OPA row, B on the first row
  if r_slot.valid & window[r_slot.op].kind = OPA then
    op := window[r_slot.op];
    ReadRegister(r_slot.op, op.ra);
    window[r_slot.op].reads_a := op.reads_a + 1;
    if r_slot.first then
      ReadRegister(r_slot.op, op.rb);
      window[r_slot.op].read_b := true;
      b_held := operand[op.rb];
    end;
  end;

  -- D stage: bank read at this edge, A stage: base and W register
  undefine next_a;
  next_a.valid := false;
  if d_slot.valid then
    next_a := d_slot;
    if ReadsBank(window[d_slot.op].kind) then
      if w_slot.valid & WritesBank(window[w_slot.op].kind) & w_slot.row = d_slot.row then
        error "bank read and write at one edge";
      end;
      next_a.value := bank[d_slot.row][window[d_slot.op].tile];
    end;
  end;

  undefine next_w;
  next_w.valid := false;
  if a_slot.valid then
    next_w := a_slot;
    op := window[a_slot.op];
    if ReadsBank(op.kind) then
      if a_slot.fwd then
        base := w_slot.value;
      else
        base := a_slot.value;
      end;
      if base != ExpectedRow(a_slot.op, op.tile) then
        error "bank row read does not see the latest older write";
      end;
      window[a_slot.op].rows_read := op.rows_read + 1;
    end;

    switch op.kind
    case OPA, ZERO:
      next_w.value := a_slot.op + 1;
    case STORE_ROW, MOVE:
      next_w.value := base;
    case STORE_REG:
      ReadRegister(a_slot.op, op.ra);
      window[a_slot.op].reads_a := 1;
      next_w.value := operand[op.ra];
    end;

    -- store beats enter the queue here in acceptance order
    if IsStore(op.kind) then
      for j : Index do
        if j < a_slot.op & IsStore(window[j].kind) & window[j].beat = NO_BEAT then
          error "store beat pushed ahead of an older STORE";
        end;
      end;
      window[a_slot.op].beat := BEAT_PUSHED;
    end;
  end;

  -- W stage: bank write or MOVE register write
  moved := false;
  if w_slot.valid then
    op := window[w_slot.op];
    if WritesBank(op.kind) then
      if bank[w_slot.row][op.tile] != ExpectedRow(w_slot.op, op.tile) then
        error "bank row write out of order with an older write";
      end;
      for j : Index do
        if j < w_slot.op & RowReadOpen(j, op.tile, w_slot.row) then
          error "bank row written before an older read";
        end;
      end;
      bank[w_slot.row][op.tile] := w_slot.value;
      if w_slot.row = ROWS - 1 then
        window[w_slot.op].phase := DONE;
      end;
    end;
    if op.kind = MOVE then
      WriteRegister(w_slot.op, op.ra, w_slot.op + 1);
      window[w_slot.op].phase := DONE;
      moved := true;
      moved_reg := op.ra;
    end;
  end;

  -- LOAD write from the fill head
  if load_valid then
    op := window[load_op];
    if fill_count = 0 then
      error "LOAD writes with no fill beat buffered";
    end;
    if fill[0] != load_op + 1 then
      error "fill beat taken by the wrong LOAD";
    end;
    if moved & moved_reg = op.ra then
      error "fill and move write one register at one edge";
    end;
    WriteRegister(load_op, op.ra, fill[0]);
    window[load_op].phase := DONE;
    for i : FillIndex do
      if i + 1 < fill_count then
        fill[i] := fill[i + 1];
      end;
    end;
    undefine fill[fill_count - 1];
    fill_count := fill_count - 1;
  end;

  -- L2 store port
  if ready_in then
    oldest := window_count;
    for j : Index do
      if oldest = window_count & j < window_count & IsStore(window[j].kind)
         & window[j].beat != BEAT_SENT then
        oldest := j;
      end;
    end;
    if store[0] != oldest then
      error "store beat transferred out of STORE order";
    end;
    window[store[0]].beat := BEAT_SENT;
    window[store[0]].phase := DONE;
    for i : StoreIndex do
      if i + 1 < store_count then
        store[i] := store[i + 1];
      end;
    end;
    undefine store[store_count - 1];
    store_count := store_count - 1;
    credits := credits + 1;
  end;
  if next_w.valid & IsStore(window[next_w.op].kind) then
    if store_count = STORE_CREDITS then
      error "store beat pushed into a full store queue";
    end;
    store[store_count] := next_w.op;
    store_count := store_count + 1;
  end;

  -- L2 fill port, the beat for the oldest accepted LOAD without one
  if fill_in then
    next_fill := window_count;
    for j : Index do
      if next_fill = window_count & j < window_count & window[j].kind = LOAD
         & !window[j].fill_sent then
        next_fill := j;
      end;
    end;
    window[next_fill].fill_sent := true;
    fill[fill_count] := next_fill + 1;
    fill_count := fill_count + 1;
  end;

  -- pipeline advance
  w_slot := next_w;
  a_slot := next_a;
  d_slot := m_slot;
  m_slot := r_slot;
  r_slot := pick;
  if !(r_slot.valid & window[r_slot.op].kind = OPA)
     & !(m_slot.valid & window[m_slot.op].kind = OPA) then
    undefine b_held;
  end;
  if w_slot.valid & !WritesBank(window[w_slot.op].kind) & window[w_slot.op].kind != MOVE then
    undefine w_slot.value;
  end;
  if a_slot.valid & !ReadsBank(window[a_slot.op].kind) then
    undefine a_slot.value;
  end;

  -- row pick
  if picking then
    op := window[pick.op];
    if pick_first then
      window[pick.op].phase := RUNNING;
      if IsStore(op.kind) then
        credits := credits - 1;
      end;
      if op.kind = MOVE then
        pending[op.ra] := true;
      end;
    end;
    if WritesBank(op.kind) & pick.row < ROWS - 1 then
      seq_valid := true;
      seq_op := pick.op;
      seq_row := pick.row + 1;
    else
      seq_valid := false;
      undefine seq_op;
      undefine seq_row;
    end;
  end;

  -- LOAD start
  if load_start then
    load_valid := true;
    load_op := load_p;
    window[load_p].phase := RUNNING;
    pending[window[load_p].ra] := true;
  else
    load_valid := false;
    undefine load_op;
  end;

  -- op accepted, with its tracker entry
  if arrive then
    window[window_count] := new_op;
    window_count := window_count + 1;
  end;

  -- completion of the oldest op
  if retire then
    Retire();
  end;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "reset"
begin
  undefine window;
  window_count := 0;
  undefine r_slot;
  r_slot.valid := false;
  undefine m_slot;
  m_slot.valid := false;
  undefine d_slot;
  d_slot.valid := false;
  undefine a_slot;
  a_slot.valid := false;
  undefine w_slot;
  w_slot.valid := false;
  seq_valid := false;
  undefine seq_op;
  undefine seq_row;
  load_valid := false;
  undefine load_op;
  for r : Register do
    pending[r] := false;
    operand[r] := 0;
  end;
  credits := STORE_CREDITS;
  undefine b_held;
  undefine fill;
  fill_count := 0;
  undefine store;
  store_count := 0;
  for row : Row do
    for t : Tile do
      bank[row][t] := 0;
    end;
  end;
end;

-- =============================================================================
-- Clock edges with their inputs
-- =============================================================================

function OpReady() : boolean;
begin
  return QueuedCount() < QUEUE_SIZE & window_count < WINDOW;
end;

-- a beat can be offered only when the L2 side owes one and l2_fill_ready is
-- high, l2_store_ready matters only when a beat is valid
function FillOffer(fill_in : boolean) : boolean;
begin
  return !fill_in
         | (fill_count < FILL_SIZE
            & exists j : Index do
                j < window_count & window[j].kind = LOAD & !window[j].fill_sent
              end);
end;

function ReadyOffer(ready_in : boolean) : boolean;
begin
  return !ready_in | store_count > 0;
end;

function NewOp(kind : Kind) : Op;
var op : Op;
begin
  undefine op;
  op.kind := kind;
  op.phase := QUEUED;
  switch kind
  case OPA:
    op.reads_a := 0;
    op.read_b := false;
    op.rows_read := 0;
  case STORE_ROW, MOVE:
    op.rows_read := 0;
  case STORE_REG:
    op.reads_a := 0;
  case LOAD:
    op.fill_sent := false;
  end;
  if IsStore(kind) then
    op.beat := NO_BEAT;
  end;
  return op;
end;

ruleset fill_in : boolean; ready_in : boolean do

  rule "edge"
    FillOffer(fill_in) & ReadyOffer(ready_in)
  ==>
  var op : Op;
  begin
    undefine op;
    Edge(false, op, fill_in, ready_in);
  end;

  ruleset t : Tile; ra : Register; rb : Register do
    rule "edge, OPA accepted"
      OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
    ==>
    var op : Op;
    begin
      op := NewOp(OPA);
      op.tile := t;
      op.ra := ra;
      op.rb := rb;
      Edge(true, op, fill_in, ready_in);
    end;
  end;

  ruleset t : Tile do
    rule "edge, ZERO accepted"
      OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
    ==>
    var op : Op;
    begin
      op := NewOp(ZERO);
      op.tile := t;
      Edge(true, op, fill_in, ready_in);
    end;
  end;

  ruleset ra : Register do
    rule "edge, LOAD accepted"
      OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
    ==>
    var op : Op;
    begin
      op := NewOp(LOAD);
      op.ra := ra;
      Edge(true, op, fill_in, ready_in);
    end;

    rule "edge, register STORE accepted"
      OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
    ==>
    var op : Op;
    begin
      op := NewOp(STORE_REG);
      op.ra := ra;
      Edge(true, op, fill_in, ready_in);
    end;
  end;

  ruleset t : Tile; row : Row do
    rule "edge, row STORE accepted"
      OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
    ==>
    var op : Op;
    begin
      op := NewOp(STORE_ROW);
      op.tile := t;
      op.row := row;
      Edge(true, op, fill_in, ready_in);
    end;

    ruleset ra : Register do
      rule "edge, MOVE accepted"
        OpReady() & FillOffer(fill_in) & ReadyOffer(ready_in)
      ==>
      var op : Op;
      begin
        op := NewOp(MOVE);
        op.tile := t;
        op.row := row;
        op.ra := ra;
        Edge(true, op, fill_in, ready_in);
      end;
    end;
  end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "pending bit set exactly while a write is in flight"
  forall r : Register do
    pending[r] = ((load_valid & window[load_op].ra = r)
                  | exists j : Index do
                      j < window_count & window[j].kind = MOVE & window[j].ra = r
                      & window[j].phase = RUNNING
                    end)
  end;

invariant "bank conflict only ahead of the first row of an op"
  !(seq_valid & Conflict());

liveness "every accepted op completes"
  window_count = 0;

-- =============================================================================
-- Cases that must be reached
-- =============================================================================

cover "row read takes the W register"
  a_slot.valid & a_slot.fwd;

cover "bank conflict holds a row"
  Conflict();

cover "back-to-back OPA into one tile"
  r_slot.valid & r_slot.first & m_slot.valid & window[m_slot.op].kind = OPA
  & m_slot.row = ROWS - 1 & window[m_slot.op].tile = window[r_slot.op].tile;

cover "MOVE r running, LOAD r with its beat buffered, OPA reading r queued"
  window_count = 3 & window[0].kind = MOVE & window[0].phase = RUNNING
  & window[1].kind = LOAD & window[1].ra = window[0].ra & window[1].phase = QUEUED
  & fill_count > 0 & fill[0] = 2
  & window[2].kind = OPA & (window[2].ra = window[0].ra | window[2].rb = window[0].ra);

cover "LOAD held while an older OPA still reads its register as A"
  seq_valid & window[seq_op].kind = OPA & fill_count > 0
  & exists j : Index do
      j < window_count & window[j].kind = LOAD & window[j].phase = QUEUED
      & window[j].ra = window[seq_op].ra
    end;

cover "STORE held for a store credit"
  !seq_valid & OldestQueuedRowPath() < window_count
  & IsStore(window[OldestQueuedRowPath()].kind) & credits = 0;

cover "row STORE beat queued ahead of register STORE beat"
  store_count = 2 & window[store[0]].kind = STORE_ROW & window[store[1]].kind = STORE_REG;

cover "register STORE beat queued ahead of row STORE beat"
  store_count = 2 & window[store[0]].kind = STORE_REG & window[store[1]].kind = STORE_ROW;

cover "two LOADs started back to back"
  load_valid & OldestQueuedLoad() < window_count & fill_count > 0;
