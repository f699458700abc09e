-- SIZES
const
  ID_COUNT: 3;
  TILE_COUNT: 2;
  WRITE_COUNT: 5;          -- allocates issued by the draw pipeline, replays not counted
  SLOT_COUNT: 2;           -- one lane, two slots
  CANDIDATE_COUNT: 4;      -- candidates offered by the lane
  QUEUE_DEPTH: 4;

type
  Id: 0..ID_COUNT-1;
  Tile: 0..TILE_COUNT-1;
  Seq: 0..WRITE_COUNT-1;
  SeqCount: 0..WRITE_COUNT;
  Slot: 0..SLOT_COUNT-1;
  CandidateCount: 0..CANDIDATE_COUNT;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;

  -- draw pipeline view of one write
  WriteState: enum { W_UNISSUED, W_SENT, W_DOOMED, W_REFUSED, W_ACCEPTED, W_RETIRED };
  Write: record
    state: WriteState;
    id: Id;
    tile: Tile;
    accepted: boolean;     -- ghost, the tracker recorded it
  end;

  Pending: record
    valid: boolean;
    tile: Tile;
  end;

  EntryState: enum { E_FREE, E_HELD, E_GRANTED };
  Entry: record
    state: EntryState;
    tile: Tile;
  end;

  LaneSlotState: enum { L_FREE, L_OFFERED, L_GRANTED, L_WRITTEN };
  LaneSlot: record
    state: LaneSlotState;
    tile: Tile;
  end;

  -- messages
  Answer: record
    id: Id;
    busy: boolean;
  end;
  UpKind: enum { M_CANDIDATE, M_DONE };
  UpMessage: record
    kind: UpKind;
    slot: Slot;
    tile: Tile;
  end;

  AnswerQueue: record
    count: QueueCount;
    item: array [QueueIndex] of Answer;
  end;
  UpQueue: record
    count: QueueCount;
    item: array [QueueIndex] of UpMessage;
  end;
  GrantQueue: record
    count: QueueCount;
    item: array [QueueIndex] of Slot;
  end;

var
  -- DRAW PIPELINE
  writes: array [Seq] of Write;
  issued: SeqCount;

  -- TRACKER
  pending: array [Id] of Pending;
  elimination: array [Slot] of Entry;
  replay: boolean;
  refusedId: Id;

  -- LANE
  lane: array [Slot] of LaneSlot;
  offered: CandidateCount;

  -- OBSERVERS
  claimed: array [Tile] of boolean;        -- candidate taken, done not yet taken
  writebackOwed: array [Tile] of boolean;  -- mask read, write-back not yet accepted

  -- LINKS
  answers: AnswerQueue;
  upLink: UpQueue;
  grants: GrantQueue;

-- QUEUES
procedure PushAnswer(id: Id; busy: boolean);
begin
  assert answers.count < QUEUE_DEPTH "answer queue overflow";
  answers.item[answers.count].id := id;
  answers.item[answers.count].busy := busy;
  answers.count := answers.count + 1;
end;

procedure PopAnswer();
begin
  for i: QueueIndex do
    if i + 1 < answers.count then
      answers.item[i] := answers.item[i + 1];
    end;
  end;
  answers.count := answers.count - 1;
  undefine answers.item[answers.count];
end;

procedure PushUp(kind: UpKind; slot: Slot; tile: Tile);
begin
  assert upLink.count < QUEUE_DEPTH "lane link overflow";
  upLink.item[upLink.count].kind := kind;
  upLink.item[upLink.count].slot := slot;
  if kind = M_CANDIDATE then
    upLink.item[upLink.count].tile := tile;
  end;
  upLink.count := upLink.count + 1;
end;

procedure PopUp();
begin
  for i: QueueIndex do
    if i + 1 < upLink.count then
      upLink.item[i] := upLink.item[i + 1];
    end;
  end;
  upLink.count := upLink.count - 1;
  undefine upLink.item[upLink.count];
end;

procedure PushGrant(slot: Slot);
begin
  assert grants.count < QUEUE_DEPTH "grant link overflow";
  grants.item[grants.count] := slot;
  grants.count := grants.count + 1;
end;

procedure PopGrant();
begin
  for i: QueueIndex do
    if i + 1 < grants.count then
      grants.item[i] := grants.item[i + 1];
    end;
  end;
  grants.count := grants.count - 1;
  undefine grants.item[grants.count];
end;

-- TRACKER
function PendingOn(tile: Tile): boolean;
begin
  return exists i: Id do pending[i].valid & pending[i].tile = tile endexists;
end;

function EliminationOn(tile: Tile): boolean;
begin
  return exists s: Slot do elimination[s].state != E_FREE & elimination[s].tile = tile endexists;
end;

-- Transfer and compare are one step here. The pipeline model holds the
-- real latencies, in which a done clears its entry at least three cycles
-- after the last write-back beat was accepted.
procedure TrackerAllocate(seq: Seq);
var id: Id; tile: Tile; busy: boolean;
begin
  id := writes[seq].id;
  tile := writes[seq].tile;
  if pending[id].valid then
    error "allocate of an id in use";
  end;

  busy := EliminationOn(tile) | (replay & id != refusedId);

  if busy then
    if !replay then
      refusedId := id;
    end;
    replay := true;
  else
    -- ownership and order at the point of acceptance
    assert !claimed[tile] "allocate accepted on a tile under elimination";
    assert !writebackOwed[tile] "draw write ordered inside an elimination";
    for v: Seq do
      if v < seq & writes[v].tile = tile then
        assert writes[v].accepted "draw write overtakes an older write to its tile";
      end;
    end;
    replay := false;
    undefine refusedId;
    pending[id].valid := true;
    pending[id].tile := tile;
    writes[seq].accepted := true;
  end;

  PushAnswer(id, busy);
end;

procedure TrackerRetire(id: Id);
begin
  if !pending[id].valid then
    error "retire of an idle id";
  end;
  pending[id].valid := false;
  undefine pending[id].tile;
end;

-- DRAW PIPELINE
function IdFree(id: Id): boolean;
begin
  return forall v: Seq do
    !(writes[v].state != W_UNISSUED & writes[v].state != W_RETIRED & writes[v].id = id)
  endforall;
end;

function ReplayOwed(): boolean;
begin
  return exists v: Seq do writes[v].state = W_REFUSED | writes[v].state = W_DOOMED endexists;
end;

function Finished(): boolean;
begin
  return issued = WRITE_COUNT
       & offered = CANDIDATE_COUNT
       & (forall v: Seq do writes[v].state = W_RETIRED endforall)
       & (forall s: Slot do lane[s].state = L_FREE & elimination[s].state = E_FREE endforall)
       & answers.count = 0 & upLink.count = 0 & grants.count = 0;
end;

startstate
begin
  for v: Seq do
    writes[v].state := W_UNISSUED;
    undefine writes[v].id;
    undefine writes[v].tile;
    writes[v].accepted := false;
  end;
  issued := 0;
  for i: Id do
    pending[i].valid := false;
    undefine pending[i].tile;
  end;
  for s: Slot do
    elimination[s].state := E_FREE;
    undefine elimination[s].tile;
    lane[s].state := L_FREE;
    undefine lane[s].tile;
  end;
  replay := false;
  undefine refusedId;
  offered := 0;
  for t: Tile do
    claimed[t] := false;
    writebackOwed[t] := false;
  end;
  answers.count := 0;
  upLink.count := 0;
  grants.count := 0;
  undefine answers.item;
  undefine upLink.item;
  undefine grants.item;
end;

-- NEW ALLOCATE
-- The lowest free id is taken, because ids are interchangeable.
ruleset tile: Tile do
  rule "allocate new"
    issued < WRITE_COUNT & !ReplayOwed() & (exists i: Id do IdFree(i) endexists)
  ==>
  var seq: Seq; id: Id; found: boolean;
  begin
    seq := issued;
    found := false;
    for i: Id do
      if !found & IdFree(i) then
        id := i;
        found := true;
      end;
    end;
    writes[seq].id := id;
    writes[seq].tile := tile;
    writes[seq].state := W_SENT;
    issued := issued + 1;
    TrackerAllocate(seq);
  end;
end;

-- REPLAY
-- Only the oldest write that waits for replay may go, and only after the
-- answer to its previous transfer.
ruleset seq: Seq do
  rule "replay"
    writes[seq].state = W_REFUSED
    & (forall v: Seq do v >= seq | (writes[v].state != W_REFUSED & writes[v].state != W_DOOMED) endforall)
  ==>
  begin
    writes[seq].state := W_SENT;
    TrackerAllocate(seq);
  end;
end;

-- ANSWER
rule "answer"
  answers.count > 0
==>
var id: Id; busy: boolean; seq: Seq; found: boolean;
begin
  id := answers.item[0].id;
  busy := answers.item[0].busy;
  PopAnswer();

  found := false;
  for v: Seq do
    if (writes[v].state = W_SENT | writes[v].state = W_DOOMED) & writes[v].id = id then
      seq := v;
      found := true;
    end;
  end;
  if !found then
    error "answer without an outstanding allocate";
  end;

  if writes[seq].state = W_DOOMED then
    if !busy then
      error "allocate accepted while a refused allocate waits for replay";
    end;
    writes[seq].state := W_REFUSED;
  elsif busy then
    -- every later allocate still owes a busy answer
    writes[seq].state := W_REFUSED;
    for v: Seq do
      if writes[v].state = W_SENT then
        writes[v].state := W_DOOMED;
      end;
    end;
  else
    writes[seq].state := W_ACCEPTED;
  end;
end;

-- RETIRE
-- The write's data is in the color cache before its retire.
ruleset seq: Seq do
  rule "retire"
    writes[seq].state = W_ACCEPTED
  ==>
  begin
    TrackerRetire(writes[seq].id);
    writes[seq].state := W_RETIRED;
    undefine writes[seq].id;
  end;
end;

-- LANE
ruleset slot: Slot; tile: Tile do
  rule "candidate"
    offered < CANDIDATE_COUNT
    & lane[slot].state = L_FREE
    & (forall s: Slot do lane[s].state = L_FREE | lane[s].tile != tile endforall)
  ==>
  begin
    lane[slot].state := L_OFFERED;
    lane[slot].tile := tile;
    offered := offered + 1;
    PushUp(M_CANDIDATE, slot, tile);
  end;
end;

rule "grant received"
  grants.count > 0
==>
var slot: Slot; tile: Tile;
begin
  slot := grants.item[0];
  PopGrant();
  if lane[slot].state != L_OFFERED then
    error "grant for a slot that has no candidate";
  end;
  lane[slot].state := L_GRANTED;

  -- fragment-mask read
  tile := lane[slot].tile;
  for v: Seq do
    if writes[v].state = W_ACCEPTED & writes[v].tile = tile then
      error "elimination reads a tile with an earlier draw write in flight";
    end;
  end;
  writebackOwed[tile] := true;
end;

ruleset slot: Slot do
  rule "write-back accepted"
    lane[slot].state = L_GRANTED
  ==>
  begin
    lane[slot].state := L_WRITTEN;
    writebackOwed[lane[slot].tile] := false;
  end;

  rule "done"
    lane[slot].state = L_WRITTEN
  ==>
  begin
    lane[slot].state := L_FREE;
    undefine lane[slot].tile;
    PushUp(M_DONE, slot, 0);
  end;
end;

-- TRACKER, LANE SIDE
rule "tracker takes lane message"
  upLink.count > 0
==>
var message: UpMessage;
begin
  message := upLink.item[0];
  PopUp();
  if message.kind = M_CANDIDATE then
    if elimination[message.slot].state != E_FREE then
      error "candidate for an occupied slot";
    end;
    elimination[message.slot].tile := message.tile;
    claimed[message.tile] := true;
    if PendingOn(message.tile) then
      elimination[message.slot].state := E_HELD;
    else
      elimination[message.slot].state := E_GRANTED;
      PushGrant(message.slot);
    end;
  else
    if elimination[message.slot].state != E_GRANTED then
      error "done for a slot that is not granted";
    end;
    claimed[elimination[message.slot].tile] := false;
    elimination[message.slot].state := E_FREE;
    undefine elimination[message.slot].tile;
  end;
end;

ruleset slot: Slot do
  rule "tracker grants"
    elimination[slot].state = E_HELD & !PendingOn(elimination[slot].tile)
  ==>
  begin
    elimination[slot].state := E_GRANTED;
    PushGrant(slot);
  end;
end;

rule "finished"
  Finished()
==>
begin
end;

-- OWNERSHIP
invariant "granted tile has no pending draw write"
  forall s: Slot do
    elimination[s].state = E_GRANTED -> !PendingOn(elimination[s].tile)
  endforall;

invariant "lane holds a tile only under a granted entry"
  forall s: Slot do
    (lane[s].state = L_GRANTED | lane[s].state = L_WRITTEN)
      -> (elimination[s].state = E_GRANTED & elimination[s].tile = lane[s].tile)
  endforall;

invariant "accepted writes are recorded"
  forall v: Seq do
    writes[v].state = W_ACCEPTED
      -> (pending[writes[v].id].valid & pending[writes[v].id].tile = writes[v].tile)
  endforall;

-- NO STUCK STATE
invariant "replay waits on a write the draw pipeline still holds"
  replay -> exists v: Seq do
    (writes[v].state = W_SENT | writes[v].state = W_DOOMED | writes[v].state = W_REFUSED)
    & writes[v].id = refusedId
  endexists;

-- DEADLOCK
liveness "every write retires and every candidate finishes"
  Finished();
