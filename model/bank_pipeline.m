-- ==========================================================================
-- bank_pipeline.m : connection bank pipeline, cycle by cycle
-- ==========================================================================

-- One rule firing is one edge of clk. The environment chooses, at each edge,
-- the request captured into the request register (only while req_ready was
-- high), an age_start pulse (only while no sweep runs) and ver_discard for
-- the lookup whose version arrives. ver_version of a lookup is the tag of
-- its own flow, so that a version in the wrong entry is seen as wrong data.

const
  WAYS       : 2;
  FLOWS      : 2;
  PENDING    : 8;
  TOUCHES    : 8;
  FORCE_WAIT : 4;
  FORCE_HOLD : 3;
  RMW_BOUND  : 8;

type
  way_t      : 0..WAYS-1;
  flow_t     : 0..FLOWS-1;
  request_t  : 0..FLOWS;
  pend_t     : 0..PENDING-1;
  touches_t  : 0..TOUCHES;
  sweeps_t   : 0..2;

  entry_t : record
    valid   : boolean;
    digest  : flow_t;
    version : flow_t;
    idle    : boolean;
  end;

  pend_state_t : enum { FREE, WAITING, READY, WRITTEN };

  pend_entry_t : record
    state   : pend_state_t;
    digest  : flow_t;
    way     : way_t;
    version : flow_t;
  end;

  lookup_t : record
    valid  : boolean;
    digest : flow_t;
  end;

  compare_t : record
    valid  : boolean;
    digest : flow_t;
    data   : array [way_t] of entry_t;
  end;

  alloc_t : record
    valid   : boolean;
    index   : pend_t;
    digest  : flow_t;
    discard : boolean;
  end;

  engine_state_t : enum { IDLE, READ, MERGE };

  bank_t : record
    table        : array [way_t] of entry_t;
    pend         : array [pend_t] of pend_entry_t;
    touch        : array [way_t] of touches_t;
    touch_digest : array [way_t] of flow_t;
    req          : lookup_t;
    cmp          : compare_t;
    rsp          : alloc_t;
    ver          : alloc_t;
    engine       : engine_state_t;
    engine_data  : array [way_t] of entry_t;
    engine_sweep : boolean;
    sweep_busy   : boolean;
    wait         : 0..FORCE_WAIT;
    hold         : 0..FORCE_HOLD;
    ready        : boolean;
  end;

var
  b : bank_t;

  -- checker state
  live           : array [flow_t] of boolean;
  hit_after_read : array [way_t] of boolean;
  sweeps_since   : array [flow_t] of sweeps_t;
  work_age       : 0..RMW_BOUND;

-- ==========================================================================
-- Helpers
-- ==========================================================================

function pend_count(s : bank_t) : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for p : pend_t do
    if s.pend[p].state != FREE then n := n + 1; end;
  end;
  return n;
end;

function touch_count(s : bank_t) : 0..TOUCHES * WAYS;
var n : 0..TOUCHES * WAYS;
begin
  n := 0;
  for w : way_t do n := n + s.touch[w]; end;
  return n;
end;

function in_flight(s : bank_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s.req.valid then n := n + 1; end;
  if s.cmp.valid then n := n + 1; end;
  return n;
end;

function has_work(s : bank_t) : boolean;
begin
  return s.sweep_busy
       | (exists p : pend_t do s.pend[p].state = READY end)
       | (exists w : way_t do s.touch[w] > 0 end);
end;

function claimed(s : bank_t; w : way_t) : boolean;
begin
  return exists p : pend_t do s.pend[p].state != FREE & s.pend[p].way = w end;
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

procedure clear_alloc(var a : alloc_t);
begin
  undefine a;
  a.valid := false;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  undefine b;
  for w : way_t do
    clear_entry(b.table[w]);
    b.touch[w] := 0;
    hit_after_read[w] := false;
  end;
  for p : pend_t do clear_pend(b.pend[p]); end;
  b.req.valid := false;
  b.cmp.valid := false;
  clear_alloc(b.rsp);
  clear_alloc(b.ver);
  b.engine := IDLE;
  b.engine_sweep := false;
  b.sweep_busy := false;
  b.wait := 0;
  b.hold := 0;
  b.ready := true;
  for f : flow_t do
    live[f] := false;
    sweeps_since[f] := 0;
  end;
  work_age := 0;
end;

-- ==========================================================================
-- One clock edge
-- ==========================================================================

ruleset request : request_t do
ruleset start : boolean do
ruleset discard : boolean do
rule "clock"
  (request = FLOWS | b.ready)
  & (!start | !b.sweep_busy)
  & (!discard | b.rsp.valid)
==>
var
  o         : bank_t;
  merged    : entry_t;
  do_write  : boolean;
  do_read   : boolean;
  blocked   : boolean;
  flow      : flow_t;
  hit       : boolean;
  way       : way_t;
  found     : boolean;
  index     : pend_t;
begin
  o := b;

  -- Maintenance write
  -- The write needs a free macro edge and no lookup in the compare stage,
  -- so that touches from that compare are already queued when it merges.
  do_write := o.engine = MERGE & !o.req.valid & !o.cmp.valid;
  do_read := o.engine = IDLE & !o.req.valid & has_work(o);

  for p : pend_t do
    if o.pend[p].state = WRITTEN then clear_pend(b.pend[p]); end;
  end;

  if do_write then
    for w : way_t do
      merged := o.engine_data[w];
      -- A sweep step marks touched ways idle but keeps them, so an entry
      -- touched just before the read still goes by the second sweep after.
      if merged.valid then
        if o.engine_sweep then
          if merged.idle & o.touch[w] = 0 then
            clear_entry(merged);
          else
            merged.idle := true;
          end;
        elsif o.touch[w] > 0 then
          merged.idle := false;
        end;
      else
        assert o.touch[w] = 0 "touch queued for an invalid way";
      end;
      if o.touch[w] > 0 then
        assert o.engine_data[w].digest = o.touch_digest[w] "touch applied to another flow";
      end;
      if o.engine_sweep & hit_after_read[w] then
        assert merged.valid "sweep invalidated an entry hit after its read";
      end;
      if o.engine_sweep & o.engine_data[w].valid & !merged.valid then
        cover true "sweep invalidates an entry";
        live[o.engine_data[w].digest] := false;
      end;
      b.table[w] := merged;
      b.touch[w] := 0;
      undefine b.touch_digest[w];
    end;

    for p : pend_t do
      if o.pend[p].state = READY then
        assert !b.table[o.pend[p].way].valid "write-back over a valid way";
        b.table[o.pend[p].way].valid := true;
        b.table[o.pend[p].way].digest := o.pend[p].digest;
        b.table[o.pend[p].way].version := o.pend[p].version;
        b.table[o.pend[p].way].idle := o.engine_sweep;
        b.pend[p].state := WRITTEN;
      end;
    end;

    if o.engine_sweep then
      b.sweep_busy := false;
      for f : flow_t do
        if sweeps_since[f] = 2 then
          assert !live[f] "entry outlived the second sweep after its last lookup";
        end;
      end;
    end;

    b.engine := IDLE;
    b.engine_sweep := false;
    undefine b.engine_data;
  end;

  -- Maintenance read
  if do_read then
    b.engine := READ;
    b.engine_data := o.table;
    b.engine_sweep := o.sweep_busy;
    for w : way_t do hit_after_read[w] := false; end;
  elsif o.engine = READ then
    b.engine := MERGE;
  end;

  -- Forced slot
  blocked := (o.engine = IDLE & has_work(o) & !do_read)
           | (o.engine = MERGE & !do_write);
  if o.hold > 0 then
    b.hold := o.hold - 1;
  end;
  if do_write | !(has_work(o) | o.engine != IDLE) then
    b.wait := 0;
  elsif blocked then
    if o.wait + 1 >= FORCE_WAIT then
      cover true "forced slot";
      b.wait := 0;
      b.hold := FORCE_HOLD;
    else
      b.wait := o.wait + 1;
    end;
  end;

  if do_write | !(has_work(o) | o.engine != IDLE) then
    work_age := 0;
  else
    assert work_age < RMW_BOUND "maintenance write later than RMW_BOUND cycles";
    work_age := work_age + 1;
  end;

  -- Version write, D+4
  if o.ver.valid then
    if o.ver.discard then
      assert o.pend[o.ver.index].state = WAITING "discard for an entry not waiting";
      cover true "pending entry discarded";
      live[o.pend[o.ver.index].digest] := false;
      clear_pend(b.pend[o.ver.index]);
    else
      assert o.pend[o.ver.index].state = WAITING "version for an entry not waiting";
      b.pend[o.ver.index].version := o.ver.digest;
      b.pend[o.ver.index].state := READY;
    end;
  end;

  -- Version input register, D+3
  b.ver := o.rsp;
  if o.rsp.valid then
    b.ver.discard := discard;
  end;

  -- Compare and allocate, D+2
  clear_alloc(b.rsp);
  if o.cmp.valid then
    flow := o.cmp.digest;
    sweeps_since[flow] := 0;
    hit := false;

    for w : way_t do
      if !hit & o.cmp.data[w].valid & o.cmp.data[w].digest = flow then
        hit := true;
        assert o.cmp.data[w].version = flow "hit returned another flow's version";
        hit_after_read[w] := true;
        if o.cmp.data[w].idle then
          cover o.engine_sweep "touch while a sweep step is open";
          assert o.touch[w] < TOUCHES "touch queue overflow";
          b.touch[w] := o.touch[w] + 1;
          b.touch_digest[w] := flow;
        end;
      end;
    end;

    for p : pend_t do
      if !hit & o.pend[p].state != FREE & o.pend[p].digest = flow then
        hit := true;
        -- rsp_pending when the version has not arrived, else rsp_version
        if o.pend[p].state != WAITING then
          assert o.pend[p].version = flow "pending hit returned another flow's version";
          cover o.pend[p].state = READY "hit on a pending entry with its version";
          cover o.pend[p].state = READY & o.engine = MERGE "hit on a pending entry during its write-back";
        else
          cover o.ver.valid & o.ver.index = p "hit on a pending entry, version in the input register";
          cover o.rsp.valid & o.rsp.index = p "hit on a pending entry allocated one cycle earlier";
        end;
      end;
    end;

    if !hit then
      assert !live[flow] "lookup missed an entry allocated before it";
      found := false;
      for w : way_t do
        if !found & !o.cmp.data[w].valid & !claimed(o, w) & o.touch[w] = 0 then
          found := true;
          way := w;
        end;
      end;
      cover !found "insert refused";
      cover found & way = WAYS - 1 "miss takes a higher way";
      if found then
        assert pend_count(o) < PENDING "miss found the pending buffer full";
        found := false;
        for p : pend_t do
          if !found & o.pend[p].state = FREE then
            found := true;
            index := p;
          end;
        end;
        b.pend[index].state := WAITING;
        b.pend[index].digest := flow;
        b.pend[index].way := way;
        undefine b.pend[index].version;
        live[flow] := true;
        b.rsp.valid := true;
        b.rsp.index := index;
        b.rsp.digest := flow;
      end;
    end;
  end;

  -- Macro read, D+1
  if o.req.valid then
    b.cmp.valid := true;
    b.cmp.digest := o.req.digest;
    b.cmp.data := o.table;
  else
    undefine b.cmp;
    b.cmp.valid := false;
  end;

  -- Request register, D
  if request = FLOWS then
    undefine b.req;
    b.req.valid := false;
  else
    b.req.valid := true;
    b.req.digest := request;
  end;

  -- Sweep start
  if start then
    b.sweep_busy := true;
    for f : flow_t do
      if sweeps_since[f] < 2 then sweeps_since[f] := sweeps_since[f] + 1; end;
    end;
  end;

  -- Ready, registered from the present counts
  b.ready := pend_count(o) + in_flight(o) + 1 < PENDING
           & touch_count(o) + in_flight(o) + 1 < TOUCHES
           & b.hold = 0;
end;
end;
end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "one entry per digest"
  forall f : flow_t do
    (forall w : way_t do
       (b.table[w].valid & b.table[w].digest = f)
       -> !(exists p : pend_t do
              (b.pend[p].state = WAITING | b.pend[p].state = READY)
              & b.pend[p].digest = f end)
     end)
    & (forall w1 : way_t do forall w2 : way_t do
         (w1 != w2 & b.table[w1].valid & b.table[w2].valid)
         -> b.table[w1].digest != b.table[w2].digest
       end end)
    & (forall p1 : pend_t do forall p2 : pend_t do
         (p1 != p2 & b.pend[p1].state != FREE & b.pend[p2].state != FREE)
         -> b.pend[p1].digest != b.pend[p2].digest
       end end)
  end;

invariant "pending entry claims one free way"
  forall p : pend_t do
    (b.pend[p].state = WAITING | b.pend[p].state = READY)
    -> (!b.table[b.pend[p].way].valid
        & !(exists q : pend_t do q != p & b.pend[q].state != FREE
                                 & b.pend[q].way = b.pend[p].way end))
  end;

liveness "bank drains"
  !b.req.valid & !b.cmp.valid & !b.rsp.valid & !b.ver.valid
  & b.engine = IDLE & !b.sweep_busy
  & (forall p : pend_t do b.pend[p].state = FREE end)
  & (forall w : way_t do b.touch[w] = 0 end);
