-- LSU load and store pipeline

const
  LineCount: 2;
  WayCount: 2;
  ByteCount: 2;
  QueueDepth: 3;
  EntryCount: 2;
  RegisterCount: 1;
  LoadLimit: 2;
  OwnStoreLimit: 2;
  OtherWriteLimit: 1;
  WriteLimit: 2;
  StampLimit: 2;
  InjectLimit: 1;
  OtherSetLimit: 1;

  -- false completes a store lookup as a miss on a parity error, in place of reading it again, and fails
  ParityRestart: true;

type
  Line: 0..LineCount-1;
  Way: 0..WayCount-1;
  ByteIndex: 0..ByteCount-1;
  Pipe: 0..1;
  Slot: 0..QueueDepth-1;
  SlotTotal: 0..QueueDepth;
  Entry: 0..EntryCount-1;
  EntryTotal: 0..EntryCount;
  Register: 0..RegisterCount-1;
  RegisterTotal: 0..RegisterCount;
  Stamp: 0..StampLimit;
  Mask: array [ByteIndex] of boolean;
  Bytes: array [ByteIndex] of Stamp;

  LoadPhase: enum { LoadEmpty, LoadSkid, LoadA, LoadM, LoadW, LoadParked, LoadWaiting, LoadResponded };
  Outcome: enum { OutcomeHit, OutcomeMiss, OutcomePark };
  Cause: enum { CauseNow, CausePort, CauseEntry, CauseClosed, CauseRegister };

  Load: record
    phase: LoadPhase;
    line: Line;
    pipe: Pipe;
    outcome: Outcome;
    cause: Cause;
    entry: Entry;
    register: Register;
    forced: boolean;
    data: Bytes;
    insert: boolean;
    present: boolean;
    way: Way;
    parity: boolean;
    stale: boolean;
    accepted: Stamp;
    flagged: boolean;
  end;

  Store: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Bytes;
  end;

  DrainStep: enum { DrainOpen, DrainStarted, DrainRead, DrainDone };
  Lookup: enum { LookupWaiting, LookupInFlight, LookupDone };

  BufferEntry: record
    line: Line;
    mask: Mask;
    data: Bytes;
    merged: boolean;
    step: DrainStep;
    sent: boolean;
    lookup: Lookup;
    insert: boolean;
    hit: boolean;
    way: Way;
    readData: Bytes;
    aged: boolean;
  end;

  MissState: enum { MissIdle, MissVictim, MissQueued, MissSent, MissBeat0, MissInstall, MissDone };
  MissRegister: record
    state: MissState;
    line: Line;
    way: Way;
    closed: boolean;
    data: Bytes;
  end;

  Tag: record
    valid: boolean;
    line: Line;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    present: boolean;
    way: Way;
  end;

  TagEvent: record
    valid: boolean;
    install: boolean;
    line: Line;
    way: Way;
    cleared: array [Way] of boolean;
  end;

  InvalidationStep: enum { InvalidationWaiting, InvalidationI0, InvalidationI1, InvalidationI2 };
  Invalidation: record
    line: Line;
    step: InvalidationStep;
    found: boolean;
    way: Way;
    badParity: boolean;
    errorWay: Way;
  end;

  -- Inputs of one cycle
  CoreRequest: 0..7;
  LoadRequest: 0..6;
  StoreRequest: 0..6;
  L2Request: 0..5;
  InvalidationRequest: 0..LineCount;

var
  -- load queue in program order, slot 0 oldest
  queue: array [Slot] of Load;
  loadReady: boolean;

  -- store port and gathering buffer, entry 0 oldest
  port: Store;
  stage0: Store;
  stage1: Store;
  storeReady: boolean;
  buffer: array [Entry] of BufferEntry;
  bufferCount: EntryTotal;

  -- tags, data and recent-lookup table of the one modelled set
  tags: array [Way] of Tag;
  bad: array [Pipe] of array [Way] of boolean;
  cacheData: array [Way] of Bytes;
  table: TableEntry;
  insertBlock: 0..2;
  tagEvent: TagEvent;

  -- parity errors: a found error compared a cycle later, one clear held for the write port
  injections: 0..InjectLimit;
  parityFound: boolean;
  parityFoundWay: Way;
  parityPending: boolean;
  parityPendingWay: Way;

  -- miss registers, refill, request register and invalidation unit
  miss: array [Register] of MissRegister;
  refillOwner: Register;
  refillBusy: boolean;
  preferWrite: boolean;
  invalidations: array [0..1] of Invalidation;
  invalidationCount: 0..2;

  -- L2 and the other core
  memory: array [Line] of Bytes;

  -- reference order: stamp k names the k-th own store or other-core write, and an other-core write comes before
  -- the own stores that were still on their way to the L2 when it was performed
  stamp: Stamp;
  loadsPresented: 0..LoadLimit;
  ownStores: 0..OwnStoreLimit;
  otherWrites: 0..OtherWriteLimit;
  otherSetWrites: 0..OtherSetLimit;
  wrote: array [Line] of array [ByteIndex] of array [Stamp] of boolean;
  ownStamp: array [Stamp] of boolean;
  overtaken: array [Line] of array [ByteIndex] of array [Stamp] of Stamp;
  orderFloor: Stamp;
  spareFlush: boolean;
  rest: boolean;

  -- which inputs the next cycle may take, kept only to make the rule guards cheap
  loadOpen: boolean;
  storeOpen: boolean;
  flushOpen: boolean;
  refillOpen: boolean;
  invalidateOpen: boolean;
  victimOpen: boolean;
  installOpen: boolean;
  portWaiting: boolean;

  -- choices for the next cycle made by their own rules
  victim: Way;
  injectCopy: 0..2;
  portTaken: boolean;

  -- scratch of one cycle, undefined between cycles
  slotTaken: array [Pipe] of boolean;
  retried: array [Pipe] of boolean;
  tagWritten: boolean;
  portUsed: boolean;
  installed: boolean;
  bankUsed: boolean;

-- Reference values

-- The value of a byte that a load sees at stamp k: other-core writes up to k, own stores up to the load's
-- acceptance and those after it up to the prefix, the last of them in the order in which they reach the L2
function ValueAt(line: Line; byte: ByteIndex; at: Stamp; accepted: Stamp; prefix: Stamp): Stamp;
var value: Stamp;
begin
  value := 0;
  for k: Stamp do
    if wrote[line][byte][k] & (ownStamp[k] ? (k <= accepted | k <= prefix) : k <= at) then
      if !(ownStamp[value] & !ownStamp[k] & overtaken[line][byte][k] < value & value < k) then
        value := k;
      end;
    end;
  end;
  return value;
end;

-- An own store in the port, in S0 or S1, or in a buffer entry, optionally only one not yet written to the L2
function OwnStoreOf(line: Line; byte: ByteIndex; unsentOnly: boolean): boolean;
begin
  if port.valid & port.line = line & port.mask[byte] then return true; end;
  if stage0.valid & stage0.line = line & stage0.mask[byte] then return true; end;
  if stage1.valid & stage1.line = line & stage1.mask[byte] then return true; end;
  for entry: Entry do
    if entry < bufferCount then
      if buffer[entry].line = line & buffer[entry].mask[byte] & !(unsentOnly & buffer[entry].sent) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Load queue helpers

function FreeSlots(): SlotTotal;
var count: SlotTotal;
begin
  count := 0;
  for slot: Slot do
    if queue[slot].phase = LoadEmpty then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearLoad(slot: Slot);
begin
  undefine queue[slot];
  queue[slot].phase := LoadEmpty;
end;

procedure ClearStageResult(slot: Slot);
begin
  undefine queue[slot].outcome;
  undefine queue[slot].data;
  undefine queue[slot].insert;
  undefine queue[slot].present;
  undefine queue[slot].way;
  undefine queue[slot].parity;
  queue[slot].stale := false;
end;

procedure Park(slot: Slot; cause: Cause);
begin
  ClearStageResult(slot);
  queue[slot].phase := LoadParked;
  queue[slot].cause := cause;
end;

function Woken(slot: Slot): boolean;
begin
  alias load: queue[slot] do
    if load.phase = LoadWaiting then
      return miss[load.register].state = MissDone;
    end;
    if load.phase != LoadParked then
      return false;
    end;
    switch load.cause
    case CauseNow:
      return true;
    case CausePort:
      return !port.valid;
    case CauseEntry:
      return false;
    case CauseClosed:
      return miss[load.register].state = MissIdle;
    case CauseRegister:
      return exists register: Register do miss[register].state = MissIdle end;
    end;
  end;
  return false;
end;

-- A load that has returned data, for the replay rule
function ReturnedData(slot: Slot): boolean;
begin
  alias load: queue[slot] do
    return load.phase = LoadResponded
      | ((load.phase = LoadA | load.phase = LoadM | load.phase = LoadW) & !isundefined(load.outcome)
         & load.outcome = OutcomeHit);
  end;
end;

function RespondedByAcknowledge(slot: Slot): boolean;
begin
  alias load: queue[slot] do
    return load.phase = LoadResponded | (load.phase = LoadW & load.outcome = OutcomeHit);
  end;
end;

-- Tag and table helpers

-- A tag read of one copy: the matching way with good parity, and any way whose parity is bad
function LookupCopy(copy: Pipe; line: Line; var way: Way; var badParity: boolean; var errorWay: Way): boolean;
var found: boolean;
begin
  found := false;
  badParity := false;
  for candidate: Way do
    if tags[candidate].valid then
      if bad[copy][candidate] then
        badParity := true;
        errorWay := candidate;
      elsif tags[candidate].line = line then
        way := candidate;
        found := true;
      end;
    end;
  end;
  return found;
end;

procedure ReportParity(way: Way);
begin
  parityFound := true;
  parityFoundWay := way;
end;

procedure TableInsert(line: Line; present: boolean; way: Way);
begin
  if insertBlock = 0 then
    table.valid := true;
    table.line := line;
    table.present := present;
    if present then
      table.way := way;
    else
      undefine table.way;
    end;
  end;
end;

-- Clear a way, keeping the refill data of a register that holds it
procedure ClearWay(way: Way);
begin
  tags[way].valid := false;
  undefine tags[way].line;
  for copy: Pipe do
    bad[copy][way] := false;
  end;
  if !exists register: Register do miss[register].state != MissIdle & miss[register].way = way end then
    undefine cacheData[way];
  end;
end;

-- Record this cycle's tag write for the table and the buffer entries, which follow it one cycle later
procedure MarkTagWrite(install: boolean; line: Line; way: Way);
begin
  tagWritten := true;
  portUsed := true;
  tagEvent.valid := true;
  tagEvent.install := install;
  if install then
    tagEvent.line := line;
    tagEvent.way := way;
  else
    undefine tagEvent.line;
    undefine tagEvent.way;
    for candidate: Way do
      tagEvent.cleared[candidate] := candidate = way;
    end;
  end;
end;

procedure FollowTagWrite(event: TagEvent);
begin
  if event.install then
    if table.valid & table.line = event.line then
      table.present := true;
      table.way := event.way;
    end;
    for entry: Entry do
      if entry < bufferCount then
        if buffer[entry].line = event.line & buffer[entry].lookup = LookupDone then
          buffer[entry].hit := true;
          buffer[entry].way := event.way;
        end;
      end;
    end;
  else
    if table.valid & table.present then
      if event.cleared[table.way] then
        table.present := false;
        undefine table.way;
      end;
    end;
    for entry: Entry do
      if entry < bufferCount then
        if buffer[entry].lookup = LookupDone & buffer[entry].hit then
          if event.cleared[buffer[entry].way] then
            buffer[entry].hit := false;
            undefine buffer[entry].way;
          end;
        end;
      end;
    end;
  end;
end;

-- Stage A: lookup, buffer match and data read

procedure StageA(slot: Slot; found: boolean; way: Way; tagRead: boolean; parity: boolean);
var matches: 0..EntryCount;
    first: Entry;
    draining: boolean;
    present: boolean;
begin
  alias load: queue[slot] do

    -- a parity error anywhere in the set makes the load miss, keeping a good matching way for the victim
    present := found & !parity;
    load.insert := tagRead & !parity;
    load.present := present;
    load.parity := parity;
    if found then
      load.way := way;
    else
      undefine load.way;
    end;
    undefine load.data;

    -- a load of a closed refill takes the refilled way alone, since the refill can predate an entry drained since
    if load.forced then
      load.outcome := OutcomeHit;
      load.data := cacheData[way];
      return;
    end;

    -- match the store stages and the buffer
    matches := 0;
    draining := false;
    for entry: Entry do
      if entry < bufferCount then
        if buffer[entry].line = load.line then
          if matches = 0 then
            first := entry;
          end;
          matches := matches + 1;
          draining := draining | buffer[entry].step != DrainOpen;
        end;
      end;
    end;

    if (stage0.valid & stage0.line = load.line) | (stage1.valid & stage1.line = load.line) then
      load.outcome := OutcomePark;
      load.cause := CauseNow;
    elsif draining | matches > 1 | (matches = 1 & !present) then
      load.outcome := OutcomePark;
      load.cause := CauseEntry;
      load.entry := first;
    elsif present then
      load.outcome := OutcomeHit;
      for byte: ByteIndex do
        if matches = 1 & buffer[first].mask[byte] then
          load.data[byte] := buffer[first].data[byte];
        else
          load.data[byte] := cacheData[way][byte];
        end;
      end;
    else
      load.outcome := OutcomeMiss;
    end;
  end;
end;

-- Stage W: respond, miss or park

-- A load may take the bytes of a prefix of the own stores presented after it, up to the youngest one whose byte
-- it returns, and sees other-core writes at one stamp k from its acceptance on, not before the given floor
function Fits(slot: Slot; floor: Stamp; var chosen: Stamp): boolean;
var prefix: Stamp;
begin
  alias load: queue[slot] do
    prefix := 0;
    for byte: ByteIndex do
      if load.data[byte] > load.accepted & ownStamp[load.data[byte]] & load.data[byte] > prefix then
        prefix := load.data[byte];
      end;
    end;
    for k: Stamp do
      if k >= floor & k >= load.accepted & k <= stamp then
        if forall byte: ByteIndex do
             load.data[byte] = ValueAt(load.line, byte, k, load.accepted, prefix)
           end then
          chosen := k;
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure Respond(slot: Slot);
var data: Bytes;
    chosen: Stamp;
begin
  alias load: queue[slot] do
    chosen := 0;
    assert Fits(slot, 0, chosen) "load returned a value that no order of stores and writes allows";
    data := load.data;
    ClearStageResult(slot);
    load.data := data;
    load.phase := LoadResponded;
    undefine load.pipe;
    undefine load.stale;
    undefine load.register;
    undefine load.forced;
  end;
end;

procedure Miss(slot: Slot; choice: Way; flush: boolean);
var register: RegisterTotal;
    victim: Way;
begin
  victim := choice;
  alias load: queue[slot] do

    -- a line installed while in flight is looked up again
    if load.stale then
      Park(slot, CauseNow);
      return;
    end;

    -- join an open register of the line or wait for a closed one
    for candidate: Register do
      if miss[candidate].state != MissIdle & miss[candidate].line = load.line then
        if miss[candidate].closed then
          Park(slot, CauseClosed);
          load.register := candidate;
        else
          ClearStageResult(slot);
          load.phase := LoadWaiting;
          load.register := candidate;
        end;
        return;
      end;
    end;

    -- allocate a free register, none for a load that the flush discards
    register := RegisterCount;
    for candidate: Register do
      if register = RegisterCount & miss[candidate].state = MissIdle then
        register := candidate;
      end;
    end;
    if register = RegisterCount | flush then
      Park(slot, CauseRegister);
      return;
    end;
    if load.parity & !isundefined(load.way) then
      victim := load.way;
    end;
    assert !exists other: Register do miss[other].state != MissIdle & miss[other].way = victim end
      "victim way held by another miss register";
    miss[register].state := MissVictim;
    miss[register].line := load.line;
    miss[register].way := victim;
    miss[register].closed := false;
    undefine miss[register].data;
    ClearStageResult(slot);
    load.phase := LoadWaiting;
    load.register := register;
  end;
end;

-- Close every unfinished register of a line
procedure CloseRegisters(line: Line);
begin
  for register: Register do
    if miss[register].state != MissIdle & miss[register].state != MissDone & miss[register].line = line then
      miss[register].closed := true;
    end;
  end;
end;

-- Invalidation effects in I2: tags, table, buffer hits, miss registers, replay flags

procedure InvalidationEffect(line: Line; found: boolean; way: Way; badParity: boolean; errorWay: Way);
begin
  CloseRegisters(line);
  if found | badParity then
    if found then
      ClearWay(way);
      MarkTagWrite(false, 0, way);
    end;
    if badParity then
      ClearWay(errorWay);
      MarkTagWrite(false, 0, errorWay);
      if found then
        tagEvent.cleared[way] := true;
      end;
    end;
  end;

  -- Flag loads of the line that returned data while an older load has not. A load that waits on a closed register
  -- of the line, or has re-entered from it and not yet read its way, returns data from before the write.
  for slot: Slot do
    if queue[slot].phase != LoadEmpty then
      if queue[slot].line = line then
        if ReturnedData(slot)
           | ((queue[slot].phase = LoadWaiting | (queue[slot].phase = LoadA & queue[slot].forced))
              & miss[queue[slot].register].closed) then
          if exists older: Slot do
               older < slot & queue[older].phase != LoadEmpty & !RespondedByAcknowledge(older)
             end then
            queue[slot].flagged := true;
          end;
        end;
      end;
    end;
  end;

  -- the other core's write is performed once the acknowledge reaches the L2
  assert stamp < StampLimit "stamp limit too small for the write budget";
  stamp := stamp + 1;
  for byte: ByteIndex do

    -- own stores not yet written to the L2 reach it after this write, those already written before it
    if OwnStoreOf(line, byte, true) then
      overtaken[line][byte][stamp] := ownStamp[memory[line][byte]] ? memory[line][byte] : 0;
    end;
    memory[line][byte] := stamp;
    wrote[line][byte][stamp] := true;
  end;
end;

-- Commit the oldest loads, checking that every committed load fits one order of the writes

procedure Commit(count: 0..2);
var chosen: Stamp;
begin
  for n := 1 to 2 do
    if count >= n then
      chosen := 0;
      assert Fits(0, orderFloor, chosen) "committed loads saw writes in an order that no replay corrected";
      orderFloor := chosen;
      for slot: Slot do
        if slot + 1 < QueueDepth then
          queue[slot] := queue[slot + 1];
        end;
      end;
      ClearLoad(QueueDepth - 1);
    end;
  end;
end;

-- Tag read slots: loads first, then the invalidation, then a store lookup

procedure TagSlots(needsRead: array [Pipe] of boolean; loadInA: array [Pipe] of boolean; tableAnswers: boolean;
                   var lookupEntry: EntryTotal);
var way: Way;
    copy: Pipe;
    badParity: boolean;
    errorWay: Way;
begin
  slotTaken := needsRead;

  -- an invalidation takes a free slot or, at once, pipe 1's
  if invalidationCount > 0 & invalidations[0].step = InvalidationI0 then
    alias current: invalidations[0] do
      if !slotTaken[0] then
        copy := 0;
      else
        copy := 1;
        retried[1] := slotTaken[1] & loadInA[1];
      end;
      slotTaken[copy] := true;
      way := 0;
      errorWay := 0;
      current.found := LookupCopy(copy, current.line, way, badParity, errorWay);
      current.badParity := badParity;
      if current.found then
        current.way := way;
      else
        undefine current.way;
      end;
      if badParity then
        current.errorWay := errorWay;
      else
        undefine current.errorWay;
      end;
    end;
  end;

  -- a store lookup takes the table, a load's read of the set or a free slot, and its result lands next cycle
  lookupEntry := EntryCount;
  for entry: Entry do
    if lookupEntry = EntryCount & entry < bufferCount & buffer[entry].lookup = LookupWaiting then
      lookupEntry := entry;
      buffer[entry].lookup := LookupInFlight;
      if tableAnswers & table.valid & table.line = buffer[entry].line then
        buffer[entry].hit := table.present;
        if table.present then
          buffer[entry].way := table.way;
        end;
      else
        if needsRead[0] | !slotTaken[0] then
          copy := 0;
        else
          copy := 1;
        end;
        way := 0;
        errorWay := 0;
        buffer[entry].hit := LookupCopy(copy, buffer[entry].line, way, badParity, errorWay);
        if buffer[entry].hit then
          buffer[entry].way := way;
        end;
        buffer[entry].insert := true;

        -- A parity error restarts the lookup until the clear is written. Completing it as a miss lets the entry
        -- retire while a write to another set holds the clear back and the other copy still hits the line.
        if badParity then
          ReportParity(errorWay);
          undefine buffer[entry].insert;
          if ParityRestart then
            buffer[entry].lookup := LookupWaiting;
            undefine buffer[entry].hit;
            undefine buffer[entry].way;
          end;
        end;
      end;
    end;
  end;
end;

-- Insert the lookups that read their tags two cycles ago, before this cycle's lookups use the table
procedure TableInserts();
begin
  for slot: Slot do
    if queue[slot].phase = LoadW & queue[slot].insert then
      if queue[slot].present then
        TableInsert(queue[slot].line, true, queue[slot].way);
      else
        TableInsert(queue[slot].line, false, 0);
      end;
      queue[slot].insert := false;
    end;
  end;
  for entry: Entry do
    if entry < bufferCount then
      if buffer[entry].lookup = LookupDone & !isundefined(buffer[entry].insert) then
        if buffer[entry].hit then
          TableInsert(buffer[entry].line, true, buffer[entry].way);
        else
          TableInsert(buffer[entry].line, false, 0);
        end;
        undefine buffer[entry].insert;
      end;
    end;
  end;
end;

-- Store lookup results of the previous cycle's read, or a restart after a tag write in the cycle of the read

procedure LookupResults(lookupEntry: EntryTotal);
begin
  for entry: Entry do
    if entry < bufferCount & buffer[entry].lookup = LookupInFlight then
      alias lookup: buffer[entry] do
        if entry = lookupEntry then
          if tagWritten then
            lookup.lookup := LookupWaiting;
            undefine lookup.hit;
            undefine lookup.way;
            undefine lookup.insert;
          end;
        else
          lookup.lookup := LookupDone;
        end;
      end;
    end;
  end;
end;

-- Drain cache work, one entry at a time in program order

function CacheWorkDone(entry: Entry): boolean;
begin
  return buffer[entry].lookup = LookupDone & (buffer[entry].step = DrainDone | !buffer[entry].hit);
end;

procedure DrainBank(drainEntry: EntryTotal; refillBeat: boolean);
begin
  if drainEntry != EntryCount then
    alias entry: buffer[drainEntry] do
      if bankUsed | refillBeat then
        entry.aged := true;
      else
        bankUsed := true;
        entry.aged := false;
        if entry.step = DrainStarted & !(forall byte: ByteIndex do entry.mask[byte] end) then
          entry.readData := cacheData[entry.way];
          entry.step := DrainRead;
        else
          for byte: ByteIndex do
            if entry.mask[byte] then
              cacheData[entry.way][byte] := entry.data[byte];
            elsif entry.step = DrainRead then
              cacheData[entry.way][byte] := entry.readData[byte];
            end;
          end;
          undefine entry.readData;
          entry.step := DrainDone;
        end;
      end;
    end;
  end;
end;

-- Tag write port: invalidation, victim clear, refill install

procedure TagWrites();
var installBlocked: boolean;
begin
  -- hold installs from the invalidation's tag read to its write, so that it clears a line installed meanwhile
  installBlocked := invalidationCount > 0;

  if invalidationCount > 0 & invalidations[0].step = InvalidationI2 then
    alias current: invalidations[0] do
      InvalidationEffect(current.line, current.found, current.found ? current.way : 0,
                         current.badParity, current.badParity ? current.errorWay : 0);
    end;
    invalidations[0] := invalidations[1];
    undefine invalidations[1];
    invalidationCount := invalidationCount - 1;
  end;

  -- a write to another set, the held parity clear, then victim clears and installs
  if !portUsed & portTaken then
    portUsed := true;
  end;
  if !portUsed & parityPending then
    ClearWay(parityPendingWay);
    MarkTagWrite(false, 0, parityPendingWay);
    parityPending := false;
    undefine parityPendingWay;
  end;

  for register: Register do
    if !portUsed & miss[register].state = MissVictim then
      ClearWay(miss[register].way);
      undefine cacheData[miss[register].way];
      MarkTagWrite(false, 0, miss[register].way);
      miss[register].state := MissQueued;
    end;
  end;

  for register: Register do
    if miss[register].state = MissInstall & miss[register].closed then
      miss[register].state := MissDone;
    end;
    if !portUsed & !installBlocked & miss[register].state = MissInstall then
      alias line: miss[register].line; way: miss[register].way do
        tags[way].valid := true;
        tags[way].line := line;
        if injectCopy != 0 then
          bad[injectCopy - 1][way] := true;
          injections := injections + 1;
        end;
        MarkTagWrite(true, line, way);
        installed := true;
      end;
      for slot: Slot do
        if queue[slot].phase = LoadM | queue[slot].phase = LoadW then
          queue[slot].stale := true;
        elsif queue[slot].phase = LoadA & !retried[queue[slot].pipe] then
          queue[slot].stale := true;
        end;
      end;
      miss[register].state := MissDone;
    end;
  end;
end;

-- Refill beats: beat 0 carries the modelled doubleword, both claim the bank

procedure RefillBeat();
var register: Register;
begin
  if refillBusy then
    register := refillOwner;
    if miss[register].closed then
      miss[register].state := MissDone;
    else
      miss[register].state := MissInstall;
    end;
    refillBusy := false;
    undefine refillOwner;
  else
    for candidate: Register do
      if miss[candidate].state = MissSent then
        register := candidate;
      end;
    end;
    cacheData[miss[register].way] := miss[register].data;
    undefine miss[register].data;
    miss[register].state := MissBeat0;
    refillBusy := true;
    refillOwner := register;
  end;
end;

-- Request register: the L2 takes a request in every cycle

function NextWrite(): EntryTotal;
begin
  for entry: Entry do
    if entry < bufferCount & buffer[entry].step != DrainOpen & !buffer[entry].sent then
      return entry;
    end;
  end;
  return EntryCount;
end;

function NextRead(): RegisterTotal;
begin
  for register: Register do
    if miss[register].state = MissQueued then
      return register;
    end;
  end;
  return RegisterCount;
end;

procedure SendRead(register: Register);
begin
  miss[register].state := MissSent;
  miss[register].data := memory[miss[register].line];
end;

-- A drain write closes every register of its line whose read has gone, because the L2 served that read first.
procedure SendWrite(entry: Entry);
begin
  alias write: buffer[entry] do
    write.sent := true;
    for byte: ByteIndex do
      if write.mask[byte] then
        memory[write.line][byte] := write.data[byte];
      end;
    end;
    for register: Register do
      if miss[register].state = MissSent | miss[register].state = MissBeat0 | miss[register].state = MissInstall then
        if miss[register].line = write.line then
          miss[register].closed := true;
        end;
      end;
    end;
  end;
end;

procedure Request(read: RegisterTotal);
var write: EntryTotal;
begin
  write := EntryCount;
  if !installed then
    write := NextWrite();
  end;
  if write != EntryCount & (preferWrite | read = RegisterCount) then
    SendWrite(write);
    preferWrite := false;
  elsif read != RegisterCount then
    SendRead(read);
    preferWrite := true;
  end;
end;

-- Retire the oldest entry once its write has gone and its cache write is done or not needed

function RetireReady(): boolean;
begin
  return bufferCount > 0 & buffer[0].sent & CacheWorkDone(0);
end;

procedure Retire();
begin
  for slot: Slot do
    if !isundefined(queue[slot].entry) then
      if queue[slot].entry = 0 then
        undefine queue[slot].entry;
        queue[slot].cause := CauseNow;
      else
        queue[slot].entry := queue[slot].entry - 1;
      end;
    end;
  end;
  for index: Entry do
    if index + 1 < EntryCount then
      buffer[index] := buffer[index + 1];
    end;
  end;
  undefine buffer[EntryCount - 1];
  bufferCount := bufferCount - 1;
end;

-- Stages W, M and A move on

procedure Advance(victim: Way; flush: boolean);
begin
  for slot: Slot do
    if queue[slot].phase = LoadW then
      switch queue[slot].outcome
      case OutcomeHit:
        Respond(slot);
      case OutcomeMiss:
        Miss(slot, victim, flush);
      case OutcomePark:
        Park(slot, queue[slot].cause);
      end;
    end;
  end;
  for slot: Slot do
    if queue[slot].phase = LoadM then
      queue[slot].phase := LoadW;
    end;
  end;
  for slot: Slot do
    if queue[slot].phase = LoadA & !retried[queue[slot].pipe] then
      queue[slot].phase := LoadM;
      if queue[slot].forced then
        undefine queue[slot].register;
        queue[slot].forced := false;
      end;
    end;
  end;
end;

-- Stage A takes a retried load, then the oldest woken load, then the skid entry

function FillStageA(pipe: Pipe): boolean;
begin
  for slot: Slot do
    if queue[slot].phase = LoadA & queue[slot].pipe = pipe then
      return false;
    end;
  end;
  for slot: Slot do
    if (queue[slot].phase = LoadParked | queue[slot].phase = LoadWaiting)
       & queue[slot].pipe = pipe & Woken(slot) then
      if queue[slot].phase = LoadWaiting then
        queue[slot].forced := miss[queue[slot].register].closed;
        if !queue[slot].forced then
          undefine queue[slot].register;
        end;
      else
        undefine queue[slot].register;
        queue[slot].forced := false;
      end;
      queue[slot].phase := LoadA;
      undefine queue[slot].cause;
      undefine queue[slot].entry;
      return true;
    end;
  end;
  for slot: Slot do
    if queue[slot].phase = LoadSkid & queue[slot].pipe = pipe then
      queue[slot].phase := LoadA;
      return false;
    end;
  end;
  return false;
end;

-- Accept a load into the first free queue slot

procedure AcceptLoad(pipe: Pipe; line: Line; held: boolean);
var slot: SlotTotal;
    stageFree: boolean;
    skidFree: boolean;
begin
  stageFree := !exists other: Slot do queue[other].phase = LoadA & queue[other].pipe = pipe end;
  skidFree := !exists other: Slot do queue[other].phase = LoadSkid & queue[other].pipe = pipe end;
  slot := QueueDepth;
  for candidate: Slot do
    if slot = QueueDepth & queue[candidate].phase = LoadEmpty then
      slot := candidate;
    end;
  end;
  assert slot != QueueDepth "load accepted with no free queue slot";
  alias load: queue[slot] do
    undefine load;
    load.line := line;
    load.pipe := pipe;
    load.stale := false;
    load.flagged := false;
    load.forced := false;
    load.accepted := stamp;
    if held then
      load.phase := LoadParked;
      load.cause := CausePort;
    elsif stageFree then
      load.phase := LoadA;
    else
      assert skidFree "skid entry already full";
      load.phase := LoadSkid;
    end;
  end;
end;

-- Store port: present, accept, merge in S1

procedure PresentStore(line: Line; mask: Mask);
begin
  stamp := stamp + 1;
  ownStamp[stamp] := true;
  ownStores := ownStores + 1;
  port.valid := true;
  port.line := line;
  port.mask := mask;
  for byte: ByteIndex do
    if mask[byte] then
      port.data[byte] := stamp;
      wrote[line][byte][stamp] := true;
    else
      undefine port.data[byte];
    end;
  end;
end;

procedure MergeStore();
var youngest: Entry;
begin
  if stage1.valid then
    if bufferCount > 0 then
      youngest := bufferCount - 1;
    end;
    if bufferCount > 0 & buffer[youngest].line = stage1.line & buffer[youngest].step = DrainOpen then
      for byte: ByteIndex do
        if stage1.mask[byte] then
          buffer[youngest].mask[byte] := true;
          buffer[youngest].data[byte] := stage1.data[byte];
        end;
      end;
      buffer[youngest].merged := true;
    else
      assert bufferCount < EntryCount "gathering buffer overflow";
      alias entry: buffer[bufferCount] do
        undefine entry;
        entry.line := stage1.line;
        entry.mask := stage1.mask;
        entry.data := stage1.data;
        entry.merged := true;
        entry.step := DrainOpen;
        entry.sent := false;
        entry.lookup := LookupWaiting;
        entry.aged := false;
      end;
      bufferCount := bufferCount + 1;
    end;
  end;
end;

-- The oldest open entry drains when a younger one exists, when it is full, or in its first cycle without a merge
procedure StartDrain();
begin
  for entry: Entry do
    if entry < bufferCount then
      if buffer[entry].step = DrainOpen then
        if !exists older: Entry do older < entry & buffer[older].step = DrainOpen end then
          if entry + 1 < bufferCount | (forall byte: ByteIndex do buffer[entry].mask[byte] end)
             | !buffer[entry].merged then
            buffer[entry].step := DrainStarted;
          end;
        end;
      end;
      buffer[entry].merged := false;
    end;
  end;
end;

-- Free finished miss registers that no load refers to

procedure FreeRegisters();
begin
  for register: Register do
    if miss[register].state = MissDone then
      if !exists slot: Slot do
           (queue[slot].phase = LoadWaiting | (queue[slot].phase = LoadA & queue[slot].forced))
           & queue[slot].register = register
         end then
        if !tags[miss[register].way].valid then
          undefine cacheData[miss[register].way];
        end;
        undefine miss[register];
        miss[register].state := MissIdle;
      end;
    end;
  end;
end;

-- Conditions on the inputs of a cycle

function NoticeNamesOldest(): boolean;
begin
  return queue[0].phase != LoadEmpty & queue[0].flagged;
end;

function CommitAllowed(count: 0..2): boolean;
begin
  for slot: Slot do
    if slot < count then
      if queue[slot].phase != LoadResponded | queue[slot].flagged then
        return false;
      end;
    end;
  end;
  return true;
end;

function RefillAllowed(): boolean;
begin
  return refillBusy | exists register: Register do miss[register].state = MissSent end;
end;

function VictimChoice(): boolean;
begin
  return exists slot: Slot do queue[slot].phase = LoadW & queue[slot].outcome = OutcomeMiss end;
end;

function LoadLine(loads: LoadRequest; pipe: Pipe): Line;
begin
  if pipe = 0 then
    if loads <= 2 then
      return loads - 1;
    end;
    return (loads - 3) / 2;
  end;
  return (loads - 3) % 2;
end;

procedure OpenInputs();
begin
  loadOpen := loadReady & loadsPresented < LoadLimit;
  storeOpen := !port.valid & ownStores < OwnStoreLimit & ownStores + otherWrites < WriteLimit;
  flushOpen := NoticeNamesOldest() | spareFlush;
  refillOpen := RefillAllowed();
  -- take no invalidation while an install waits behind one, so that the install waits for two at most
  invalidateOpen := invalidationCount < 2 & otherWrites < OtherWriteLimit & ownStores + otherWrites < WriteLimit
    & !(invalidationCount > 0
        & exists register: Register do miss[register].state = MissInstall & !miss[register].closed end);
  victimOpen := VictimChoice();
  portWaiting := otherSetWrites < OtherSetLimit & parityPending;
  installOpen := injections < InjectLimit & invalidationCount = 0 & !parityPending
    & exists register: Register do miss[register].state = MissInstall & !miss[register].closed end;
end;

-- Drop the cycle's scratch values and open the next cycle's choices
procedure StartNextCycle();
begin
  undefine slotTaken;
  undefine retried;
  undefine tagWritten;
  undefine portUsed;
  undefine installed;
  undefine bankUsed;
  OpenInputs();
  victim := 0;
end;

function Quiescent(): boolean;
begin
  return bufferCount = 0 & !port.valid & !stage0.valid & !stage1.valid & invalidationCount = 0
    & (forall slot: Slot do queue[slot].phase = LoadEmpty | queue[slot].phase = LoadResponded end)
    & (forall register: Register do miss[register].state = MissIdle end);
end;

-- One clock cycle

procedure Cycle(loads: LoadRequest; store: StoreRequest; flush: boolean; refill: boolean;
                invalidate: InvalidationRequest; choice: Way);
var needsRead: array [Pipe] of boolean;
    loadInA: array [Pipe] of boolean;
    aSlot: array [Pipe] of Slot;
    lookupEntry: EntryTotal;
    drainEntry: EntryTotal;
    drainAged: boolean;
    present: boolean;
    way: Way;
    reentered: boolean;
    held: boolean;
    mask: Mask;
    following: boolean;
    followed: TagEvent;
    read: RegisterTotal;
    badParity: boolean;
    errorWay: Way;
    compared: boolean;
    comparedWay: Way;
    retiring: boolean;
begin
  rest := false;
  slotTaken[0] := false;
  slotTaken[1] := false;
  retried[0] := false;
  retried[1] := false;
  tagWritten := false;
  portUsed := false;
  installed := false;
  bankUsed := false;

  -- the table and buffer entries take last cycle's tag write at the end of this cycle, and meanwhile the table
  -- gives no answer and the drain rests
  following := tagEvent.valid;
  followed := tagEvent;
  undefine tagEvent;
  tagEvent.valid := false;

  -- errors found by last cycle's tag reads are compared now
  compared := parityFound;
  if compared then
    comparedWay := parityFoundWay;
  end;
  parityFound := false;
  undefine parityFoundWay;

  -- the core commits every load it may, at most 2, and nothing while it flushes
  if !flush then
    if CommitAllowed(2) then
      Commit(2);
    elsif CommitAllowed(1) then
      Commit(1);
    end;
  end;

  -- a store presented in this cycle is older than any load accepted with it
  if store != 0 then
    for byte: ByteIndex do
      mask[byte] := ((store - 1) % 3 + 1) / (byte + 1) % 2 = 1;
    end;
    PresentStore((store - 1) / 3, mask);
  end;

  -- lookups of two cycles ago go into the table first, so this cycle's lookups see them
  TableInserts();

  -- find the loads in stage A and the tag reads they need
  for pipe: Pipe do
    loadInA[pipe] := false;
    needsRead[pipe] := false;
    for slot: Slot do
      if queue[slot].phase = LoadA & queue[slot].pipe = pipe then
        loadInA[pipe] := true;
        aSlot[pipe] := slot;
        if !queue[slot].forced then
          needsRead[pipe] := following | !(table.valid & table.line = queue[slot].line & table.present);
        end;
      end;
    end;
  end;
  TagSlots(needsRead, loadInA, !following, lookupEntry);

  -- the oldest entry retires on the state of the cycle start, once the L2 has its write and its cache work is done
  retiring := !following & RetireReady();

  -- claim the bank: refill write, aged drain, loads, other drain, and no cache work while the entries follow
  drainEntry := EntryCount;
  for entry: Entry do
    if drainEntry = EntryCount & entry < bufferCount & !following then
      if buffer[entry].step != DrainOpen & !CacheWorkDone(entry) then
        drainEntry := entry;
      end;
    end;
  end;
  if drainEntry != EntryCount then
    if buffer[drainEntry].lookup != LookupDone then
      drainEntry := EntryCount;
    end;
  end;
  drainAged := drainEntry != EntryCount & !refill & buffer[drainEntry].aged;
  if drainAged then
    DrainBank(drainEntry, refill);
  end;

  -- read tags, table and data in stage A before this cycle's tag writes
  for pipe: Pipe do
    if loadInA[pipe] then
      if refill | drainAged | retried[pipe] then
        retried[pipe] := true;
      else
        alias load: queue[aSlot[pipe]] do
          if load.forced then
            StageA(aSlot[pipe], true, miss[load.register].way, false, false);
          elsif needsRead[pipe] then
            way := 0;
            errorWay := 0;
            present := LookupCopy(pipe, load.line, way, badParity, errorWay);
            if badParity then
              ReportParity(errorWay);
            end;
            StageA(aSlot[pipe], present, way, true, badParity);
          else
            StageA(aSlot[pipe], true, table.way, false, false);
          end;
        end;
        bankUsed := true;
      end;
    end;
  end;
  if drainEntry != EntryCount & !drainAged then
    DrainBank(drainEntry, refill);
  end;

  -- refill beat from the L2
  if refill then
    RefillBeat();
  end;

  -- tag writes, then the lookups that raced with them
  read := NextRead();
  TagWrites();
  LookupResults(lookupEntry);

  -- request register, no drain write in a cycle with a tag install
  Request(read);

  -- stages move on, then the oldest woken load re-enters
  Advance(choice, flush);
  reentered := false;
  for pipe: Pipe do
    reentered := FillStageA(pipe) | reentered;
  end;

  -- store port
  held := port.valid & !storeReady;
  MergeStore();
  stage1 := stage0;
  undefine stage0;
  stage0.valid := false;
  if port.valid & storeReady then
    stage0 := port;
    undefine port;
    port.valid := false;
  end;
  if retiring then
    Retire();
  end;
  StartDrain();
  FreeRegisters();

  -- new loads
  if loads != 0 then
    AcceptLoad(0, LoadLine(loads, 0), held);
    loadsPresented := loadsPresented + 1;
    if loads >= 3 then
      AcceptLoad(1, LoadLine(loads, 1), held);
      loadsPresented := loadsPresented + 1;
    end;
  end;

  -- invalidation steps, then a new invalidation joins
  if invalidationCount > 0 then
    switch invalidations[0].step
    case InvalidationWaiting:
      invalidations[0].step := InvalidationI0;
    case InvalidationI0:
      invalidations[0].step := InvalidationI1;
    case InvalidationI1:
      invalidations[0].step := InvalidationI2;
    else
    end;
  end;
  if invalidate != 0 then
    alias accepted: invalidations[invalidationCount] do
      accepted.line := invalidate - 1;
      if invalidationCount = 0 then
        accepted.step := InvalidationI0;
      else
        accepted.step := InvalidationWaiting;
      end;
      undefine accepted.found;
      undefine accepted.way;
    end;
    invalidationCount := invalidationCount + 1;
    otherWrites := otherWrites + 1;
  end;

  -- a flush discards every load, miss registers stay
  if flush then
    if !NoticeNamesOldest() then
      spareFlush := false;
    end;
    for slot: Slot do
      ClearLoad(slot);
    end;
  end;

  if following then
    FollowTagWrite(followed);
  end;

  -- a compared error is held for the write port unless one is held already
  if compared & !parityPending then
    parityPending := true;
    parityPendingWay := comparedWay;
  end;
  injectCopy := 0;
  portTaken := false;

  -- table inserts wait for two cycles after a tag write
  if tagWritten then
    insertBlock := 2;
  elsif insertBlock > 0 then
    insertBlock := insertBlock - 1;
  end;

  -- registered readies
  loadReady := FreeSlots() >= 2 & !reentered & !retried[0] & !retried[1];
  storeReady := EntryCount - bufferCount >= 2;

  StartNextCycle();
end;

-- Loads 1 and 2 are a load on pipe 0 to line 0 or 1, 3 to 6 a load on each pipe, and 7 is a flush.
-- The L2 sends a refill beat (1), an invalidation of line 0 or 1 (2, 3), or both (4, 5).
ruleset core: CoreRequest; store: StoreRequest; l2: L2Request do
  rule "clock"
    (l2 = 0 | ((l2 = 2 | l2 = 3 | refillOpen) & (l2 = 1 | invalidateOpen)))
    & (core = 0 | (core = 7 & flushOpen) | (core < 7 & loadOpen & (core < 3 | loadsPresented + 2 <= LoadLimit)))
    & (store = 0 | storeOpen)
    & (store = 0 | l2 <= 1 | ownStores + otherWrites + 2 <= WriteLimit)
  ==>
  begin
    Cycle(core % 7, store, core = 7, l2 = 1 | l2 >= 4, (l2 >= 2 ? (l2 - 2) % 2 + 1 : 0), victim);
  end;
end;

-- The pseudo-random victim of a miss in stage W may be either way
rule "pick the other victim"
  victimOpen & victim = 0
==>
begin
  victim := 1;
end;

-- A tag write to another set can take the shared write port from a held parity clear
rule "another set takes the tag write port"
  portWaiting & !portTaken
==>
begin
  portTaken := true;
  otherSetWrites := otherSetWrites + 1;
end;

-- TAG_INJECT armed for one copy makes the install of this cycle write that copy's parity inverted
ruleset copy: Pipe do
  rule "the install writes inverted parity"
    installOpen & injectCopy = 0
  ==>
  begin
    injectCopy := copy + 1;
  end;
end;

-- A finished run may rest, so that only a state in which nothing can move counts as a deadlock
rule "rest"
  Quiescent()
==>
begin
  rest := !rest;
end;

startstate "reset"
begin
  for slot: Slot do
    ClearLoad(slot);
  end;
  loadReady := true;
  undefine port;
  port.valid := false;
  undefine stage0;
  stage0.valid := false;
  undefine stage1;
  stage1.valid := false;
  storeReady := true;
  undefine buffer;
  bufferCount := 0;
  for way: Way do
    tags[way].valid := false;
    undefine tags[way].line;
    undefine cacheData[way];
    for copy: Pipe do
      bad[copy][way] := false;
    end;
  end;
  injectCopy := 0;
  injections := 0;
  parityFound := false;
  undefine parityFoundWay;
  parityPending := false;
  undefine parityPendingWay;
  undefine table;
  table.valid := false;
  insertBlock := 0;
  undefine tagEvent;
  tagEvent.valid := false;
  for register: Register do
    undefine miss[register];
    miss[register].state := MissIdle;
  end;
  undefine refillOwner;
  refillBusy := false;
  preferWrite := false;
  undefine invalidations;
  invalidationCount := 0;
  for line: Line do
    for byte: ByteIndex do
      memory[line][byte] := 0;
      for k: Stamp do
        wrote[line][byte][k] := k = 0;
        overtaken[line][byte][k] := k;
      end;
    end;
  end;
  stamp := 0;
  for k: Stamp do
    ownStamp[k] := false;
  end;
  loadsPresented := 0;
  ownStores := 0;
  otherWrites := 0;
  otherSetWrites := 0;
  portTaken := false;
  orderFloor := 0;
  spareFlush := true;
  rest := false;
  StartNextCycle();
end;

-- Properties

invariant "a line sits in at most one way"
  forall line: Line do
    !(tags[0].valid & tags[1].valid & tags[0].line = line & tags[1].line = line)
  end;

invariant "the recent-lookup table agrees with the tags"
  (table.valid & !tagEvent.valid) ->
    (table.present
       -> (tags[table.way].valid & tags[table.way].line = table.line))
    & (!table.present
       -> !exists way: Way do tags[way].valid & tags[way].line = table.line end);

invariant "every looked-up buffer entry agrees with the tags"
  forall entry: Entry do
    (entry < bufferCount & buffer[entry].lookup = LookupDone & !tagEvent.valid)
      -> ((buffer[entry].hit -> (tags[buffer[entry].way].valid & tags[buffer[entry].way].line = buffer[entry].line))
          & (!buffer[entry].hit
             -> !exists way: Way do
                  tags[way].valid & tags[way].line = buffer[entry].line & !bad[0][way] & !bad[1][way]
                end))
  end;

invariant "every cached byte is the L2's or an own store's in flight"
  forall way: Way do
    tags[way].valid
      -> forall byte: ByteIndex do
           cacheData[way][byte] = memory[tags[way].line][byte] | OwnStoreOf(tags[way].line, byte, false)
         end
  end;

invariant "at most one load in each stage of a pipe"
  forall first: Slot do
    forall second: Slot do
      (first < second
       & (queue[first].phase = LoadA | queue[first].phase = LoadM
          | queue[first].phase = LoadW | queue[first].phase = LoadSkid)
       & queue[first].phase = queue[second].phase)
        -> queue[first].pipe != queue[second].pipe
    end
  end;
