-- SIZES
const
  ID_COUNT: 3;             -- TRACKER_ENTRIES
  TILE_COUNT: 2;
  WRITE_COUNT: 3;          -- allocates issued by the draw pipeline, replays not counted
  SLOT_COUNT: 2;           -- one lane, two slots
  CANDIDATE_COUNT: 2;      -- candidates offered by the lane
  FAULT_COUNT: 0;          -- erroneous pw transfers per run

  -- grant reaches the lane input register at most this many cycles after
  -- the first cycle in which its entry had no blocking write
  RETIRE_GRANT_LIMIT: 3;   -- 5 cycles after the retire transfer
  ARRIVAL_GRANT_LIMIT: 4;  -- 5 cycles after the candidate transfer into the tracker

type
  Id: 0..ID_COUNT-1;
  WireId: 0..ID_COUNT;     -- ID_COUNT is out of range
  Tile: 0..TILE_COUNT-1;
  Seq: 0..WRITE_COUNT-1;
  SeqCount: 0..WRITE_COUNT;
  Slot: 0..SLOT_COUNT-1;
  CandidateCount: 0..CANDIDATE_COUNT;
  FaultCount: 0..FAULT_COUNT;
  Lag: 0..7;

  -- pw action of one cycle: idle, new allocate to tile 0 or 1, replay,
  -- retire of id 0 to 2, allocate out of range, allocate of an id in use,
  -- retire of an idle id
  PwAction: 0..9;
  -- lane candidate of one cycle: none, or slot and tile
  CandidateAction: 0..SLOT_COUNT*TILE_COUNT;
  -- lane finish of one cycle: none, or slot + 1
  SlotAction: 0..SLOT_COUNT;

  WriteState: enum { W_UNISSUED, W_SENT, W_DOOMED, W_REFUSED, W_ACCEPTED, W_RETIRED };
  Write: record
    state: WriteState;
    id: Id;
    tile: Tile;
    accepted: boolean;     -- ghost, recorded by the tracker
  end;

  PwRegister: record
    valid: boolean;
    allocate: boolean;
    id: WireId;
    tile: Tile;
    seq: Seq;              -- ghost, draw write carried, undefined for a faulty transfer
    writebackOpen: boolean; -- ghost, an elimination of the tile owed its write-back at transfer
  end;

  AnswerRegister: record
    valid: boolean;
    busy: boolean;
    seq: Seq;              -- ghost
  end;

  Pending: record
    valid: boolean;
    tile: Tile;
  end;

  EntryState: enum { E_FREE, E_HELD, E_GRANTED };
  Entry: record
    state: EntryState;
    tile: Tile;
    lag: Lag;              -- ghost, cycles since unblocked until the grant reaches the lane
    limit: Lag;            -- ghost
  end;

  SlotMessage: record
    valid: boolean;
    slot: Slot;
  end;

  CandidateMessage: record
    valid: boolean;
    slot: Slot;
    tile: Tile;
  end;

  LaneSlotState: enum { L_FREE, L_OFFERED, L_GRANTED };
  LaneSlot: record
    state: LaneSlotState;
    tile: Tile;
  end;

var
  -- DRAW PIPELINE
  writes: array [Seq] of Write;
  issued: SeqCount;
  faults: FaultCount;

  -- TRACKER
  pwIn: PwRegister;
  answer: AnswerRegister;
  pending: array [Id] of Pending;
  elimination: array [Slot] of Entry;
  replay: boolean;
  refusedId: Id;
  stickyError: boolean;
  candidateIn: CandidateMessage;
  doneIn: SlotMessage;
  grantOut: SlotMessage;
  grantWait: SlotMessage;

  -- TOP REGISTERS
  candidateTop: CandidateMessage;
  doneTop: SlotMessage;
  grantTop: SlotMessage;

  -- LANE
  lane: array [Slot] of LaneSlot;
  offered: CandidateCount;
  candidateOut: CandidateMessage;
  doneOut: SlotMessage;
  grantIn: SlotMessage;

  -- OBSERVERS
  claimed: array [Tile] of boolean;        -- candidate taken, done not yet taken
  writebackOpen: array [Tile] of boolean;  -- candidate taken, write-back not yet accepted
  cleared: Pending;                        -- pending entry cleared in the previous cycle
  faultSeen: boolean;

-- FUNCTIONS
procedure ClearCandidate(var message: CandidateMessage);
begin
  message.valid := false;
  undefine message.slot;
  undefine message.tile;
end;

procedure ClearSlot(var message: SlotMessage);
begin
  message.valid := false;
  undefine message.slot;
end;

procedure SetSlot(var message: SlotMessage; slot: Slot);
begin
  message.valid := true;
  message.slot := slot;
end;

function PendingOn(tile: Tile): boolean;
begin
  return exists i: Id do pending[i].valid & pending[i].tile = tile endexists;
end;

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

function LowestFreeId(): Id;
begin
  for i: Id do
    if IdFree(i) then
      return i;
    end;
  end;
  error "no free id";
end;

-- oldest write that waits for replay, once its previous answer is back
function ReplaySeq(): SeqCount;
begin
  for v: Seq do
    if writes[v].state = W_DOOMED then
      return WRITE_COUNT;
    end;
    if writes[v].state = W_REFUSED then
      return v;
    end;
  end;
  return WRITE_COUNT;
end;

function AcceptedSeqWithId(id: Id): SeqCount;
begin
  for v: Seq do
    if writes[v].state = W_ACCEPTED & writes[v].id = id then
      return v;
    end;
  end;
  return WRITE_COUNT;
end;

function Quiet(): boolean;
begin
  return !pwIn.valid & !answer.valid
       & !candidateOut.valid & !candidateTop.valid & !candidateIn.valid
       & !doneOut.valid & !doneTop.valid & !doneIn.valid
       & !grantOut.valid & !grantTop.valid & !grantIn.valid & !grantWait.valid;
end;

function Finished(): boolean;
begin
  return issued = WRITE_COUNT
       & offered = CANDIDATE_COUNT
       & (forall v: Seq do writes[v].state = W_RETIRED endforall)
       & (forall s: Slot do lane[s].state = L_FREE & elimination[s].state = E_FREE endforall)
       & !replay
       & Quiet();
end;

-- Guard of one pw action, from the state at the start of the cycle. A new
-- allocate may still go out in the cycle in which a busy answer arrives,
-- as a draw pipeline with a registered answer port would do.
function PwAllowed(action: PwAction): boolean;
begin
  switch action
  case 0:
    return true;
  case 1, 2:
    return issued < WRITE_COUNT & !ReplayOwed() & (exists i: Id do IdFree(i) endexists);
  case 3:
    -- a busy answer of this cycle may be acted on at once
    return ReplaySeq() < WRITE_COUNT | (answer.valid & answer.busy);
  case 4, 5, 6:
    return AcceptedSeqWithId(action - 4) < WRITE_COUNT;
  case 7:
    return faults < FAULT_COUNT;
  case 8:
    return faults < FAULT_COUNT & (exists v: Seq do writes[v].state = W_ACCEPTED endexists);
  case 9:
    return faults < FAULT_COUNT & (exists i: Id do IdFree(i) endexists);
  else
    return false;
  end;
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
  faults := 0;

  pwIn.valid := false;
  undefine pwIn.allocate;
  undefine pwIn.id;
  undefine pwIn.tile;
  undefine pwIn.seq;
  undefine pwIn.writebackOpen;
  answer.valid := false;
  undefine answer.busy;
  undefine answer.seq;
  for i: Id do
    pending[i].valid := false;
    undefine pending[i].tile;
  end;
  for s: Slot do
    elimination[s].state := E_FREE;
    undefine elimination[s].tile;
    undefine elimination[s].lag;
    undefine elimination[s].limit;
    lane[s].state := L_FREE;
    undefine lane[s].tile;
  end;
  replay := false;
  undefine refusedId;
  stickyError := false;
  ClearCandidate(candidateIn);
  ClearCandidate(candidateTop);
  ClearCandidate(candidateOut);
  ClearSlot(doneIn);
  ClearSlot(doneTop);
  ClearSlot(doneOut);
  ClearSlot(grantOut);
  ClearSlot(grantWait);
  ClearSlot(grantTop);
  ClearSlot(grantIn);
  offered := 0;
  for t: Tile do
    claimed[t] := false;
    writebackOpen[t] := false;
  end;
  cleared.valid := false;
  undefine cleared.tile;
  faultSeen := false;
end;

-- A lane finish is the acceptance of the tile's last write-back beats and
-- the done, in one cycle. A later done only clears the entry later.
ruleset pw: PwAction; candidate: CandidateAction; done: SlotAction do
rule "cycle"
  PwAllowed(pw)
  & (done = 0 | lane[done - 1].state = L_GRANTED)
  -- a candidate may reuse the slot whose done goes out in this cycle
  & (candidate = 0 |
      (offered < CANDIDATE_COUNT
       & (lane[(candidate - 1) / TILE_COUNT].state = L_FREE | done = (candidate - 1) / TILE_COUNT + 1)
       & (forall s: Slot do
            lane[s].state = L_FREE | done = s + 1 | lane[s].tile != (candidate - 1) % TILE_COUNT
          endforall)))
==>
var
  seq: SeqCount;
  id: WireId;
  tile: Tile;
  busy: boolean;
  fault: boolean;
  recorded: boolean;       -- allocate written into the pending table in this cycle
  recordTile: Tile;
  retireId: WireId;
  retireValid: boolean;
  granted: array [Slot] of boolean;
  tableGrant: SlotMessage;
  arrivalGranted: boolean;
  nextGrant: SlotMessage;
  nextWait: SlotMessage;
  transfer: PwRegister;
  openAtTransfer: array [Tile] of boolean;
  slot: Slot;
begin
  openAtTransfer := writebackOpen;

  -- LANE, GRANT INPUT
  if grantIn.valid then
    slot := grantIn.slot;
    if lane[slot].state != L_OFFERED then
      error "grant for a slot that has no candidate";
    end;
    alias entry: elimination[slot] do
      assert entry.state = E_GRANTED "grant for an entry that is not granted";
      assert entry.lag <= entry.limit "grant later than its bound";
      undefine entry.lag;
      undefine entry.limit;
    end;
    lane[slot].state := L_GRANTED;

    -- fragment-mask read
    for v: Seq do
      if writes[v].accepted & writes[v].state != W_RETIRED & writes[v].tile = lane[slot].tile then
        error "elimination reads a tile with an earlier draw write in flight";
      end;
    end;
  end;

  -- DRAW PIPELINE, ANSWER
  if answer.valid & !isundefined(answer.seq) then
    seq := answer.seq;
    if writes[seq].state = W_DOOMED then
      if !answer.busy then
        error "allocate accepted while a refused allocate waits for replay";
      end;
      writes[seq].state := W_REFUSED;
    elsif writes[seq].state = W_SENT then
      if answer.busy then
        writes[seq].state := W_REFUSED;
        for v: Seq do
          if writes[v].state = W_SENT then
            writes[v].state := W_DOOMED;
          end;
        end;
      else
        writes[seq].state := W_ACCEPTED;
      end;
    else
      error "answer without an outstanding allocate";
    end;
  elsif answer.valid then
    assert !answer.busy "erroneous allocate answered busy";
  end;

  -- TRACKER, PW STAGE
  busy := false;
  fault := false;
  recorded := false;
  retireValid := false;
  if pwIn.valid & pwIn.allocate then
    id := pwIn.id;
    tile := pwIn.tile;
    if id >= ID_COUNT then
      fault := true;
    elsif pending[id].valid then
      fault := true;
    else
      busy := (exists s: Slot do elimination[s].state != E_FREE & elimination[s].tile = tile endexists)
            | (replay & id != refusedId);
      recorded := !busy;
    end;

    if fault then
      assert isundefined(pwIn.seq) "draw write taken as erroneous";
      faultSeen := true;
    elsif busy then
      if !replay then
        refusedId := id;
      end;
      replay := true;
    else
      assert !isundefined(pwIn.seq) "erroneous allocate recorded";
      seq := pwIn.seq;
      assert !claimed[tile] "allocate accepted on a tile under elimination";
      assert !pwIn.writebackOpen "draw write transferred before the write-back it must follow";
      for v: Seq do
        if v < seq & writes[v].tile = tile then
          assert writes[v].accepted "draw write overtakes an older write to its tile";
        end;
      end;
      writes[seq].accepted := true;
      replay := false;
      undefine refusedId;
      recordTile := tile;
    end;
  elsif pwIn.valid then
    if pwIn.id >= ID_COUNT then
      fault := true;
    elsif !pending[pwIn.id].valid then
      fault := true;
    else
      retireValid := true;
      retireId := pwIn.id;
    end;
    if fault then
      assert isundefined(pwIn.seq) "draw retire taken as erroneous";
      faultSeen := true;
    end;
  end;
  if fault then
    stickyError := true;
  end;

  -- TRACKER, HELD COMPARE
  for s: Slot do
    granted[s] := false;
    if elimination[s].state = E_HELD then
      if !PendingOn(elimination[s].tile) & !(recorded & recordTile = elimination[s].tile) then
        granted[s] := true;
      end;
    end;
  end;

  -- TRACKER, CANDIDATE INPUT
  arrivalGranted := false;
  if candidateIn.valid then
    slot := candidateIn.slot;
    if elimination[slot].state != E_FREE & !(doneIn.valid & doneIn.slot = slot) then
      error "candidate for an occupied slot";
    end;
    tile := candidateIn.tile;
    arrivalGranted := !PendingOn(tile) & !(recorded & recordTile = tile);
  end;

  -- TRACKER, DONE INPUT
  if doneIn.valid then
    if elimination[doneIn.slot].state != E_GRANTED then
      error "done for a slot that is not granted";
    end;
    assert isundefined(elimination[doneIn.slot].lag) "done before its grant";
  end;

  -- TRACKER, GRANT SELECT
  -- An entry already in the table goes first, so a retire keeps its bound.
  ClearSlot(tableGrant);
  for s: Slot do
    if granted[s] then
      assert !tableGrant.valid "two table entries of one lane granted in one cycle";
      SetSlot(tableGrant, s);
    end;
  end;
  ClearSlot(nextWait);
  if tableGrant.valid then
    assert !grantWait.valid "waiting grant meets a table grant";
    nextGrant := tableGrant;
    if arrivalGranted then
      SetSlot(nextWait, candidateIn.slot);
    end;
  elsif grantWait.valid then
    assert !arrivalGranted "waiting grant meets an arriving grant";
    nextGrant := grantWait;
  elsif arrivalGranted then
    SetSlot(nextGrant, candidateIn.slot);
  else
    ClearSlot(nextGrant);
  end;

  -- TRACKER, TABLE UPDATE
  for s: Slot do
    if granted[s] then
      elimination[s].state := E_GRANTED;
      elimination[s].lag := 1;
      elimination[s].limit := RETIRE_GRANT_LIMIT;
    elsif elimination[s].state = E_GRANTED & !isundefined(elimination[s].lag) then
      if elimination[s].lag < 7 then
        elimination[s].lag := elimination[s].lag + 1;
      end;
    end;
  end;
  if doneIn.valid then
    claimed[elimination[doneIn.slot].tile] := false;
    elimination[doneIn.slot].state := E_FREE;
    undefine elimination[doneIn.slot].tile;
    undefine elimination[doneIn.slot].lag;
    undefine elimination[doneIn.slot].limit;
  end;
  if candidateIn.valid then
    alias entry: elimination[candidateIn.slot] do
      entry.tile := candidateIn.tile;
      claimed[candidateIn.tile] := true;
      writebackOpen[candidateIn.tile] := true;
      if arrivalGranted then
        entry.state := E_GRANTED;
        entry.lag := 1;
        entry.limit := ARRIVAL_GRANT_LIMIT;
      else
        entry.state := E_HELD;
        undefine entry.lag;
        undefine entry.limit;
      end;
    end;
  end;

  cleared.valid := false;
  undefine cleared.tile;
  if recorded then
    pending[pwIn.id].valid := true;
    pending[pwIn.id].tile := recordTile;
  end;
  if retireValid then
    cleared.valid := true;
    cleared.tile := pending[retireId].tile;
    pending[retireId].valid := false;
    undefine pending[retireId].tile;
  end;

  -- TRACKER, ANSWER REGISTER
  if pwIn.valid & pwIn.allocate then
    answer.valid := true;
    answer.busy := busy;
    if isundefined(pwIn.seq) then
      undefine answer.seq;
    else
      answer.seq := pwIn.seq;
    end;
  else
    answer.valid := false;
    undefine answer.busy;
    undefine answer.seq;
  end;

  -- LANE, WRITE-BACK ACCEPTED
  if done > 0 then
    writebackOpen[lane[done - 1].tile] := false;
  end;

  -- GRANT PATH
  grantIn := grantTop;
  grantTop := grantOut;
  grantOut := nextGrant;
  grantWait := nextWait;

  -- DONE PATH
  doneIn := doneTop;
  doneTop := doneOut;
  if done > 0 then
    SetSlot(doneOut, done - 1);
    lane[done - 1].state := L_FREE;
    undefine lane[done - 1].tile;
  else
    ClearSlot(doneOut);
  end;

  -- CANDIDATE PATH
  candidateIn := candidateTop;
  candidateTop := candidateOut;
  if candidate > 0 then
    slot := (candidate - 1) / TILE_COUNT;
    candidateOut.valid := true;
    candidateOut.slot := slot;
    candidateOut.tile := (candidate - 1) % TILE_COUNT;
    lane[slot].state := L_OFFERED;
    lane[slot].tile := (candidate - 1) % TILE_COUNT;
    offered := offered + 1;
  else
    ClearCandidate(candidateOut);
  end;

  -- DRAW PIPELINE, TRANSFER
  transfer.valid := false;
  switch pw
  case 1, 2:
    seq := issued;
    issued := issued + 1;
    writes[seq].id := LowestFreeId();
    writes[seq].tile := pw - 1;
    if ReplayOwed() then
      writes[seq].state := W_DOOMED;
    else
      writes[seq].state := W_SENT;
    end;
    transfer.valid := true;
    transfer.allocate := true;
    transfer.id := writes[seq].id;
    transfer.tile := writes[seq].tile;
    transfer.seq := seq;
  case 3:
    seq := ReplaySeq();
    if seq < WRITE_COUNT then
      writes[seq].state := W_SENT;
      writes[seq].accepted := false;
      transfer.valid := true;
      transfer.allocate := true;
      transfer.id := writes[seq].id;
      transfer.tile := writes[seq].tile;
      transfer.seq := seq;
    end;
  case 4, 5, 6:
    seq := AcceptedSeqWithId(pw - 4);
    writes[seq].state := W_RETIRED;
    transfer.valid := true;
    transfer.allocate := false;
    transfer.id := writes[seq].id;
    transfer.seq := seq;
    undefine writes[seq].id;
  case 7:
    faults := faults + 1;
    transfer.valid := true;
    transfer.allocate := true;
    transfer.id := ID_COUNT;
    transfer.tile := 0;
  case 8:
    faults := faults + 1;
    for v: Seq do
      if writes[v].state = W_ACCEPTED then
        transfer.id := writes[v].id;
      end;
    end;
    transfer.valid := true;
    transfer.allocate := true;
    transfer.tile := 0;
  case 9:
    faults := faults + 1;
    transfer.valid := true;
    transfer.allocate := false;
    transfer.id := LowestFreeId();
  end;

  if transfer.valid & transfer.allocate then
    transfer.writebackOpen := openAtTransfer[transfer.tile];
  end;
  if !transfer.valid then
    undefine transfer;
    transfer.valid := false;
  end;
  pwIn := transfer;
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
    lane[s].state = L_GRANTED
      -> (elimination[s].state = E_GRANTED & elimination[s].tile = lane[s].tile)
  endforall;

invariant "accepted writes are recorded"
  forall v: Seq do
    writes[v].state = W_ACCEPTED
      -> (pending[writes[v].id].valid & pending[writes[v].id].tile = writes[v].tile)
  endforall;

invariant "pending table holds only accepted writes"
  forall i: Id do
    pending[i].valid ->
      ((exists v: Seq do
          writes[v].accepted & writes[v].state != W_RETIRED & writes[v].id = i & writes[v].tile = pending[i].tile
        endexists)
       | (pwIn.valid & !pwIn.allocate & pwIn.id = i))
  endforall;

invariant "sticky error only after an erroneous transfer"
  stickyError = faultSeen;

-- NO STUCK STATE
invariant "replay waits on a write the draw pipeline still holds"
  replay -> exists v: Seq do
    (writes[v].state = W_SENT | writes[v].state = W_DOOMED | writes[v].state = W_REFUSED)
    & writes[v].id = refusedId
  endexists;

invariant "held entry waits on a pending write"
  forall s: Slot do
    elimination[s].state = E_HELD
      -> (PendingOn(elimination[s].tile) | (cleared.valid & cleared.tile = elimination[s].tile))
  endforall;

-- DEADLOCK
liveness "every write retires and every candidate finishes"
  Finished();
