-- redgum_iotlb message protocol

const
  SLOTS : 2;
  TAGS : 2;
  INVS : 2;
  PASIDS : 2;
  MAX_COUNT : 4;

  -- rule switches, all false for the specified rules
  FLAW_R1 : false;
  FLAW_R2 : false;
  FLAW_FILLED_COUNT : false;
  FLAW_CLEAR_VALID : false;
  FLAW_CLEAN_AT_END : false;
  FLAW_NO_ISSUE_CHECK : false;
  FLAW_ENABLE_ONLY : false;
  FLAW_ACTIVE_MISS : false;
  FLAW_ACTIVE_MISS_UNCOUNTED : false;
  FLAW_FAULT_DESCRIPTOR : false;
  FLAW_FAULT_KEEPS_COUNT : false;
  FLAW_RETIRE_FAULT : false;
  FLAW_NO_DRAIN : false;

type
  slot_t : scalarset(SLOTS);
  tag_t : scalarset(TAGS);
  inv_t : scalarset(INVS);
  pasid_t : scalarset(PASIDS);
  count_t : 0..MAX_COUNT;

  owner_t : record
    owned : boolean;
    id : inv_t;
  end;

  -- A translation carries the PASID it was walked for, and the invalidation
  -- that first made it stale at the host.  It becomes DONE when that
  -- invalidation completes, and must then be nowhere but in a dropped fill.
  status_t : enum { FRESH, COVERED, DONE };
  translation_t : record
    pasid : pasid_t;
    status : status_t;
    covered_by : inv_t;
  end;

  engine_state_t : enum { IDLE, WAIT, HOLD, HOLD_WAIT };
  engine_t : record
    state : engine_state_t;
    pasid : pasid_t;
    held : translation_t;
  end;

  response_t : record
    valid : boolean;
    fault : boolean;
    data : translation_t;
  end;

  lookup_state_t : enum { L_IDLE, L_QUEUED, L_READ };
  lookup_t : record
    state : lookup_state_t;
    pasid : pasid_t;
    marked : boolean;
    hit : boolean;
    data : translation_t;
  end;

  bank_t : record
    valid : boolean;
    data : translation_t;
  end;

  descriptor_t : record
    valid : boolean;
    owner : owner_t;
  end;

  miss_state_t : enum { M_FREE, M_ALLOC, M_SENT, M_FILLED };
  miss_t : record
    state : miss_state_t;
    slot : slot_t;
    pasid : pasid_t;
    stale : boolean;
    owner : owner_t;
    fault : boolean;
    data : translation_t;
  end;

  walk_t : record
    valid : boolean;
    fault : boolean;
    data : translation_t;
  end;

  directory_t : record
    pasid : pasid_t;
    valid : boolean;
    enable : boolean;
    clean : boolean;
  end;

  message_t : record
    valid : boolean;
    id : inv_t;
    pasid : pasid_t;
    wide : boolean;
  end;

  entry_t : record
    valid : boolean;
    wide : boolean;
    found : boolean;
    active : boolean;
    swept : boolean;
    scanned : boolean;
    quiet : boolean;
    count : count_t;
  end;

var
  engine : array [slot_t] of engine_t;
  response : array [slot_t] of response_t;
  lookup : array [slot_t] of lookup_t;
  bank : bank_t;
  descriptor : array [slot_t] of descriptor_t;
  miss : array [tag_t] of miss_t;
  walk : array [tag_t] of walk_t;
  directory : directory_t;
  message : message_t;
  queue : array [inv_t] of entry_t;
  oldest : inv_t;
  outstanding : array [inv_t] of boolean;
  first : inv_t;

-- host view of coverage

procedure mark_cover(var t : translation_t; id : inv_t; pasid : pasid_t);
begin
  if t.status = FRESH then
    if t.pasid = pasid then
      t.status := COVERED;
      t.covered_by := id;
    end;
  end;
end;

procedure close_cover(var t : translation_t; id : inv_t);
begin
  if t.status = COVERED then
    if t.covered_by = id then
      t.status := DONE;
      undefine t.covered_by;
    end;
  end;
end;

-- counting

function older(a : inv_t; b : inv_t) : boolean;
begin
  return a != b & a = oldest;
end;

function matches(q : inv_t) : boolean;
begin
  return queue[q].valid & queue[q].found;
end;

function no_owner() : owner_t;
var o : owner_t;
begin
  o.owned := false;
  undefine o.id;
  return o;
end;

function owner_of(q : inv_t) : owner_t;
var o : owner_t;
begin
  o.owned := true;
  o.id := q;
  return o;
end;

-- Pick the oldest matching invalidation that is still active or scanning, or
-- with open_only false, the oldest matching one.
function oldest_match(open_only : boolean) : owner_t;
var o : owner_t;
begin
  o := no_owner();
  for q : inv_t do
    if matches(q) then
      if !open_only | queue[q].active | !queue[q].scanned then
        if !o.owned then
          o := owner_of(q);
        elsif older(q, o.id) then
          o := owner_of(q);
        end;
      end;
    end;
  end;
  return o;
end;

function any_active() : boolean;
begin
  return exists q : inv_t do matches(q) & queue[q].active end;
end;

function owner_at_allocation() : owner_t;
var o : owner_t;
begin
  if FLAW_R2 then
    o := oldest_match(false);
    if o.owned then
      if queue[o.id].active then
        return o;
      end;
    end;
    return no_owner();
  end;
  if any_active() then
    return oldest_match(true);
  end;
  return no_owner();
end;

procedure charge(o : owner_t);
begin
  if o.owned then
    assert "count charged to a live invalidation" queue[o.id].valid;
    queue[o.id].count := queue[o.id].count + 1;
  end;
end;

procedure release(o : owner_t);
begin
  if o.owned then
    assert "count released on a live invalidation" queue[o.id].valid;
    assert "count never negative" queue[o.id].count > 0;
    queue[o.id].count := queue[o.id].count - 1;
  end;
end;

function charged(q : inv_t) : 0..SLOTS+TAGS;
var n : 0..SLOTS+TAGS;
begin
  n := 0;
  for s : slot_t do
    if descriptor[s].valid then
      if descriptor[s].owner.owned then
        if descriptor[s].owner.id = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  for t : tag_t do
    if miss[t].state != M_FREE then
      if miss[t].owner.owned then
        if miss[t].owner.id = q then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- responses and frees

procedure send_fault(s : slot_t);
begin
  assert "one response a slot" !response[s].valid;
  response[s].valid := true;
  response[s].fault := true;
  undefine response[s].data;
end;

procedure send_translation(s : slot_t; t : translation_t);
begin
  assert "one response a slot" !response[s].valid;
  response[s].valid := true;
  response[s].fault := false;
  response[s].data := t;
end;

procedure free_lookup(s : slot_t);
begin
  lookup[s].state := L_IDLE;
  undefine lookup[s].pasid;
  undefine lookup[s].marked;
  undefine lookup[s].hit;
  undefine lookup[s].data;
end;

procedure allocate_descriptor(s : slot_t; owner : owner_t);
begin
  assert "one descriptor a slot" !descriptor[s].valid;
  descriptor[s].valid := true;
  descriptor[s].owner := owner;
end;

procedure free_descriptor(s : slot_t);
begin
  descriptor[s].valid := false;
  undefine descriptor[s].owner;
end;

procedure free_miss(t : tag_t);
begin
  miss[t].state := M_FREE;
  undefine miss[t].slot;
  undefine miss[t].pasid;
  undefine miss[t].stale;
  undefine miss[t].owner;
  undefine miss[t].fault;
  undefine miss[t].data;
end;

procedure free_entry(q : inv_t);
begin
  queue[q].valid := false;
  undefine queue[q].wide;
  undefine queue[q].found;
  undefine queue[q].active;
  undefine queue[q].swept;
  undefine queue[q].scanned;
  undefine queue[q].quiet;
  undefine queue[q].count;
end;

procedure retire(s : slot_t);
begin
  if descriptor[s].valid then
    release(descriptor[s].owner);
    free_descriptor(s);
  end;
end;

function free_tags() : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if miss[t].state = M_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function reading() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if lookup[s].state = L_READ then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate
begin
  for s : slot_t do
    engine[s].state := IDLE;
    undefine engine[s].pasid;
    undefine engine[s].held;
    response[s].valid := false;
    undefine response[s].fault;
    undefine response[s].data;
    free_lookup(s);
    free_descriptor(s);
  end;
  bank.valid := false;
  undefine bank.data;
  for t : tag_t do
    free_miss(t);
    walk[t].valid := false;
    undefine walk[t].fault;
    undefine walk[t].data;
  end;
  undefine directory.pasid;
  directory.valid := false;
  directory.enable := false;
  directory.clean := true;
  message.valid := false;
  undefine message.id;
  undefine message.pasid;
  undefine message.wide;
  for q : inv_t do
    free_entry(q);
    outstanding[q] := false;
  end;
  undefine oldest;
  undefine first;
end;

-- DMA engine

ruleset s : slot_t; p : pasid_t do
  rule "dma request"
    engine[s].state = IDLE
  ==>
  begin
    engine[s].state := WAIT;
    engine[s].pasid := p;

    -- search the directory and check the slot
    if !directory.valid | !directory.enable | descriptor[s].valid then
      send_fault(s);
    elsif directory.pasid != p then
      send_fault(s);
    else
      assert "one lookup a slot" lookup[s].state = L_IDLE;
      lookup[s].state := L_QUEUED;
      lookup[s].pasid := p;
      lookup[s].marked := false;
    end;
  end;
end;

ruleset s : slot_t do
  -- request again on a slot still held, which the block answers with a fault
  rule "dma request in flight"
    engine[s].state = HOLD
  ==>
  begin
    engine[s].state := HOLD_WAIT;
    cover "a request on a slot in flight" descriptor[s].valid;
    if descriptor[s].valid | !directory.valid | !directory.enable then
      send_fault(s);
    elsif directory.pasid != engine[s].held.pasid then
      send_fault(s);
    else
      lookup[s].state := L_QUEUED;
      lookup[s].pasid := engine[s].held.pasid;
      lookup[s].marked := false;
    end;
  end;

  rule "dma response"
    response[s].valid
  ==>
  begin
    switch engine[s].state
    case WAIT:
      if response[s].fault then
        engine[s].state := IDLE;
        if FLAW_RETIRE_FAULT then
          retire(s);
        end;
      else
        assert "answer belongs to the requesting PASID" response[s].data.pasid = engine[s].pasid;
        engine[s].state := HOLD;
        engine[s].held := response[s].data;
      end;
      undefine engine[s].pasid;
    case HOLD_WAIT:
      assert "a request on a slot in flight is answered with a fault" response[s].fault;
      engine[s].state := HOLD;
      if FLAW_RETIRE_FAULT then
        retire(s);
      end;
    else
      error "response for a slot with no request";
    end;

    response[s].valid := false;
    undefine response[s].fault;
    undefine response[s].data;
  end;

  rule "dma retire"
    engine[s].state = HOLD
  ==>
  begin
    engine[s].state := IDLE;
    undefine engine[s].held;
    retire(s);
  end;

  -- A retire of a slot with no descriptor is ignored.  Only an idle slot may
  -- send one, because a retire while the request is unanswered could free a
  -- descriptor that has just been allocated.
  rule "dma stray retire"
    engine[s].state = IDLE
  ==>
  begin
    retire(s);
  end;
end;

-- lookup

ruleset s : slot_t do
  rule "issue"
    lookup[s].state = L_QUEUED & free_tags() > reading()
  ==>
  begin
    if !FLAW_NO_ISSUE_CHECK & (lookup[s].marked | !directory.enable) then
      cover "a lookup marked by a disable is answered with a fault" lookup[s].marked & directory.enable;
      send_fault(s);
      free_lookup(s);
    else
      alias l : lookup[s] do
        l.state := L_READ;
        undefine l.marked;
        l.hit := bank.valid;
        if l.hit then
          l.data := bank.data;
        end;
      end;
    end;
  end;

  rule "compare hit"
    lookup[s].state = L_READ & lookup[s].hit
  ==>
  begin
    allocate_descriptor(s, owner_at_allocation());
    charge(descriptor[s].owner);
    send_translation(s, lookup[s].data);
    free_lookup(s);
  end;
end;

ruleset s : slot_t; t : tag_t do
  rule "compare miss"
    lookup[s].state = L_READ & !lookup[s].hit & miss[t].state = M_FREE
  ==>
  begin
    miss[t].state := M_ALLOC;
    miss[t].slot := s;
    miss[t].pasid := lookup[s].pasid;
    miss[t].stale := false;
    miss[t].owner := no_owner();

    -- treat a miss during an active invalidation as outstanding at its acceptance
    if !FLAW_ACTIVE_MISS & any_active() then
      cover "a miss is allocated during an active invalidation" true;
      miss[t].stale := true;
      if !FLAW_ACTIVE_MISS_UNCOUNTED then
        miss[t].owner := oldest_match(true);
        charge(miss[t].owner);
      end;
    end;
    free_lookup(s);
  end;
end;

-- host miss and fill

ruleset t : tag_t; fault : boolean do
  rule "host takes miss"
    miss[t].state = M_ALLOC
  ==>
  begin
    -- walk at once, so that every later invalidation covers the result
    assert "miss for a tag already outstanding" !walk[t].valid;
    miss[t].state := M_SENT;
    walk[t].valid := true;
    walk[t].fault := fault;
    if !fault then
      walk[t].data.pasid := miss[t].pasid;
      walk[t].data.status := FRESH;
      undefine walk[t].data.covered_by;
    end;
  end;
end;

ruleset t : tag_t do
  rule "host fill"
    walk[t].valid
  ==>
  begin
    assert "fill for a tag with no miss" miss[t].state = M_SENT;
    alias m : miss[t] do
      m.state := M_FILLED;
      m.fault := walk[t].fault;
      if m.fault then
        send_fault(m.slot);
        if FLAW_FAULT_DESCRIPTOR then
          allocate_descriptor(m.slot, m.owner);
          m.owner := no_owner();
        elsif !FLAW_FAULT_KEEPS_COUNT then
          release(m.owner);
          m.owner := no_owner();
        end;
      else
        -- allocate the descriptor at acceptance, carrying the miss count
        cover "a stale fill answers its request" m.stale;
        allocate_descriptor(m.slot, m.owner);
        m.owner := no_owner();
        send_translation(m.slot, walk[t].data);
        if !m.stale then
          m.data := walk[t].data;
        end;
      end;
      undefine m.slot;
      undefine m.pasid;
    end;
    walk[t].valid := false;
    undefine walk[t].fault;
    undefine walk[t].data;
  end;

  rule "bank write"
    miss[t].state = M_FILLED
  ==>
  begin
    if !miss[t].stale & !miss[t].fault then
      bank.valid := true;
      bank.data := miss[t].data;
    end;
    free_miss(t);
  end;
end;

-- host invalidation

ruleset i : inv_t; p : pasid_t; w : boolean do
  rule "host invalidates"
    !message.valid & !outstanding[i]
  ==>
  begin
    if !(exists r : inv_t do outstanding[r] end) then
      first := i;
    end;
    outstanding[i] := true;
    message.valid := true;
    message.id := i;
    message.pasid := p;
    message.wide := w;

    -- cover every copy of the old mapping
    for s : slot_t do
      if engine[s].state = HOLD | engine[s].state = HOLD_WAIT then
        mark_cover(engine[s].held, i, p);
      end;
      if response[s].valid & !response[s].fault then
        mark_cover(response[s].data, i, p);
      end;
      if lookup[s].state = L_READ & lookup[s].hit then
        mark_cover(lookup[s].data, i, p);
      end;
    end;
    if bank.valid then
      mark_cover(bank.data, i, p);
    end;
    for t : tag_t do
      if miss[t].state = M_FILLED & !miss[t].stale & !miss[t].fault then
        mark_cover(miss[t].data, i, p);
      end;
      if walk[t].valid & !walk[t].fault then
        mark_cover(walk[t].data, i, p);
      end;
    end;
  end;
end;

-- invalidation sequencer

rule "accept invalidation"
  message.valid
==>
var id : inv_t;
begin
  id := message.id;
  assert "one queue entry an id" !queue[id].valid;
  if !(exists q : inv_t do queue[q].valid end) then
    oldest := id;
  end;

  alias e : queue[id] do
    e.valid := true;
    e.wide := message.wide;
    e.found := false;
    if directory.valid then
      e.found := directory.pasid = message.pasid;
    end;
    cover "an invalidation finds no directory entry" !e.found;
    e.active := e.found;
    e.swept := !e.found;
    e.scanned := !e.found;
    e.quiet := e.wide & e.found & !directory.enable;
    e.count := 0;
  end;

  -- mark and count the miss entries of the context
  if !FLAW_R1 & queue[id].found then
    for t : tag_t do
      alias m : miss[t] do
        if m.state != M_FREE then
          m.stale := true;
          undefine m.data;
          if (m.state != M_FILLED | FLAW_FILLED_COUNT) & !m.owner.owned then
            m.owner := owner_of(id);
            charge(m.owner);
          end;
        end;
      end;
    end;
  end;

  message.valid := false;
  undefine message.id;
  undefine message.pasid;
  undefine message.wide;
end;

ruleset q : inv_t do
  rule "sweep or probe"
    queue[q].valid & !queue[q].swept
  ==>
  begin
    bank.valid := false;
    undefine bank.data;
    queue[q].swept := true;
  end;

  rule "scan"
    queue[q].valid & !queue[q].scanned
  ==>
  begin
    for s : slot_t do
      alias d : descriptor[s] do
        if d.valid then
          if !d.owner.owned then
            d.owner := oldest_match(true);
            charge(d.owner);
          end;
        end;
      end;
    end;
    queue[q].scanned := true;
  end;

  -- The bank pipelines have drained once no lookup sits between its bank read
  -- and its compare.
  rule "drain"
    queue[q].valid & queue[q].active & queue[q].swept
    & !(exists s : slot_t do lookup[s].state = L_READ end)
  ==>
  begin
    queue[q].active := false;
  end;

  rule "complete"
    queue[q].valid & queue[q].swept & queue[q].scanned & queue[q].count = 0
    & (FLAW_NO_DRAIN | !queue[q].active)
    & !(exists r : inv_t do queue[r].valid & older(r, q) end)
  ==>
  begin
    assert "completion of an outstanding invalidation" outstanding[q];
    assert "completions in arrival order" first = q;

    -- mark the context clean after a PASID-wide invalidation while disabled
    if FLAW_CLEAN_AT_END then
      if queue[q].wide & queue[q].found & !directory.enable then
        directory.clean := true;
      end;
    elsif queue[q].quiet then
      cover "a PASID-wide invalidation marks the entry clean" true;
      directory.clean := true;
    end;

    -- close the host view
    for s : slot_t do
      if engine[s].state = HOLD | engine[s].state = HOLD_WAIT then
        close_cover(engine[s].held, q);
      end;
      if response[s].valid & !response[s].fault then
        close_cover(response[s].data, q);
      end;
      if lookup[s].state = L_READ & lookup[s].hit then
        close_cover(lookup[s].data, q);
      end;
    end;
    if bank.valid then
      close_cover(bank.data, q);
    end;
    for t : tag_t do
      if miss[t].state = M_FILLED & !miss[t].stale & !miss[t].fault then
        close_cover(miss[t].data, q);
      end;
      if walk[t].valid & !walk[t].fault then
        close_cover(walk[t].data, q);
      end;
    end;

    -- free the entry at both ends
    free_entry(q);
    outstanding[q] := false;
    undefine oldest;
    undefine first;
    for r : inv_t do
      if queue[r].valid then
        oldest := r;
      end;
      if outstanding[r] then
        first := r;
      end;
    end;
  end;
end;

-- directory writes over AHB

ruleset p : pasid_t do
  rule "load PASID"
    !directory.valid
  ==>
  begin
    directory.valid := true;
    directory.pasid := p;
  end;

  rule "change PASID"
    directory.valid & directory.clean & directory.pasid != p
  ==>
  begin
    directory.pasid := p;
  end;
end;

rule "clear valid"
  directory.valid & !directory.enable & (directory.clean | FLAW_CLEAR_VALID)
==>
begin
  directory.valid := false;
  undefine directory.pasid;
end;

rule "enable"
  directory.valid & !directory.enable
==>
begin
  directory.enable := true;
  directory.clean := false;
  for q : inv_t do
    if queue[q].valid then
      queue[q].quiet := false;
    end;
  end;
end;

rule "disable"
  directory.enable
==>
begin
  directory.enable := false;
  if !FLAW_ENABLE_ONLY then
    for s : slot_t do
      if lookup[s].state = L_QUEUED then
        lookup[s].marked := true;
      end;
    end;
  end;
end;

-- properties

invariant "ownership: no DMA engine holds a translation of a completed invalidation"
  forall s : slot_t do
    (engine[s].state = HOLD | engine[s].state = HOLD_WAIT) -> engine[s].held.status != DONE
  end;

invariant "data: no bank holds a translation of a completed invalidation"
  bank.valid -> bank.data.status != DONE;

invariant "data: no answer carries a translation of a completed invalidation"
  forall s : slot_t do
    (response[s].valid & !response[s].fault) -> response[s].data.status != DONE
  end;

invariant "deadlock: a descriptor belongs to a slot that is held or being answered"
  forall s : slot_t do
    descriptor[s].valid -> engine[s].state != IDLE
  end;

invariant "count equals the descriptors and miss entries charged to it"
  forall q : inv_t do
    queue[q].valid -> queue[q].count = charged(q)
  end;

liveness "every invalidation completes"
  forall i : inv_t do !outstanding[i] end;
