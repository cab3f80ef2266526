const
  CHANGES: 1;
  REQUESTS: 3;

type
  Va: enum { V0, V1 };
  Asid: enum { A0, A1 };
  Ipa: enum { I0, I1 };
  Pa: enum { P0, P1 };
  Slot: 0..1;
  WalkerId: 0..1;
  Way: 0..1;
  Epoch: 0..1;
  PacketIndex: 0..1;
  PacketCount: 0..2;

  Outcome: enum { OUT_P0, OUT_P1, OUT_FAULT_S1, OUT_FAULT_S2 };

  Translation: record
    outcome: Outcome;
    ipa: Ipa;
    global: boolean;
  end;

  -- page tables
  Level2: record
    valid: boolean;
    table: Ipa;
  end;

  Stage2: record
    valid: boolean;
    pa: Pa;
  end;

  DescriptorKind: enum { DESC_INVALID, DESC_PAGE, DESC_JUNK };

  Descriptor: record
    kind: DescriptorKind;
    output: Ipa;
    global: boolean;
  end;

  Tables: record
    level2: array [Va] of Level2;
    stage2: array [Ipa] of Stage2;
    memory: array [Pa] of Descriptor;
  end;

  -- tlb set and walk cache
  TlbEntry: record
    valid: boolean;
    va: Va;
    asid: Asid;
    global: boolean;
    ipa: Ipa;
    pa: Pa;
  end;

  Stage1Entry: record
    valid: boolean;
    va: Va;
    asid: Asid;
    table: Ipa;
    tablePa: Pa;
  end;

  Stage2Entry: record
    valid: boolean;
    ipa: Ipa;
    pa: Pa;
  end;

  -- requests
  RequestState: enum { REQ_FREE, REQ_LOOKUP, REQ_MISSED, REQ_WALK, REQ_RESPONSE };

  Request: record
    state: RequestState;
    va: Va;
    asid: Asid;
    epoch: Epoch;
    way: Way;
    walker: WalkerId;
    outcome: Outcome;
    checked: boolean;
  end;

  -- walkers
  WalkPhase: enum { WALK_IDLE, WALK_TABLE, WALK_LEAF, WALK_FILL };

  Walker: record
    phase: WalkPhase;
    slot: Slot;
    va: Va;
    asid: Asid;
    way: Way;
    table: Ipa;
    tablePa: Pa;
    finalKnown: boolean;
    final: Ipa;
    global: boolean;
    pa: Pa;
    outcome: Outcome;
    poisoned: boolean;
    blocked: boolean;
    fillTlb: boolean;
    fillStage1: boolean;
    fillTableStage2: boolean;
    fillFinalStage2: boolean;
  end;

  -- invalidate channel
  PacketKind: enum { KIND_VA, KIND_ASID, KIND_VMID, KIND_IPA };

  Packet: record
    kind: PacketKind;
    va: Va;
    asid: Asid;
    ipa: Ipa;
  end;

  EngineState: enum { ENGINE_IDLE, ENGINE_INVALIDATE, ENGINE_SYNC };

  Engine: record
    state: EngineState;
    packet: Packet;
    oldEpoch: Epoch;
  end;

  SoftwarePhase: enum { SOFT_IDLE, SOFT_PLAN, SOFT_SEND, SOFT_WAIT };

  Plan: enum { PLAN_VMID, PLAN_IPA, PLAN_VA_PAIR, PLAN_VA_ONE, PLAN_ASID_PAIR };

  Software: record
    phase: SoftwarePhase;
    packets: array [PacketIndex] of Packet;
    count: PacketCount;
    next: PacketCount;
    changes: 0..CHANGES;
    previous: Tables;
    stage2: boolean;
    va: Va;
    ipa: Ipa;
  end;

var
  tables: Tables;
  requests: array [Slot] of Request;
  tlb: array [Way] of TlbEntry;
  stage1Cache: Stage1Entry;
  stage2Cache: Stage2Entry;
  walkers: array [WalkerId] of Walker;
  engine: Engine;
  epoch: Epoch;
  software: Software;
  requestsLeft: 0..REQUESTS;

-- translation by the tables

function PaOutcome(p: Pa): Outcome;
begin
  if p = P0 then return OUT_P0; end;
  return OUT_P1;
end;

function PageOutcome(o: Outcome): boolean;
begin
  return o = OUT_P0 | o = OUT_P1;
end;

function Fault(outcome: Outcome): Translation;
var t: Translation;
begin
  undefine t;
  t.outcome := outcome;
  return t;
end;

function TranslateIn(tb: Tables; v: Va): Translation;
var t: Translation;
begin
  if !tb.level2[v].valid then return Fault(OUT_FAULT_S1); end;
  if !tb.stage2[tb.level2[v].table].valid then return Fault(OUT_FAULT_S2); end;
  alias d: tb.memory[tb.stage2[tb.level2[v].table].pa] do
    if d.kind = DESC_JUNK then error "a mapped table page holds junk"; end;
    if d.kind = DESC_INVALID then return Fault(OUT_FAULT_S1); end;
    if !tb.stage2[d.output].valid then return Fault(OUT_FAULT_S2); end;
    t.outcome := PaOutcome(tb.stage2[d.output].pa);
    t.ipa := d.output;
    t.global := d.global;
  end;
  return t;
end;

function IsPage(t: Translation): boolean;
begin
  return PageOutcome(t.outcome);
end;

function SameTranslation(a: Translation; b: Translation): boolean;
begin
  if a.outcome != b.outcome then return false; end;
  if !IsPage(a) then return true; end;
  return a.ipa = b.ipa & a.global = b.global;
end;

function Current(v: Va): Outcome;
var t: Translation;
begin
  t := TranslateIn(tables, v);
  return t.outcome;
end;

function PaMapped(tb: Tables; p: Pa): boolean;
begin
  return exists i: Ipa do tb.stage2[i].valid & tb.stage2[i].pa = p end;
end;

-- what a change makes wrong, and which invalidates software sends for it

function Stage1Changed(old: Tables; new: Tables; v: Va): boolean;
begin
  if !old.level2[v].valid then return false; end;
  if !new.level2[v].valid | new.level2[v].table != old.level2[v].table then return true; end;
  alias i: old.level2[v].table do
    if !old.stage2[i].valid then return false; end;
    return !new.stage2[i].valid | new.stage2[i].pa != old.stage2[i].pa;
  end;
end;

function Stage2Changed(old: Tables; new: Tables; i: Ipa): boolean;
begin
  if !old.stage2[i].valid then return false; end;
  return !new.stage2[i].valid | new.stage2[i].pa != old.stage2[i].pa;
end;

function TableContentKept(old: Tables; new: Tables; i: Ipa): boolean;
begin
  if !old.stage2[i].valid | !new.stage2[i].valid then return true; end;
  return new.memory[new.stage2[i].pa] = old.memory[old.stage2[i].pa];
end;

function PlanCovers(plan: Plan; stage2: boolean; v: Va; i: Ipa; old: Tables; new: Tables): boolean;
var
  before: array [Va] of Translation;
  moved: array [Va] of boolean;
  walked: array [Va] of boolean;
  cached: array [Ipa] of boolean;
  any: boolean;
begin
  any := false;
  for u: Va do
    before[u] := TranslateIn(old, u);
    moved[u] := !SameTranslation(before[u], TranslateIn(new, u));
    walked[u] := Stage1Changed(old, new, u);
    any := any | moved[u] | walked[u];
  end;
  for j: Ipa do
    cached[j] := Stage2Changed(old, new, j);
    any := any | cached[j];
  end;
  if !any then return false; end;

  switch plan
  case PLAN_VMID:
    return true;
  case PLAN_IPA:
    -- a table page whose content changes needs a by-VA or by-VMID invalidate as well
    return stage2
         & (forall u: Va do !moved[u] | !IsPage(before[u]) | before[u].ipa = i end)
         & (forall u: Va do !walked[u] | old.level2[u].table = i end)
         & (forall j: Ipa do !cached[j] | j = i end)
         & (forall u: Va do
              !old.level2[u].valid | old.level2[u].table != i | TableContentKept(old, new, i)
            end);
  case PLAN_VA_PAIR:
    return !stage2 & forall u: Va do u = v | (!moved[u] & !walked[u]) end;
  case PLAN_VA_ONE:
    -- one by-VA packet removes global entries of every ASID
    return !stage2 & (forall u: Va do u = v | (!moved[u] & !walked[u]) end)
         & (!IsPage(before[v]) | before[v].global);
  case PLAN_ASID_PAIR:
    return !stage2 & forall u: Va do !moved[u] | !IsPage(before[u]) | !before[u].global end;
  end;
  return false;
end;

function Effective(old: Tables; new: Tables): boolean;
begin
  return exists plan: Plan do PlanCovers(plan, false, V0, I0, old, new) end;
end;

-- invalidate keys

function WalkerPoisonMatch(p: Packet; w: Walker): boolean;
begin
  switch p.kind
  case KIND_VA: return w.va = p.va;
  case KIND_ASID: return w.asid = p.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return w.finalKnown & w.final = p.ipa;
  end;
  return false;
end;

function WalkerBlockMatch(p: Packet; w: Walker): boolean;
begin
  switch p.kind
  case KIND_VA: return w.va = p.va;
  case KIND_ASID: return w.asid = p.asid;
  case KIND_VMID, KIND_IPA: return true;
  end;
  return false;
end;

function TlbRemoves(p: Packet; e: TlbEntry): boolean;
begin
  switch p.kind
  case KIND_VA: return e.va = p.va & (e.global | e.asid = p.asid);
  case KIND_ASID: return !e.global & e.asid = p.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return e.ipa = p.ipa;
  end;
  return false;
end;

function Stage1Removes(p: Packet; e: Stage1Entry): boolean;
begin
  switch p.kind
  case KIND_VA: return e.va = p.va;
  case KIND_ASID: return e.asid = p.asid;
  case KIND_VMID: return true;
  case KIND_IPA: return e.table = p.ipa;
  end;
  return false;
end;

function Stage2Removes(p: Packet; e: Stage2Entry): boolean;
begin
  switch p.kind
  case KIND_VA, KIND_ASID: return false;
  case KIND_VMID: return true;
  case KIND_IPA: return e.ipa = p.ipa;
  end;
  return false;
end;

-- walker bookkeeping

procedure ClearWalker(w: WalkerId);
begin
  undefine walkers[w];
  walkers[w].phase := WALK_IDLE;
end;

procedure ClearRequest(s: Slot);
begin
  undefine requests[s];
  requests[s].state := REQ_FREE;
end;

procedure DropCacheFills(w: WalkerId);
begin
  walkers[w].fillStage1 := false;
  walkers[w].fillTableStage2 := false;
  walkers[w].fillFinalStage2 := false;
end;

-- idle fields are undefined once a walk has responded
procedure Tidy(w: WalkerId);
begin
  alias k: walkers[w] do
    if k.phase = WALK_FILL then
      if !k.fillTlb & !k.fillStage1 & !k.fillTableStage2 & !k.fillFinalStage2 then
        ClearWalker(w);
      else
        if !k.fillStage1 & !k.fillTableStage2 then
          undefine k.table;
          undefine k.tablePa;
        end;
        if !k.fillTlb then
          undefine k.way;
          undefine k.global;
        end;
        if !k.fillTlb & !k.fillFinalStage2 then
          undefine k.pa;
        end;
      end;
    end;
  end;
end;

-- the executing invalidate is compared with every walk
procedure Compare();
begin
  if engine.state = ENGINE_INVALIDATE then
    for w: WalkerId do
      alias k: walkers[w] do
        if k.phase = WALK_FILL then
          if WalkerPoisonMatch(engine.packet, k) then
            k.fillTlb := false;
            DropCacheFills(w);
          elsif WalkerBlockMatch(engine.packet, k) then
            DropCacheFills(w);
          end;
          Tidy(w);
        elsif k.phase != WALK_IDLE then
          if WalkerPoisonMatch(engine.packet, k) then k.poisoned := true; end;
          if WalkerBlockMatch(engine.packet, k) then k.blocked := true; end;
        end;
      end;
    end;
  end;
end;

function CacheUsable(): boolean;
begin
  return engine.state != ENGINE_INVALIDATE;
end;

procedure DeliverResponse(s: Slot; outcome: Outcome);
begin
  alias r: requests[s] do
    if r.state != REQ_LOOKUP & r.state != REQ_WALK then
      error "response for a request that is not outstanding";
    end;
    if r.checked & outcome != Current(r.va) then
      error "stale translation returned";
    end;
    r.state := REQ_RESPONSE;
    r.outcome := outcome;
    undefine r.asid;
    undefine r.way;
    undefine r.walker;
  end;
end;

-- a request is checked when no table change overlaps it
procedure CheckRequests(checked: boolean);
begin
  for s: Slot do
    if requests[s].state != REQ_FREE then
      requests[s].checked := checked;
      if checked & requests[s].state = REQ_RESPONSE & requests[s].outcome != Current(requests[s].va) then
        error "stale translation queued across a sync";
      end;
    end;
  end;
end;

-- software

function VaPacket(v: Va; a: Asid): Packet;
var p: Packet;
begin
  undefine p;
  p.kind := KIND_VA;
  p.va := v;
  p.asid := a;
  return p;
end;

function AsidPacket(a: Asid): Packet;
var p: Packet;
begin
  undefine p;
  p.kind := KIND_ASID;
  p.asid := a;
  return p;
end;

function VmidPacket(): Packet;
var p: Packet;
begin
  undefine p;
  p.kind := KIND_VMID;
  return p;
end;

function IpaPacket(i: Ipa): Packet;
var p: Packet;
begin
  undefine p;
  p.kind := KIND_IPA;
  p.ipa := i;
  return p;
end;

-- a change and its invalidates are one step of software, so the machine waits for both
procedure Change(new: Tables; stage2: boolean; v: Va; i: Ipa);
begin
  software.previous := tables;
  software.stage2 := stage2;
  software.va := v;
  software.ipa := i;
  software.phase := SOFT_PLAN;
  tables := new;
end;

procedure EndChange();
begin
  undefine software.previous;
  undefine software.stage2;
  undefine software.va;
  undefine software.ipa;
end;

function Running(): boolean;
begin
  return software.phase != SOFT_PLAN;
end;

function WithLeaf(t: Ipa; kind: DescriptorKind; output: Ipa; global: boolean): Tables;
var n: Tables;
begin
  n := tables;
  undefine n.memory[tables.stage2[t].pa];
  n.memory[tables.stage2[t].pa].kind := kind;
  if kind = DESC_PAGE then
    n.memory[tables.stage2[t].pa].output := output;
    n.memory[tables.stage2[t].pa].global := global;
  end;
  return n;
end;

function WithLevel2(v: Va; valid: boolean; table: Ipa): Tables;
var n: Tables;
begin
  n := tables;
  undefine n.level2[v];
  n.level2[v].valid := valid;
  if valid then n.level2[v].table := table; end;
  return n;
end;

function WithUnmap(i: Ipa): Tables;
var n: Tables;
begin
  n := tables;
  undefine n.stage2[i];
  n.stage2[i].valid := false;
  return n;
end;

-- a newly mapped page is zeroed, a moved one is copied
function WithMap(i: Ipa; p: Pa; copy: boolean): Tables;
var n: Tables;
begin
  n := tables;
  if copy then
    n.memory[p] := tables.memory[tables.stage2[i].pa];
  else
    undefine n.memory[p];
    n.memory[p].kind := DESC_INVALID;
  end;
  n.stage2[i].valid := true;
  n.stage2[i].pa := p;
  return n;
end;

-- the leaf of V0 starts global or not global
ruleset leafGlobal: boolean do
startstate
begin
  undefine tables;
  tables.level2[V0].valid := true;
  tables.level2[V0].table := I0;
  tables.level2[V1].valid := false;
  tables.stage2[I0].valid := true;
  tables.stage2[I0].pa := P0;
  tables.stage2[I1].valid := false;
  tables.memory[P0].kind := DESC_PAGE;
  tables.memory[P0].output := I0;
  tables.memory[P0].global := leafGlobal;
  tables.memory[P1].kind := DESC_JUNK;

  for s: Slot do ClearRequest(s); end;
  for w: WalkerId do ClearWalker(w); end;
  for k: Way do
    undefine tlb[k];
    tlb[k].valid := false;
  end;
  undefine stage1Cache;
  stage1Cache.valid := false;
  undefine stage2Cache;
  stage2Cache.valid := false;

  undefine engine;
  engine.state := ENGINE_IDLE;
  epoch := 0;
  requestsLeft := REQUESTS;

  undefine software;
  software.phase := SOFT_IDLE;
  software.count := 0;
  software.next := 0;
  software.changes := 0;
end;
end;

-- cores

function CoreAsid(s: Slot): Asid;
begin
  if s = 0 then return A0; end;
  return A1;
end;

function Hits(e: TlbEntry; v: Va; a: Asid): boolean;
begin
  return e.valid & e.va = v & (e.global | e.asid = a);
end;

function HitWay(v: Va; a: Asid; k: Way): boolean;
begin
  return Hits(tlb[k], v, a) & forall j: Way do j >= k | !Hits(tlb[j], v, a) end;
end;

function VictimWay(v: Va; a: Asid; k: Way): boolean;
begin
  return (forall j: Way do !Hits(tlb[j], v, a) end)
       & ((!tlb[k].valid & forall j: Way do j >= k | tlb[j].valid end)
          | forall j: Way do tlb[j].valid end);
end;

procedure StartWalk(s: Slot; w: WalkerId);
begin
  alias k: walkers[w] do
    k.phase := WALK_TABLE;
    k.slot := s;
    k.va := requests[s].va;
    k.asid := requests[s].asid;
    k.way := requests[s].way;
    k.finalKnown := false;
    k.poisoned := false;
    k.blocked := false;
    k.fillTlb := false;
    k.fillStage1 := false;
    k.fillTableStage2 := false;
    k.fillFinalStage2 := false;
  end;
  requests[s].state := REQ_WALK;
  requests[s].walker := w;
end;

-- core 0 runs ASID A0 and core 1 runs ASID A1
-- the lookup reads the set at grant, and a miss starts on the lowest idle walker at once
ruleset s: Slot; v: Va; k: Way do
  rule "request"
    Running() & requests[s].state = REQ_FREE & requestsLeft > 0
    & (HitWay(v, CoreAsid(s), k) | VictimWay(v, CoreAsid(s), k))
  ==>
  begin
    requestsLeft := requestsLeft - 1;
    requests[s].state := REQ_LOOKUP;
    requests[s].va := v;
    requests[s].asid := CoreAsid(s);
    requests[s].epoch := epoch;
    requests[s].checked := software.phase = SOFT_IDLE;
    if tlb[k].valid & Hits(tlb[k], v, CoreAsid(s)) then
      DeliverResponse(s, PaOutcome(tlb[k].pa));
    else
      requests[s].state := REQ_MISSED;
      requests[s].way := k;
      for w: WalkerId do
        if requests[s].state = REQ_MISSED & walkers[w].phase = WALK_IDLE then
          StartWalk(s, w);
        end;
      end;
      Compare();
    end;
  end;
end;

ruleset s: Slot do
  rule "core takes response"
    Running() & requests[s].state = REQ_RESPONSE
  ==>
  begin
    ClearRequest(s);
  end;
end;

-- walks

ruleset s: Slot; w: WalkerId do
  rule "dispatch"
    Running() & requests[s].state = REQ_MISSED & walkers[w].phase = WALK_IDLE
  ==>
  begin
    StartWalk(s, w);
    Compare();
  end;
end;

-- a walk that faults or is poisoned fills nothing
procedure Respond(w: WalkerId);
begin
  alias k: walkers[w] do
    if requests[k.slot].state != REQ_WALK | requests[k.slot].walker != w then
      error "walk response for a request that is not walking";
    end;
    DeliverResponse(k.slot, k.outcome);
    if PageOutcome(k.outcome) & !k.poisoned then
      k.fillTlb := true;
      if k.blocked then DropCacheFills(w); end;
    else
      k.fillTlb := false;
      DropCacheFills(w);
    end;
    k.phase := WALK_FILL;
    undefine k.slot;
    undefine k.outcome;
    undefine k.poisoned;
    undefine k.blocked;
  end;
  Tidy(w);
end;

ruleset w: WalkerId do
  rule "walk table"
    Running() & walkers[w].phase = WALK_TABLE
  ==>
  begin
    alias k: walkers[w] do
      if CacheUsable() & stage1Cache.valid & stage1Cache.va = k.va & stage1Cache.asid = k.asid then
        k.table := stage1Cache.table;
        k.tablePa := stage1Cache.tablePa;
        k.phase := WALK_LEAF;
      elsif !tables.level2[k.va].valid then
        k.outcome := OUT_FAULT_S1;
        Respond(w);
      else
        k.table := tables.level2[k.va].table;
        k.fillStage1 := true;
        if CacheUsable() & stage2Cache.valid & stage2Cache.ipa = k.table then
          k.tablePa := stage2Cache.pa;
          k.phase := WALK_LEAF;
        elsif !tables.stage2[k.table].valid then
          k.outcome := OUT_FAULT_S2;
          Respond(w);
        else
          k.tablePa := tables.stage2[k.table].pa;
          k.fillTableStage2 := true;
          k.phase := WALK_LEAF;
        end;
      end;
    end;
    Compare();
  end;

  rule "walk leaf"
    Running() & walkers[w].phase = WALK_LEAF
  ==>
  begin
    alias k: walkers[w] do
      alias d: tables.memory[k.tablePa] do
        if d.kind = DESC_JUNK then
          error "walk read a page after its reuse";
        elsif d.kind = DESC_INVALID then
          k.outcome := OUT_FAULT_S1;
        else
          k.finalKnown := true;
          k.final := d.output;
          k.global := d.global;
          if CacheUsable() & stage2Cache.valid & stage2Cache.ipa = k.final then
            k.pa := stage2Cache.pa;
            k.outcome := PaOutcome(k.pa);
          elsif !tables.stage2[k.final].valid then
            k.outcome := OUT_FAULT_S2;
          else
            k.pa := tables.stage2[k.final].pa;
            k.outcome := PaOutcome(k.pa);
            k.fillFinalStage2 := true;
          end;
        end;
      end;
    end;
    Respond(w);
    Compare();
  end;

  rule "walk fills tlb"
    Running() & walkers[w].phase = WALK_FILL & walkers[w].fillTlb
  ==>
  begin
    alias k: walkers[w] do
      tlb[k.way].valid := true;
      tlb[k.way].va := k.va;
      tlb[k.way].asid := k.asid;
      tlb[k.way].global := k.global;
      tlb[k.way].ipa := k.final;
      tlb[k.way].pa := k.pa;
      k.fillTlb := false;
    end;
    Tidy(w);
  end;

  rule "walk fills walk cache"
    Running() & walkers[w].phase = WALK_FILL & CacheUsable()
    & (walkers[w].fillStage1 | walkers[w].fillTableStage2 | walkers[w].fillFinalStage2)
  ==>
  begin
    alias k: walkers[w] do
      if k.fillStage1 then
        stage1Cache.valid := true;
        stage1Cache.va := k.va;
        stage1Cache.asid := k.asid;
        stage1Cache.table := k.table;
        stage1Cache.tablePa := k.tablePa;
      end;
      if k.fillTableStage2 then
        stage2Cache.valid := true;
        stage2Cache.ipa := k.table;
        stage2Cache.pa := k.tablePa;
      end;
      if k.fillFinalStage2 then
        stage2Cache.valid := true;
        stage2Cache.ipa := k.final;
        stage2Cache.pa := k.pa;
      end;
      DropCacheFills(w);
    end;
    Tidy(w);
  end;
end;

-- invalidate engine

rule "invalidate starts"
  Running() & software.phase = SOFT_SEND & software.next < software.count & engine.state = ENGINE_IDLE
==>
begin
  engine.state := ENGINE_INVALIDATE;
  engine.packet := software.packets[software.next];
  software.next := software.next + 1;
  Compare();
end;

rule "invalidate scan"
  Running() & engine.state = ENGINE_INVALIDATE
==>
begin
  for k: Way do
    if tlb[k].valid & TlbRemoves(engine.packet, tlb[k]) then
      undefine tlb[k];
      tlb[k].valid := false;
    end;
  end;
  if stage1Cache.valid & Stage1Removes(engine.packet, stage1Cache) then
    undefine stage1Cache;
    stage1Cache.valid := false;
  end;
  if stage2Cache.valid & Stage2Removes(engine.packet, stage2Cache) then
    undefine stage2Cache;
    stage2Cache.valid := false;
  end;
  undefine engine;
  engine.state := ENGINE_IDLE;
end;

rule "sync starts"
  Running() & software.phase = SOFT_SEND & software.next = software.count & engine.state = ENGINE_IDLE
==>
begin
  engine.state := ENGINE_SYNC;
  engine.oldEpoch := epoch;
  epoch := 1 - epoch;
  software.phase := SOFT_WAIT;
end;

-- the hypervisor reuses every unmapped page as soon as the sync is done
rule "sync done"
  Running() & engine.state = ENGINE_SYNC
  & forall s: Slot do requests[s].state = REQ_FREE | requests[s].epoch != engine.oldEpoch end
==>
begin
  if software.phase != SOFT_WAIT then
    error "sync done without a sync";
  end;
  undefine engine;
  engine.state := ENGINE_IDLE;
  undefine software.packets;
  software.count := 0;
  software.next := 0;
  software.phase := SOFT_IDLE;
  for p: Pa do
    if !PaMapped(tables, p) then
      undefine tables.memory[p];
      tables.memory[p].kind := DESC_JUNK;
    end;
  end;
  CheckRequests(true);
end;

-- software changes to the tables

ruleset t: Ipa; output: Ipa; global: boolean do
  rule "write leaf"
    software.phase = SOFT_IDLE & software.changes < CHANGES & tables.stage2[t].valid
  ==>
  begin
    Change(WithLeaf(t, DESC_PAGE, output, global), false, V0, I0);
    undefine software.va;
  end;
end;

ruleset t: Ipa do
  rule "write invalid leaf"
    software.phase = SOFT_IDLE & software.changes < CHANGES & tables.stage2[t].valid
  ==>
  begin
    Change(WithLeaf(t, DESC_INVALID, I0, false), false, V0, I0);
    undefine software.va;
  end;
end;

ruleset v: Va; valid: boolean; table: Ipa do
  rule "write level-2"
    software.phase = SOFT_IDLE & software.changes < CHANGES & (valid | table = I0)
  ==>
  begin
    Change(WithLevel2(v, valid, table), false, v, I0);
  end;
end;

ruleset i: Ipa do
  rule "unmap ipa"
    software.phase = SOFT_IDLE & software.changes < CHANGES & tables.stage2[i].valid
  ==>
  begin
    Change(WithUnmap(i), true, V0, i);
  end;
end;

ruleset i: Ipa; p: Pa; copy: boolean do
  rule "map ipa"
    software.phase = SOFT_IDLE & software.changes < CHANGES
    & !PaMapped(tables, p) & (copy -> tables.stage2[i].valid)
  ==>
  begin
    Change(WithMap(i, p, copy), true, V0, i);
  end;
end;

rule "change without effect"
  software.phase = SOFT_PLAN & !Effective(software.previous, tables)
==>
begin
  tables := software.previous;
  EndChange();
  software.phase := SOFT_IDLE;
end;

ruleset plan: Plan; v: Va do
  rule "send invalidates"
    software.phase = SOFT_PLAN
    & ((software.stage2 & v = V0)
       | (!software.stage2 & (isundefined(software.va) | v = software.va)))
    & PlanCovers(plan, software.stage2, v, software.ipa, software.previous, tables)
  ==>
  begin
    CheckRequests(false);
    undefine software.packets;
    switch plan
    case PLAN_VMID:
      software.packets[0] := VmidPacket();
      software.count := 1;
    case PLAN_IPA:
      software.packets[0] := IpaPacket(software.ipa);
      software.count := 1;
    case PLAN_VA_PAIR:
      software.packets[0] := VaPacket(v, A0);
      software.packets[1] := VaPacket(v, A1);
      software.count := 2;
    case PLAN_VA_ONE:
      software.packets[0] := VaPacket(v, A0);
      software.count := 1;
    case PLAN_ASID_PAIR:
      software.packets[0] := AsidPacket(A0);
      software.packets[1] := AsidPacket(A1);
      software.count := 2;
    end;
    EndChange();
    software.next := 0;
    software.phase := SOFT_SEND;
    software.changes := software.changes + 1;
  end;
end;

-- checks

function TlbCurrent(e: TlbEntry): boolean;
var t: Translation;
begin
  t := TranslateIn(tables, e.va);
  return IsPage(t) & t.outcome = PaOutcome(e.pa) & t.ipa = e.ipa & t.global = e.global;
end;

function Stage1Current(e: Stage1Entry): boolean;
begin
  return tables.level2[e.va].valid & tables.level2[e.va].table = e.table
       & tables.stage2[e.table].valid & tables.stage2[e.table].pa = e.tablePa;
end;

function Stage2Current(e: Stage2Entry): boolean;
begin
  return tables.stage2[e.ipa].valid & tables.stage2[e.ipa].pa = e.pa;
end;

invariant "tlb holds no stale entry after a sync"
  software.phase = SOFT_IDLE
  -> forall k: Way do !tlb[k].valid | TlbCurrent(tlb[k]) end;

invariant "walk cache holds no stale entry after a sync"
  software.phase = SOFT_IDLE
  -> (!stage1Cache.valid | Stage1Current(stage1Cache))
   & (!stage2Cache.valid | Stage2Current(stage2Cache));

invariant "no fill matches the executing invalidate"
  engine.state = ENGINE_INVALIDATE
  -> forall w: WalkerId do
       walkers[w].phase = WALK_IDLE
       | (walkers[w].phase != WALK_FILL
          & (!WalkerPoisonMatch(engine.packet, walkers[w]) | walkers[w].poisoned)
          & (!WalkerBlockMatch(engine.packet, walkers[w]) | walkers[w].blocked))
       | (walkers[w].phase = WALK_FILL
          & (!WalkerPoisonMatch(engine.packet, walkers[w]) | !walkers[w].fillTlb)
          & (!WalkerBlockMatch(engine.packet, walkers[w])
             | (!walkers[w].fillStage1 & !walkers[w].fillTableStage2 & !walkers[w].fillFinalStage2)))
     end;

-- the budgets make every run finite, so a sync that never completes ends in a stuck state
rule "quiescent"
  Running() & software.phase = SOFT_IDLE & engine.state = ENGINE_IDLE
  & (forall s: Slot do requests[s].state = REQ_FREE end)
  & (forall w: WalkerId do walkers[w].phase = WALK_IDLE end)
==>
begin
end;
