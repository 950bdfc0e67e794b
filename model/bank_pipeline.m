-- ==========================================================================
-- bank_pipeline.m : connection bank pipeline, cycle by cycle
-- ==========================================================================

-- One rule firing is one edge of clk, and every signal that the RTL decodes
-- in a cycle is computed from the state before the edge. The environment
-- chooses the request captured into the request register (only while
-- req_ready was high), an age_start pulse (only while no sweep runs) and
-- ver_discard for the lookup whose version arrives. The miss version of a
-- lookup is the tag of its own flow, so that a version written into another
-- entry is seen as wrong data. The model holds one set, so every set
-- compare of the RTL is true.

const
  WAYS         : 2;
  FLOWS        : 2;
  PENDING      : 8;
  TOUCHES      : 8;
  FORCE_COUNT  : 3;
  INSERT_BOUND : 18;
  AGING_SWEEPS : 2;

type
  way_t     : 0..WAYS-1;
  flow_t    : 0..FLOWS-1;
  request_t : 0..FLOWS;
  row_t     : 0..PENDING-1;
  touches_t : 0..TOUCHES;
  sweeps_t  : 0..AGING_SWEEPS;

  entry_t : record
    valid   : boolean;
    digest  : flow_t;
    version : flow_t;
    idle    : boolean;
  end;

  -- WAITING is valid without version, READY valid with version
  row_state_t : enum { FREE, WAITING, READY };

  row_entry_t : record
    state   : row_state_t;
    digest  : flow_t;
    way     : way_t;
    version : flow_t;
  end;

  request_reg_t : record
    valid  : boolean;
    digest : flow_t;
  end;

  compare_reg_t : record
    valid  : boolean;
    digest : flow_t;
    data   : array [way_t] of entry_t;
  end;

  allocate_reg_t : record
    valid : boolean;
    row   : row_t;
    flow  : flow_t;
  end;

  version_reg_t : record
    valid   : boolean;
    row     : row_t;
    value   : flow_t;
    discard : boolean;
  end;

  engine_state_t : enum { IDLE, DATA, WRITE };

  bank_t : record
    table        : array [way_t] of entry_t;
    rows         : array [row_t] of row_entry_t;
    touch        : array [way_t] of touches_t;
    request      : request_reg_t;
    compare      : compare_reg_t;
    allocate_d3  : allocate_reg_t;
    version_d4   : version_reg_t;
    state        : engine_state_t;
    op_sweep     : boolean;
    op_insert    : boolean;
    op_row       : row_t;
    set_data     : array [way_t] of entry_t;
    hit_mask     : array [way_t] of boolean;
    sweep_active : boolean;
    wait_count   : 0..7;
    force_shift  : 0..3;
    ready        : boolean;
  end;

var
  b : bank_t;

  -- checker state
  live           : array [flow_t] of boolean;
  touch_flow     : array [way_t] of flow_t;
  hit_after_read : array [way_t] of boolean;
  sweeps_since   : array [flow_t] of sweeps_t;
  insert_age     : 0..INSERT_BOUND;

-- ==========================================================================
-- Functions
-- ==========================================================================

function row_count(s : bank_t) : 0..PENDING;
var n : 0..PENDING;
begin
  n := 0;
  for p : row_t do
    if s.rows[p].state != FREE then n := n + 1; end;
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

function lookups_in_flight(s : bank_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if s.request.valid then n := n + 1; end;
  if s.compare.valid then n := n + 1; end;
  return n;
end;

function insert_work(s : bank_t) : boolean;
begin
  return exists p : row_t do s.rows[p].state = READY end;
end;

function touch_valid(s : bank_t) : boolean;
begin
  return exists w : way_t do s.touch[w] > 0 end;
end;

function work(s : bank_t) : boolean;
begin
  -- A sweep step waits while a row of its set has no version yet
  return insert_work(s) | touch_valid(s)
       | (s.sweep_active & !(exists p : row_t do s.rows[p].state = WAITING end));
end;

function claimed(s : bank_t; w : way_t) : boolean;
begin
  return exists p : row_t do s.rows[p].state != FREE & s.rows[p].way = w end;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_row(var e : row_entry_t);
begin
  undefine e;
  e.state := FREE;
end;

procedure clear_operation(var s : bank_t);
begin
  s.state := IDLE;
  undefine s.op_sweep;
  undefine s.op_insert;
  undefine s.op_row;
  undefine s.set_data;
  undefine s.hit_mask;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

-- The state after the clearing of all sets, when req_ready first rises
startstate "cleared"
begin
  undefine b;
  for w : way_t do
    clear_entry(b.table[w]);
    b.touch[w] := 0;
    hit_after_read[w] := false;
  end;
  for p : row_t do clear_row(b.rows[p]); end;
  b.request.valid := false;
  b.compare.valid := false;
  b.allocate_d3.valid := false;
  b.version_d4.valid := false;
  clear_operation(b);
  b.sweep_active := false;
  b.wait_count := 0;
  b.force_shift := 0;
  b.ready := true;
  undefine touch_flow;
  for f : flow_t do
    live[f] := false;
    sweeps_since[f] := 0;
  end;
  insert_age := 0;
end;

-- ==========================================================================
-- One clock edge
-- ==========================================================================

ruleset request : request_t do
ruleset start : boolean do
ruleset discard : boolean do
rule "clock"
  (request = FLOWS | b.ready)
  & (!start | !b.sweep_active)
  & (!discard | b.allocate_d3.valid)
==>
var
  o             : bank_t;
  lookup_owns   : boolean;
  insert_row    : row_t;
  found         : boolean;
  select_sweep  : boolean;
  read_grant    : boolean;
  write_grant   : boolean;
  blocked_read  : boolean;
  blocked_write : boolean;
  blocked       : boolean;
  force_trigger : boolean;
  force_low     : boolean;
  old           : entry_t;
  live_way      : boolean;
  insert_way    : boolean;
  row           : row_entry_t;
  flow          : flow_t;
  way_hit       : array [way_t] of boolean;
  table_hit     : boolean;
  hit_way       : way_t;
  pending_hit   : boolean;
  hit_row       : row_t;
  way           : way_t;
  free_row      : row_t;
begin
  o := b;

  -- Work selection
  lookup_owns := o.request.valid;
  found := false;
  for p : row_t do
    if !found & o.rows[p].state = READY then
      found := true;
      insert_row := p;
    end;
  end;
  select_sweep := !insert_work(o) & !touch_valid(o);

  -- Macro grants
  read_grant := o.state = IDLE & work(o) & !lookup_owns;
  write_grant := o.state = WRITE & !lookup_owns
               & !(o.op_sweep & o.compare.valid);

  -- Forced slot
  blocked_read := o.state = IDLE & work(o) & lookup_owns;
  blocked_write := o.state = WRITE & !write_grant;
  blocked := blocked_read | blocked_write;
  force_trigger := blocked & o.force_shift = 0 & o.wait_count = FORCE_COUNT;
  force_low := force_trigger | o.force_shift % 2 = 1;

  -- Maintenance write
  if write_grant then
    cover o.op_sweep & o.hit_mask[0] "sweep write after a hit in its window";
    cover !o.op_sweep & o.compare.valid "write with a lookup of the set in the compare stage";
    if o.op_insert then
      row := o.rows[o.op_row];
      assert row.state = READY "write-back of an entry without version";
      assert !o.set_data[row.way].valid "write-back over a valid way";
    end;

    for w : way_t do
      old := o.set_data[w];
      live_way := o.touch[w] > 0 | (o.op_sweep & o.hit_mask[w]);
      insert_way := false;
      if o.op_insert then insert_way := row.way = w; end;
      if o.touch[w] > 0 then
        assert old.valid "touch queued for an invalid way";
        assert old.digest = touch_flow[w] "touch applied to another flow";
      end;
      if insert_way then
        b.table[w].valid := true;
        b.table[w].digest := row.digest;
        b.table[w].version := row.version;
        b.table[w].idle := false;
      elsif old.valid then
        if o.op_sweep & old.idle & !live_way then
          cover true "sweep invalidates an entry";
          live[old.digest] := false;
          clear_entry(b.table[w]);
        else
          b.table[w] := old;
          b.table[w].idle := o.op_sweep | (old.idle & !live_way);
        end;
      else
        clear_entry(b.table[w]);
      end;
      if o.op_sweep & hit_after_read[w] then
        assert b.table[w].valid "sweep invalidated an entry hit after its read";
      end;
      b.touch[w] := 0;
    end;

    if o.op_insert then
      clear_row(b.rows[o.op_row]);
    end;

    if o.op_sweep then
      b.sweep_active := false;
      for f : flow_t do
        if sweeps_since[f] = AGING_SWEEPS then
          assert !live[f] "entry outlived AGING_SWEEPS sweeps after its last lookup";
        end;
      end;
    end;

    clear_operation(b);
  end;

  -- Maintenance read
  -- The set data register loads one edge after the read, but no write can
  -- come between, so the model takes the table at the read.
  if read_grant then
    b.state := DATA;
    b.op_sweep := select_sweep;
    b.op_insert := insert_work(o);
    if insert_work(o) then
      b.op_row := insert_row;
    end;
    b.set_data := o.table;
    for w : way_t do
      b.hit_mask[w] := false;
      hit_after_read[w] := false;
    end;
  elsif o.state = DATA then
    b.state := WRITE;
  end;

  -- Forced slot registers
  if force_trigger then
    cover blocked_read "forced slot for a read";
    cover blocked_write "forced slot for a write";
    if blocked_read then b.force_shift := 2; else b.force_shift := 1; end;
  else
    b.force_shift := o.force_shift / 2;
  end;
  if !blocked | force_trigger then
    b.wait_count := 0;
  elsif o.force_shift = 0 & o.wait_count != 7 then
    b.wait_count := o.wait_count + 1;
  end;

  -- Write-back latency
  if (write_grant & o.op_insert) | !insert_work(o) then
    insert_age := 0;
  else
    assert insert_age < INSERT_BOUND "write-back later than INSERT_BOUND edges";
    insert_age := insert_age + 1;
  end;

  -- Version write, D+4
  if o.version_d4.valid then
    assert o.rows[o.version_d4.row].state = WAITING "version for an entry not waiting";
    if o.version_d4.discard then
      cover true "pending entry discarded";
      live[o.rows[o.version_d4.row].digest] := false;
      clear_row(b.rows[o.version_d4.row]);
    else
      b.rows[o.version_d4.row].version := o.version_d4.value;
      b.rows[o.version_d4.row].state := READY;
    end;
  end;

  -- Version input register, D+3
  b.version_d4.valid := o.allocate_d3.valid;
  if o.allocate_d3.valid then
    b.version_d4.row := o.allocate_d3.row;
    b.version_d4.value := o.allocate_d3.flow;
    b.version_d4.discard := discard;
  else
    undefine b.version_d4;
    b.version_d4.valid := false;
  end;

  -- Compare and allocate, D+2
  undefine b.allocate_d3;
  b.allocate_d3.valid := false;
  if o.compare.valid then
    flow := o.compare.digest;
    sweeps_since[flow] := 0;

    table_hit := false;
    for w : way_t do
      way_hit[w] := o.compare.data[w].valid & o.compare.data[w].digest = flow;
      if way_hit[w] then
        assert !table_hit "two ways hit";
        table_hit := true;
        hit_way := w;
      end;
    end;

    pending_hit := false;
    for p : row_t do
      if o.rows[p].state != FREE & o.rows[p].digest = flow then
        assert !pending_hit "two pending entries hit";
        pending_hit := true;
        hit_row := p;
      end;
    end;

    -- The response ORs the two versions, which needs one hit at most
    assert !(table_hit & pending_hit) "hit in the table and in a pending entry";

    if o.state != IDLE & !write_grant then
      for w : way_t do
        b.hit_mask[w] := o.hit_mask[w] | way_hit[w];
      end;
    end;

    if table_hit then
      assert o.compare.data[hit_way].version = flow "hit returned another flow's version";
      hit_after_read[hit_way] := true;
      if o.compare.data[hit_way].idle then
        cover o.state != IDLE & o.op_sweep "touch while a sweep step is open";
        cover write_grant "touch posted on the edge of a write";
        assert touch_count(o) < TOUCHES "touch queue overflow";
        b.touch[hit_way] := b.touch[hit_way] + 1;
        touch_flow[hit_way] := flow;
      end;

    elsif pending_hit then
      -- rsp_pending while the version has not arrived, else rsp_version
      if o.rows[hit_row].state = READY then
        assert o.rows[hit_row].version = flow "pending hit returned another flow's version";
        cover true "hit on a pending entry with its version";
        cover write_grant & o.op_insert & o.op_row = hit_row "hit on an entry being written";
      else
        cover o.version_d4.valid & o.version_d4.row = hit_row "hit two edges after allocation";
        cover o.allocate_d3.valid & o.allocate_d3.row = hit_row "hit one edge after allocation";
      end;

    else
      assert !live[flow] "lookup missed an entry allocated before it";
      found := false;
      for w : way_t do
        if !found & !o.compare.data[w].valid & !claimed(o, w) & o.touch[w] = 0 then
          found := true;
          way := w;
        end;
      end;
      cover !found "insert refused";
      cover found & way = WAYS - 1 "miss takes a higher way";
      if found then
        assert row_count(o) < PENDING "miss found the pending buffer full";
        found := false;
        for p : row_t do
          if !found & o.rows[p].state = FREE then
            found := true;
            free_row := p;
          end;
        end;
        b.rows[free_row].state := WAITING;
        b.rows[free_row].digest := flow;
        b.rows[free_row].way := way;
        live[flow] := true;
        b.allocate_d3.valid := true;
        b.allocate_d3.row := free_row;
        b.allocate_d3.flow := flow;
      end;
    end;
  end;

  -- Macro read for the lookup, D+1
  if o.request.valid then
    b.compare.valid := true;
    b.compare.digest := o.request.digest;
    b.compare.data := o.table;
  else
    undefine b.compare;
    b.compare.valid := false;
  end;

  -- Request register, D
  if request = FLOWS then
    undefine b.request;
    b.request.valid := false;
  else
    b.request.valid := true;
    b.request.digest := request;
  end;

  -- Sweep start. A sweep that starts on the edge of a lookup's compare does
  -- not start after it, so it does not count for that flow.
  if start then
    b.sweep_active := true;
    for f : flow_t do
      if sweeps_since[f] < AGING_SWEEPS & !(o.compare.valid & o.compare.digest = f) then
        sweeps_since[f] := sweeps_since[f] + 1;
      end;
    end;
  end;

  -- Ready, registered from the present counts
  b.ready := !force_low
           & row_count(o) + lookups_in_flight(o) + 1 < PENDING
           & touch_count(o) + lookups_in_flight(o) + 1 < TOUCHES;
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
       -> !(exists p : row_t do b.rows[p].state != FREE & b.rows[p].digest = f end)
     end)
    & (forall w1 : way_t do forall w2 : way_t do
         (w1 != w2 & b.table[w1].valid & b.table[w2].valid)
         -> b.table[w1].digest != b.table[w2].digest
       end end)
    & (forall p1 : row_t do forall p2 : row_t do
         (p1 != p2 & b.rows[p1].state != FREE & b.rows[p2].state != FREE)
         -> b.rows[p1].digest != b.rows[p2].digest
       end end)
  end;

invariant "pending entry claims one free way"
  forall p : row_t do
    b.rows[p].state != FREE
    -> (!b.table[b.rows[p].way].valid
        & !(exists q : row_t do q != p & b.rows[q].state != FREE
                                & b.rows[q].way = b.rows[p].way end))
  end;

liveness "bank drains"
  !b.request.valid & !b.compare.valid & !b.allocate_d3.valid & !b.version_d4.valid
  & b.state = IDLE & !b.sweep_active
  & (forall p : row_t do b.rows[p].state = FREE end)
  & (forall w : way_t do b.touch[w] = 0 end);
