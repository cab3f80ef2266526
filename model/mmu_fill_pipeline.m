const
  WALKS: 2;

type
  Kind: enum { KIND_VA, KIND_ASID, KIND_VMID, KIND_IPA };
  Way: 0..1;
  WalkerId: 0..1;

  -- each key field records whether it equals the invalidate's own field
  TlbKey: record
    va: boolean;
    asid: boolean;
    global: boolean;
    ipa: boolean;
  end;

  TlbEntry: record
    valid: boolean;
    key: TlbKey;
    stale: boolean;
  end;

  Stage1Entry: record
    valid: boolean;
    va: boolean;
    asid: boolean;
    table: boolean;
    stale: boolean;
  end;

  Stage2Entry: record
    valid: boolean;
    ipa: boolean;
    stale: boolean;
  end;

  -- bank request register
  Access: enum { ACCESS_NONE, ACCESS_READ, ACCESS_OTHER, ACCESS_WRITE_BACK, ACCESS_FILL };

  Request: record
    access: Access;
    mask: array [Way] of boolean;
    way: Way;
    entry: TlbEntry;
  end;

  BankFill: record
    valid: boolean;
    way: Way;
    entry: TlbEntry;
    held: boolean;
  end;

  CacheFillKind: enum { CACHE_STAGE1, CACHE_STAGE2 };

  CacheFill: record
    valid: boolean;
    kind: CacheFillKind;
    stage1: Stage1Entry;
    stage2: Stage2Entry;
    held: boolean;
  end;

  Mask: record
    valid: boolean;
    ways: array [Way] of boolean;
  end;

  WalkPhase: enum { WALK_IDLE, WALK_READ, WALK_RESULT };

  Walker: record
    phase: WalkPhase;
    way: Way;
    va: boolean;
    asid: boolean;
    table: boolean;
    finalKnown: boolean;
    ipa: boolean;
    global: boolean;
    tableStale: boolean;
    finalStale: boolean;
    stage1Hit: boolean;
    stage2Hit: boolean;
    poisoned: boolean;
    blocked: boolean;
    fillTlb: boolean;
    fillStage1: boolean;
    fillStage2: boolean;
  end;

  InvalidatePhase: enum { INV_WAIT, INV_CHANNEL, INV_EXECUTE, INV_DONE };

  Engine: record
    phase: InvalidatePhase;
    setRead: boolean;
    writeBackPassed: boolean;
  end;

  EngineAction: enum { ENGINE_NONE, ENGINE_READ, ENGINE_OTHER, ENGINE_END };

  WalkEvent: enum { EVENT_NONE, EVENT_START, EVENT_LEAF, EVENT_COMPLETE };

var
  kind: Kind;
  engine: Engine;
  tlb: array [Way] of TlbEntry;
  stage1Cache: Stage1Entry;
  stage2Cache: Stage2Entry;
  request: Request;
  bankFill: BankFill;
  cacheFill: CacheFill;
  readStage: array [1..2] of Mask;
  walkers: array [WalkerId] of Walker;
  walksLeft: 0..WALKS;
  executed: array [1..2] of boolean;

function Executing(): boolean;
begin
  return engine.phase = INV_EXECUTE;
end;

-- compares of the invalidate

function TlbRemoves(e: TlbKey): boolean;
begin
  switch kind
  case KIND_VA: return e.va & (e.asid | e.global);
  case KIND_ASID: return e.asid & !e.global;
  case KIND_VMID: return true;
  case KIND_IPA: return e.ipa;
  end;
  return false;
end;

function FillMatch(e: TlbKey): boolean;
begin
  switch kind
  case KIND_VA: return e.va;
  case KIND_ASID: return e.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return e.ipa;
  end;
  return false;
end;

function Stage1Removes(e: Stage1Entry): boolean;
begin
  switch kind
  case KIND_VA: return e.va;
  case KIND_ASID: return e.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return e.table;
  end;
  return false;
end;

function Stage2Removes(e: Stage2Entry): boolean;
begin
  return (kind = KIND_VMID) | (kind = KIND_IPA & e.ipa);
end;

function CacheFillMatch(f: CacheFill): boolean;
begin
  switch kind
  case KIND_VA: return f.kind = CACHE_STAGE1 & f.stage1.va;
  case KIND_ASID: return f.kind = CACHE_STAGE1 & f.stage1.asid;
  case KIND_VMID, KIND_IPA: return true;
  end;
  return false;
end;

function PoisonMatch(w: Walker): boolean;
begin
  switch kind
  case KIND_VA: return w.va;
  case KIND_ASID: return w.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return w.finalKnown & w.ipa;
  end;
  return false;
end;

function BlockMatch(w: Walker): boolean;
begin
  switch kind
  case KIND_VA: return w.va;
  case KIND_ASID: return w.asid;
  case KIND_VMID, KIND_IPA: return true;
  end;
  return false;
end;

-- which reads a change behind this invalidate can make stale
function TlbFillStale(w: Walker): boolean;
begin
  switch kind
  case KIND_VA, KIND_ASID: return w.tableStale;
  case KIND_VMID: return w.tableStale | w.finalStale;
  case KIND_IPA: return w.finalStale;
  end;
  return true;
end;

-- key fields that the invalidate of this run never reads stay false

function Relevant(va: boolean; asid: boolean; global: boolean; ipa: boolean; table: boolean): boolean;
begin
  switch kind
  case KIND_VA: return !ipa & !table;
  case KIND_ASID: return !va & !ipa & !table;
  case KIND_VMID: return !va & !asid & !global & !ipa & !table;
  case KIND_IPA: return !va & !asid & !global;
  end;
  return false;
end;

-- a lookup returns two cycles after it is issued, and none is issued while an invalidate executes
function CacheUsable(): boolean;
begin
  return !executed[2];
end;

procedure ClearWalker(w: WalkerId);
begin
  undefine walkers[w];
  walkers[w].phase := WALK_IDLE;
end;

procedure RetireIfDone(w: WalkerId);
begin
  alias k: walkers[w] do
    if k.phase = WALK_RESULT & !k.fillTlb & !k.fillStage1 & !k.fillStage2 then
      ClearWalker(w);
    end;
  end;
end;

-- one rising edge of clk

procedure Edge(w: WalkerId; event: WalkEvent; va: boolean; asid: boolean; table: boolean;
               way: Way; global: boolean; ipa: boolean; hit: boolean;
               packet: boolean; action: EngineAction);
var
  poisonNext: array [WalkerId] of boolean;
  blockNext: array [WalkerId] of boolean;
  fillKilled: boolean;
  cacheKilled: boolean;
  fillMoves: boolean;
  cacheWrites: boolean;
  old: Request;
  oldStage: array [1..2] of Mask;
  writeBackDue: boolean;
  loaded: boolean;
  oldStage1: Stage1Entry;
  oldStage2: Stage2Entry;
begin
  oldStage1 := stage1Cache;
  oldStage2 := stage2Cache;

  -- compare of the execute register, registered at this edge
  for j: WalkerId do
    poisonNext[j] := false;
    blockNext[j] := false;
    if walkers[j].phase != WALK_IDLE then
      poisonNext[j] := walkers[j].poisoned | (Executing() & PoisonMatch(walkers[j]));
      blockNext[j] := walkers[j].blocked | (Executing() & BlockMatch(walkers[j]));
    end;
  end;
  fillKilled := bankFill.valid & Executing() & FillMatch(bankFill.entry.key);
  cacheKilled := cacheFill.valid & Executing() & CacheFillMatch(cacheFill);

  -- macro access from the request register
  old := request;
  oldStage := readStage;
  switch old.access
  case ACCESS_FILL:
    tlb[old.way] := old.entry;
  case ACCESS_WRITE_BACK:
    for k: Way do
      if old.mask[k] then
        undefine tlb[k];
        tlb[k].valid := false;
      end;
    end;
  else
  end;

  -- scan compare and write-back three cycles after the read
  readStage[2] := oldStage[1];
  undefine readStage[1];
  readStage[1].valid := false;
  if old.access = ACCESS_READ then
    readStage[1].valid := true;
    for k: Way do
      readStage[1].ways[k] := tlb[k].valid & TlbRemoves(tlb[k].key);
    end;
  end;
  writeBackDue := oldStage[2].valid & exists k: Way do oldStage[2].ways[k] end;
  if oldStage[2].valid then
    engine.writeBackPassed := true;
  end;

  -- request register: invalidate access before fill
  fillMoves := false;
  undefine request;
  request.access := ACCESS_NONE;
  if writeBackDue then
    request.access := ACCESS_WRITE_BACK;
    request.mask := oldStage[2].ways;
  elsif action = ENGINE_READ then
    request.access := ACCESS_READ;
    engine.setRead := true;
  elsif action = ENGINE_OTHER then
    request.access := ACCESS_OTHER;
  elsif bankFill.valid & bankFill.held then
    -- the move does not see this cycle's compare, only the registered ones
    request.access := ACCESS_FILL;
    request.way := bankFill.way;
    request.entry := bankFill.entry;
    fillMoves := true;
  end;

  -- bank fill register
  loaded := false;
  if fillMoves | fillKilled then
    undefine bankFill;
    bankFill.valid := false;
  elsif bankFill.valid then
    bankFill.held := true;
  else
    for j: WalkerId do
      alias k: walkers[j] do
        if !loaded & k.phase = WALK_RESULT & k.fillTlb then
          if !k.poisoned then
            bankFill.valid := true;
            bankFill.way := k.way;
            bankFill.entry.valid := true;
            bankFill.entry.key.va := k.va;
            bankFill.entry.key.asid := k.asid;
            bankFill.entry.key.global := k.global;
            bankFill.entry.key.ipa := k.ipa;
            bankFill.entry.stale := TlbFillStale(k);
            bankFill.held := false;
            loaded := true;
          end;
          k.fillTlb := false;
        end;
      end;
    end;
  end;

  -- walk cache fill register, written only while no invalidate executes
  cacheWrites := cacheFill.valid & !cacheKilled & cacheFill.held & !Executing();
  if cacheWrites then
    if cacheFill.kind = CACHE_STAGE1 then
      stage1Cache := cacheFill.stage1;
    else
      stage2Cache := cacheFill.stage2;
    end;
  end;
  loaded := false;
  if cacheWrites | cacheKilled then
    undefine cacheFill;
    cacheFill.valid := false;
  elsif cacheFill.valid then
    cacheFill.held := true;
  else
    for j: WalkerId do
      alias k: walkers[j] do
        if !loaded & k.phase = WALK_RESULT & (k.fillStage1 | k.fillStage2) then
          if !k.poisoned & !k.blocked then
            cacheFill.valid := true;
            cacheFill.held := false;
            if k.fillStage1 then
              cacheFill.kind := CACHE_STAGE1;
              cacheFill.stage1.valid := true;
              cacheFill.stage1.va := k.va;
              cacheFill.stage1.asid := k.asid;
              cacheFill.stage1.table := k.table;
              cacheFill.stage1.stale := k.tableStale;
              k.fillStage1 := false;
            else
              cacheFill.kind := CACHE_STAGE2;
              cacheFill.stage2.valid := true;
              cacheFill.stage2.ipa := k.ipa;
              cacheFill.stage2.stale := k.finalStale;
              k.fillStage2 := false;
            end;
            loaded := true;
          else
            k.fillStage1 := false;
            k.fillStage2 := false;
          end;
        end;
      end;
    end;
  end;

  -- registered poison and block bits
  for j: WalkerId do
    if walkers[j].phase != WALK_IDLE then
      walkers[j].poisoned := poisonNext[j];
      walkers[j].blocked := blockNext[j];
    end;
  end;

  -- walker w reports a read or completes
  alias k: walkers[w] do
    switch event
    case EVENT_START:
      walksLeft := walksLeft - 1;
      k.phase := WALK_READ;
      k.way := way;
      k.va := va;
      k.asid := asid;
      k.finalKnown := false;
      k.poisoned := false;
      k.blocked := false;
      k.fillTlb := false;
      k.fillStage1 := false;
      k.fillStage2 := false;
      k.stage2Hit := false;
      k.stage1Hit := hit;
      if hit then
        k.table := oldStage1.table;
        k.tableStale := oldStage1.stale;
      else
        k.table := table;
        k.tableStale := false;
      end;
    case EVENT_LEAF:
      k.finalKnown := true;
      k.global := global;
      k.ipa := ipa;
      k.stage2Hit := hit;
      if hit then
        k.finalStale := oldStage2.stale;
      else
        k.finalStale := false;
      end;
    case EVENT_COMPLETE:
      k.phase := WALK_RESULT;
      k.fillTlb := !k.poisoned;
      k.fillStage1 := !k.poisoned & !k.blocked & !k.stage1Hit;
      k.fillStage2 := !k.poisoned & !k.blocked & !k.stage2Hit;
    else
    end;
  end;
  for j: WalkerId do RetireIfDone(j); end;

  -- invalidate channel and execute register
  executed[2] := executed[1];
  executed[1] := Executing();
  switch engine.phase
  case INV_WAIT:
    if packet then
      -- every read made up to this edge may predate the change
      engine.phase := INV_CHANNEL;
      for k: Way do
        if tlb[k].valid then tlb[k].stale := true; end;
      end;
      if stage1Cache.valid then stage1Cache.stale := true; end;
      if stage2Cache.valid then stage2Cache.stale := true; end;
      if bankFill.valid then bankFill.entry.stale := true; end;
      if request.access = ACCESS_FILL then request.entry.stale := true; end;
      if cacheFill.valid then
        if cacheFill.kind = CACHE_STAGE1 then
          cacheFill.stage1.stale := true;
        else
          cacheFill.stage2.stale := true;
        end;
      end;
      for j: WalkerId do
        if walkers[j].phase != WALK_IDLE then
          walkers[j].tableStale := true;
          if walkers[j].finalKnown then walkers[j].finalStale := true; end;
        end;
      end;
    end;
  case INV_CHANNEL:
    engine.phase := INV_EXECUTE;
  case INV_EXECUTE:
    if action = ENGINE_END then
      engine.phase := INV_DONE;
      if stage1Cache.valid & Stage1Removes(stage1Cache) then
        undefine stage1Cache;
        stage1Cache.valid := false;
      end;
      if stage2Cache.valid & Stage2Removes(stage2Cache) then
        undefine stage2Cache;
        stage2Cache.valid := false;
      end;
    end;
  else
  end;
end;

-- what the engine may do at this edge
function EngineMay(action: EngineAction; packet: boolean): boolean;
begin
  if packet & engine.phase != INV_WAIT then return false; end;
  switch action
  case ENGINE_NONE:
    return true;
  case ENGINE_READ:
    return Executing() & !engine.setRead & !(readStage[2].valid & exists k: Way do readStage[2].ways[k] end);
  case ENGINE_OTHER:
    return Executing() & !(readStage[2].valid & exists k: Way do readStage[2].ways[k] end);
  case ENGINE_END:
    -- the execute register clears at the earliest with the last write-back of the set
    return Executing() & engine.writeBackPassed;
  end;
  return false;
end;

-- way 1 starts empty or holding an entry that the invalidate removes
ruleset kindChoice: Kind; held: boolean do
startstate
begin
  kind := kindChoice;
  undefine engine;
  engine.phase := INV_WAIT;
  engine.setRead := false;
  engine.writeBackPassed := false;
  for k: Way do
    undefine tlb[k];
    tlb[k].valid := false;
  end;
  if held then
    tlb[1].valid := true;
    tlb[1].key.va := kind = KIND_VA;
    tlb[1].key.asid := kind = KIND_VA | kind = KIND_ASID;
    tlb[1].key.global := false;
    tlb[1].key.ipa := kind = KIND_IPA;
    tlb[1].stale := false;
  end;
  undefine stage1Cache;
  stage1Cache.valid := false;
  undefine stage2Cache;
  stage2Cache.valid := false;
  undefine request;
  request.access := ACCESS_NONE;
  undefine bankFill;
  bankFill.valid := false;
  undefine cacheFill;
  cacheFill.valid := false;
  for i: 1..2 do
    undefine readStage[i];
    readStage[i].valid := false;
    executed[i] := false;
  end;
  for w: WalkerId do ClearWalker(w); end;
  walksLeft := WALKS;
end;
end;

ruleset packet: boolean; action: EngineAction do
  rule "edge"
    EngineMay(action, packet)
  ==>
  begin
    Edge(0, EVENT_NONE, false, false, false, 0, false, false, false, packet, action);
  end;
end;

-- a walk event comes at an edge at which the engine does nothing new
ruleset w: WalkerId; va: boolean; asid: boolean; table: boolean; way: Way; hit: boolean do
  rule "edge, walk starts"
    walkers[w].phase = WALK_IDLE & walksLeft > 0
    & Relevant(va, asid, false, false, table)
    & (hit -> (CacheUsable() & stage1Cache.valid & stage1Cache.va = va & stage1Cache.asid = asid))
  ==>
  begin
    Edge(w, EVENT_START, va, asid, table, way, false, false, hit, false, ENGINE_NONE);
  end;
end;

ruleset w: WalkerId; global: boolean; ipa: boolean; hit: boolean do
  rule "edge, walk reads its leaf"
    walkers[w].phase = WALK_READ & !walkers[w].finalKnown
    & Relevant(false, false, global, ipa, false)
    & (hit -> (CacheUsable() & stage2Cache.valid & stage2Cache.ipa = ipa))
  ==>
  begin
    Edge(w, EVENT_LEAF, false, false, false, 0, global, ipa, hit, false, ENGINE_NONE);
  end;
end;

ruleset w: WalkerId do
  rule "edge, walk completes"
    walkers[w].phase = WALK_READ & walkers[w].finalKnown
  ==>
  begin
    Edge(w, EVENT_COMPLETE, false, false, false, 0, false, false, false, false, ENGINE_NONE);
  end;
end;

-- checks

invariant "no stale entry that matches the invalidate survives it"
  engine.phase = INV_DONE
  -> (forall k: Way do !(tlb[k].valid & tlb[k].stale & TlbRemoves(tlb[k].key)) end)
   & !(stage1Cache.valid & stage1Cache.stale & Stage1Removes(stage1Cache))
   & !(stage2Cache.valid & stage2Cache.stale & Stage2Removes(stage2Cache));
