-- ==========================================================================
-- version_protocol.m : versions, updates and aging of one VIP
-- ==========================================================================

-- Every rule is one message taking effect. A lookup is taken as one step
-- from compare to result, because the VIP state cannot change while it is
-- in flight. The version message to the bank, filter writes, touches,
-- write-backs and the steps of a sweep are messages of their own and can
-- be delayed or reordered, except where a rule below says otherwise.

const
  VERSIONS : 4;
  FLOWS    : 3;
  WAYS     : 2;
  ENTRIES  : 2;
  FULL     : 3;

type
  version_t : 0..VERSIONS-1;
  row_t     : 0..VERSIONS;
  flow_t    : 0..FLOWS-1;
  way_t     : 0..WAYS-1;
  entry_i   : 0..ENTRIES-1;
  parity_t  : 0..1;

  vip_state_t   : enum { NORMAL, PENDING, TRANSIT };
  sweep_state_t : enum { IDLE, STARTED, STEPPED };
  pend_state_t  : enum { FREE, WAITING, READY };

  entry_t : record
    valid   : boolean;
    digest  : flow_t;
    version : version_t;
    idle    : boolean;
  end;

  pend_entry_t : record
    state   : pend_state_t;
    digest  : flow_t;
    way     : way_t;
    version : version_t;
    swept   : boolean;
  end;

  version_msg_t : record
    valid   : boolean;
    version : version_t;
    discard : boolean;
  end;

  touch_msg_t : record
    valid  : boolean;
    digest : flow_t;
  end;

  binding_t : record
    valid   : boolean;
    version : version_t;
    row     : row_t;
  end;

var
  -- pool
  current     : version_t;
  old         : version_t;
  state       : vip_state_t;
  configured  : boolean;
  count       : 0..FULL;
  clearing    : boolean;
  filter      : array [flow_t] of boolean;
  filter_msg  : array [flow_t] of boolean;
  pool        : array [parity_t] of row_t;

  -- bank
  table       : array [way_t] of entry_t;
  pend        : array [entry_i] of pend_entry_t;
  version_msg : array [entry_i] of version_msg_t;
  touch_msg   : array [way_t] of touch_msg_t;
  sweep       : sweep_state_t;

  -- checker
  binding     : array [flow_t] of binding_t;

-- ==========================================================================
-- Functions
-- ==========================================================================

function drained() : boolean;
begin
  return (forall p : entry_i do !version_msg[p].valid end)
       & (forall f : flow_t do !filter_msg[f] end);
end;

function claimed(w : way_t) : boolean;
begin
  return exists p : entry_i do pend[p].state != FREE & pend[p].way = w end;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_pend(var e : pend_entry_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure unbind(f : flow_t);
begin
  undefine binding[f];
  binding[f].valid := false;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  current := 0;
  old := 0;
  state := NORMAL;
  configured := false;
  count := FULL;
  clearing := false;
  for f : flow_t do
    filter[f] := false;
    filter_msg[f] := false;
    unbind(f);
  end;
  for r : parity_t do pool[r] := VERSIONS; end;
  for w : way_t do
    clear_entry(table[w]);
    undefine touch_msg[w];
    touch_msg[w].valid := false;
  end;
  for p : entry_i do
    clear_pend(pend[p]);
    undefine version_msg[p];
    version_msg[p].valid := false;
  end;
  sweep := IDLE;
end;

-- ==========================================================================
-- Lookup, from compare to result
-- ==========================================================================

-- collide sets the other flow's three filter bits as well, as a hash
-- collision in the filter can.
ruleset f : flow_t do
ruleset collide : boolean do
rule "lookup"
  !collide | (configured & state = PENDING)
==>
var
  hit      : boolean;
  known    : boolean;
  stored   : version_t;
  entry    : entry_i;
  found    : boolean;
  way      : way_t;
  refused  : boolean;
  miss     : version_t;
  final    : version_t;
  stale    : boolean;
begin
  -- Bank compare
  hit := false;
  known := false;
  for w : way_t do
    if !hit & table[w].valid & table[w].digest = f then
      hit := true;
      known := true;
      stored := table[w].version;
      if table[w].idle then
        touch_msg[w].valid := true;
        touch_msg[w].digest := f;
      end;
    end;
  end;
  for p : entry_i do
    if !hit & pend[p].state != FREE & pend[p].digest = f then
      hit := true;
      entry := p;
      if pend[p].state = READY then
        known := true;
        stored := pend[p].version;
      end;
    end;
  end;

  -- Allocate
  refused := false;
  if !hit then
    found := false;
    for w : way_t do
      if !found & !table[w].valid & !claimed(w) & !touch_msg[w].valid then
        found := true;
        way := w;
      end;
    end;
    refused := !found;
    if found then
      found := false;
      for p : entry_i do
        if !found & pend[p].state = FREE then
          found := true;
          entry := p;
        end;
      end;
      assert found "no free pending entry";
      pend[entry].state := WAITING;
      pend[entry].digest := f;
      pend[entry].way := way;
      pend[entry].swept := false;
      undefine pend[entry].version;
    end;
  end;

  -- Miss version
  if !configured | state = NORMAL then
    miss := current;
  elsif state = PENDING then
    miss := old;
  elsif filter[f] then
    miss := old;
  else
    miss := current;
  end;

  if hit & known then
    final := stored;
  else
    final := miss;
  end;

  if hit & !known then
    assert version_msg[entry].valid -> version_msg[entry].version = miss
      "pending hit given another version than its entry";
    cover true "hit on a pending entry without version";
  end;

  if !hit & !refused then
    version_msg[entry].valid := true;
    version_msg[entry].version := miss;
    version_msg[entry].discard := !configured;
  end;

  if !hit & configured & state = PENDING then
    filter_msg[f] := true;
    if collide then
      for g : flow_t do filter_msg[g] := true; end;
    end;
  end;

  -- Result
  stale := final != current & final != old;
  assert !stale "stale result";
  if configured & final = old & old != current then
    count := 0;
  end;

  cover refused "insert refused";
  cover configured & state = TRANSIT & !hit & filter[f] "TRANSIT miss in the filter";
  cover configured & final = old & old != current & state = NORMAL "old version after UPDATE_END";

  if refused | stale | !configured then
    unbind(f);
  else
    assert pool[final % 2] != VERSIONS "configured VIP serves an empty pool row";
    if binding[f].valid then
      assert binding[f].version = final & binding[f].row = pool[final % 2]
        "flow sees a second version or backend without a slow-path result";
    else
      binding[f].valid := true;
      binding[f].version := final;
      binding[f].row := pool[final % 2];
    end;
  end;
end;
end;
end;

-- ==========================================================================
-- Bank messages
-- ==========================================================================

ruleset p : entry_i do
rule "version arrives"
  version_msg[p].valid
==>
begin
  if pend[p].state != WAITING then
    error "version for an entry that is not waiting";
  end;
  if version_msg[p].discard then
    clear_pend(pend[p]);
  else
    pend[p].state := READY;
    pend[p].version := version_msg[p].version;
  end;
  undefine version_msg[p];
  version_msg[p].valid := false;
end;

rule "write-back"
  pend[p].state = READY
==>
begin
  if table[pend[p].way].valid then
    error "write-back over a valid way";
  end;
  table[pend[p].way].valid := true;
  table[pend[p].way].digest := pend[p].digest;
  table[pend[p].way].version := pend[p].version;
  table[pend[p].way].idle := false;
  clear_pend(pend[p]);
end;
end;

ruleset w : way_t do
rule "touch arrives"
  touch_msg[w].valid
==>
begin
  if !table[w].valid | table[w].digest != touch_msg[w].digest then
    error "touch for an entry that is gone";
  end;
  table[w].idle := false;
  undefine touch_msg[w];
  touch_msg[w].valid := false;
end;
end;

-- ==========================================================================
-- Aging
-- ==========================================================================

-- A write-back takes a bounded number of cycles and the sweep period is at
-- least one tick, so every entry pending at the end of a sweep is written
-- before the next sweep starts.
rule "sweep starts"
  sweep = IDLE & !(exists p : entry_i do pend[p].state != FREE & pend[p].swept end)
==>
begin
  sweep := STARTED;
end;

-- One set, so the sweep step is one read-modify-write. Ready pending
-- entries and queued touches are merged into it, marked idle.
rule "sweep step"
  sweep = STARTED
==>
begin
  for w : way_t do
    if table[w].valid then
      if touch_msg[w].valid then
        table[w].idle := true;
        undefine touch_msg[w];
        touch_msg[w].valid := false;
      elsif table[w].idle then
        unbind(table[w].digest);
        clear_entry(table[w]);
        cover true "sweep invalidates an entry";
      else
        table[w].idle := true;
      end;
    end;
  end;
  for p : entry_i do
    if pend[p].state = READY then
      table[pend[p].way].valid := true;
      table[pend[p].way].digest := pend[p].digest;
      table[pend[p].way].version := pend[p].version;
      table[pend[p].way].idle := true;
      clear_pend(pend[p]);
    end;
  end;
  sweep := STEPPED;
end;

rule "sweep ends"
  sweep = STEPPED
==>
begin
  if count < FULL then count := count + 1; end;
  for p : entry_i do
    if pend[p].state != FREE then pend[p].swept := true; end;
  end;
  sweep := IDLE;
end;

-- ==========================================================================
-- Configuration
-- ==========================================================================

ruleset n : version_t do
rule "UPDATE_BEGIN"
  drained() & state = NORMAL & !clearing
  & n % 2 != current % 2 & n != old & count = FULL
==>
begin
  assert forall w : way_t do table[w].valid -> table[w].version = current end
       & forall p : entry_i do pend[p].state = READY -> pend[p].version = current end
    "entry of a version other than the current one at UPDATE_BEGIN";
  old := current;
  current := n;
  state := PENDING;
  count := 0;
end;

rule "POOL_WRITE"
  state = PENDING & n = current
==>
begin
  pool[n % 2] := n;
end;
end;

-- Software writes the new version's pool row before it commits.
rule "UPDATE_COMMIT"
  drained() & state = PENDING & pool[current % 2] = current
==>
begin
  state := TRANSIT;
  configured := true;
end;

rule "UPDATE_END"
  drained() & state = TRANSIT
==>
begin
  state := NORMAL;
  clearing := true;
end;

rule "filter clear ends"
  clearing
==>
begin
  for f : flow_t do filter[f] := false; end;
  clearing := false;
end;

ruleset f : flow_t do
rule "filter write"
  filter_msg[f]
==>
begin
  if state != PENDING then
    error "filter write outside PENDING";
  end;
  filter[f] := true;
  filter_msg[f] := false;
end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "one entry per digest"
  forall f : flow_t do
    forall w : way_t do
      (table[w].valid & table[w].digest = f)
      -> !(exists p : entry_i do pend[p].state != FREE & pend[p].digest = f end)
    end
  end;

liveness "messages drain"
  drained() & sweep = IDLE
  & (forall p : entry_i do pend[p].state = FREE end)
  & (forall w : way_t do !touch_msg[w].valid end);

cover "second update begins" state = PENDING & configured;
