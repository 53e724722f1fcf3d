-- ==========================================================================
-- rob_messages.m : message model of the ordered release buffer
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and variants
-- --------------------------------------------------------------------------

const
  FLOWS           : 2;
  ENTRIES         : 3;
  FLOW_REQUESTS   : 2;
  SEQ_MOD         : 3;
  REL_CREDITS     : 1;
  ERR_CREDITS     : 2;
  DMA_SLOTS       : 1;
  PEND_SLOTS      : 2;

  -- rel_sent reaches the slice through two registers, so a record waits
  -- picked (one per release credit), granted (one per DMA output slot) or
  -- sent (one per register).
  SENT_DELAY      : 2;
  RECORDS         : REL_CREDITS + DMA_SLOTS + SENT_DELAY;

  -- Error completions reserve a slot of the error queue when picked.
  ERROR_CREDIT    : true;

  -- An error completion also spends a release credit, returned at its grant.
  SHARED_CREDIT   : false;

  -- Order flags of the release buffer.
  DMA_WAITS_STORE : true;
  STORE_WAITS_DMA : true;
  STORE_ORDER     : true;

  -- The DMA head waits for its flow in the error queue.
  DMA_WAITS_QUEUE : true;

  -- Software writes a clear only after every error completion of the flow
  -- has left, as the interface datasheet asks.
  CLEAR_AFTER_ERRORS : true;

  -- Output modes, chosen by the start state
  RUNNING         : 0;
  ERR_STALLED     : 1;
  DMA_STALLED     : 2;
  FIRST_MODE      : 0;
  LAST_MODE       : 2;

type
  flow_t  : scalarset(FLOWS);
  entry_t : scalarset(ENTRIES);
  seq_t   : 0..SEQ_MOD-1;
  store_t : 0..ERR_CREDITS-1;
  flags_t : array[store_t] of boolean;
  mode_t  : RUNNING..DMA_STALLED;

  request_t : record
    flow : flow_t;
    seq  : seq_t;
  end;

  release_t : record
    flow    : flow_t;
    seq     : seq_t;
    addr    : request_t;
    errored : boolean;
    faulted : boolean;
  end;

  entry_state_t : record
    allocated : boolean;
    responded : boolean;
    faulted   : boolean;
    to_error  : boolean;
    head      : boolean;
    linked    : boolean;
    next      : entry_t;
    owner     : request_t;
    addr      : request_t;
  end;

  flow_state_t : record
    busy  : boolean;
    in_error : boolean;
    tail  : entry_t;
  end;

  translation_t : record
    valid : boolean;
    entry : entry_t;
    va    : request_t;
  end;

  -- A DMA read request picked and not yet sent, with the flow's next entry
  -- after it
  record_t : record
    flow       : flow_t;
    seq        : seq_t;
    latest     : boolean;
    head_valid : boolean;
    head_entry : entry_t;
  end;

var
  -- top
  seq_next      : array[flow_t] of seq_t;
  entry_credits : 0..ENTRIES;
  alloc_count   : 0..1;
  alloc_message : request_t;
  pend_count    : 0..PEND_SLOTS;
  pend          : array[0..PEND_SLOTS-1] of request_t;
  tag_count     : 0..1;
  tag_message   : entry_t;
  translations  : array[entry_t] of translation_t;
  rel_count     : 0..REL_CREDITS;
  rel_queue     : array[0..REL_CREDITS-1] of release_t;
  rel_flags     : array[0..REL_CREDITS-1] of flags_t;
  store_valid   : flags_t;
  store         : array[store_t] of release_t;
  store_before  : array[store_t] of flags_t;
  dma_count     : 0..DMA_SLOTS;
  dma_queue     : array[0..DMA_SLOTS-1] of release_t;
  err_count     : 0..ERR_CREDITS;
  err_queue     : array[0..ERR_CREDITS-1] of release_t;

  -- slice
  entries       : array[entry_t] of entry_state_t;
  flows         : array[flow_t] of flow_state_t;
  rel_credits   : 0..REL_CREDITS;
  err_credits   : 0..ERR_CREDITS;
  rec_count     : 0..RECORDS;
  records       : array[0..RECORDS-1] of record_t;
  sent_count    : 0..SENT_DELAY;

  -- checker
  outstanding   : array[flow_t] of 0..FLOW_REQUESTS;
  pick_seq      : array[flow_t] of seq_t;
  port_seq      : array[flow_t] of seq_t;
  ghost_error   : array[flow_t] of boolean;
  tainted       : array[flow_t] of boolean;
  mode          : mode_t;

-- --------------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------------

function next_seq(s : seq_t) : seq_t;
begin
  if s = SEQ_MOD-1 then return 0; else return s+1; endif;
end;


function dma_holds_flow(f : flow_t) : boolean;
begin
  for i : 0..DMA_SLOTS-1 do
    if i < dma_count & dma_queue[i].flow = f then return true; endif;
  endfor;
  return false;
end;

function dma_in_top(f : flow_t) : boolean;
begin
  for i : 0..REL_CREDITS-1 do
    if i < rel_count & rel_queue[i].flow = f then return true; endif;
  endfor;
  return dma_holds_flow(f);
end;

-- Allocated and not head, and kept as a record's head entry
function parked(e : entry_t) : boolean;
begin
  return entries[e].allocated & !entries[e].head &
         exists i : 0..RECORDS-1 do
           i < rec_count & records[i].head_valid & records[i].head_entry = e
         endexists;
end;

function free_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if !entries[e].allocated then n := n+1; endif;
  endfor;
  return n;
end;

function stored_errors() : 0..ERR_CREDITS;
var n : 0..ERR_CREDITS;
begin
  n := 0;
  for e : store_t do
    if store_valid[e] then n := n+1; endif;
  endfor;
  return n;
end;

function held_by(f : flow_t) : 0..ENTRIES+REL_CREDITS+ERR_CREDITS+DMA_SLOTS+ERR_CREDITS;
var n : 0..ENTRIES+REL_CREDITS+ERR_CREDITS+DMA_SLOTS+ERR_CREDITS;
begin
  n := 0;
  for e : entry_t do
    if entries[e].allocated & entries[e].owner.flow = f then n := n+1; endif;
  endfor;
  for i : 0..REL_CREDITS-1 do
    if i < rel_count & rel_queue[i].flow = f then n := n+1; endif;
  endfor;
  for e : store_t do
    if store_valid[e] & store[e].flow = f then n := n+1; endif;
  endfor;
  for i : 0..DMA_SLOTS-1 do
    if i < dma_count & dma_queue[i].flow = f then n := n+1; endif;
  endfor;
  for i : 0..ERR_CREDITS-1 do
    if i < err_count & err_queue[i].flow = f then n := n+1; endif;
  endfor;
  return n;
end;

function error_queue_holds(f : flow_t) : boolean;
begin
  for i : 0..ERR_CREDITS-1 do
    if i < err_count & err_queue[i].flow = f then return true; endif;
  endfor;
  return false;
end;

function errors_in_top(f : flow_t) : boolean;
begin
  return error_queue_holds(f) | exists e : store_t do store_valid[e] & store[e].flow = f endexists;
end;

-- An error completion or a request in the slice that will leave as one
function errors_waiting(f : flow_t) : boolean;
begin
  return errors_in_top(f) |
         exists e : entry_t do
           entries[e].allocated & entries[e].owner.flow = f & entries[e].responded &
           (entries[e].faulted | entries[e].to_error)
         endexists;
end;

-- The oldest request of the flow still held is a DMA read request
function dma_first(f : flow_t) : boolean;
begin
  for i : 0..REL_CREDITS-1 do
    if i < rel_count & rel_queue[i].flow = f & rel_queue[i].seq = port_seq[f] then return true; endif;
  endfor;
  for i : 0..DMA_SLOTS-1 do
    if i < dma_count & dma_queue[i].flow = f & dma_queue[i].seq = port_seq[f] then return true; endif;
  endfor;
  return exists e : entry_t do
           entries[e].allocated & entries[e].owner.flow = f & entries[e].owner.seq = port_seq[f] &
           entries[e].responded & !entries[e].faulted & !entries[e].to_error
         endexists;
end;

-- Release buffer holds of the DMA head and of store entry e
function dma_head_held() : boolean;
var f : flow_t;
begin
  f := rel_queue[0].flow;
  if DMA_WAITS_QUEUE & error_queue_holds(f) then return true; endif;
  return DMA_WAITS_STORE &
         exists e : store_t do store_valid[e] & rel_flags[0][e] & store[e].flow = f endexists;
end;

function store_held(e : store_t) : boolean;
var f : flow_t;
begin
  f := store[e].flow;
  for i : 0..REL_CREDITS-1 do
    if STORE_WAITS_DMA & i < rel_count & rel_queue[i].flow = f & !rel_flags[i][e] then return true; endif;
  endfor;
  return STORE_ORDER &
         exists g : store_t do g != e & store_valid[g] & store_before[e][g] & store[g].flow = f endexists;
end;

procedure clear_entry(e : entry_t);
begin
  entries[e].allocated := false;
  entries[e].responded := false;
  entries[e].faulted   := false;
  entries[e].to_error  := false;
  entries[e].head      := false;
  entries[e].linked    := false;
  undefine entries[e].next;
  undefine entries[e].owner;
  undefine entries[e].addr;
end;

procedure port_transfer(r : release_t);
begin
  assert r.seq = port_seq[r.flow] "order at the outputs";
  assert r.errored | r.addr.flow = r.flow & r.addr.seq = r.seq "DMA read carries its own address";
  port_seq[r.flow] := next_seq(port_seq[r.flow]);
  outstanding[r.flow] := outstanding[r.flow] - 1;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

-- Each output either works or stalls for good, fixed from reset, so that
-- no path can leave the stalled mode.
ruleset start_mode : FIRST_MODE..LAST_MODE do
startstate
begin
  for f : flow_t do
    seq_next[f] := 0;
    flows[f].busy := false;
    flows[f].in_error := false;
    undefine flows[f].tail;
    outstanding[f] := 0;
    pick_seq[f] := 0;
    port_seq[f] := 0;
    ghost_error[f] := false;
    tainted[f] := false;
  endfor;
  for e : entry_t do
    clear_entry(e);
    translations[e].valid := false;
    undefine translations[e].entry;
    undefine translations[e].va;
  endfor;
  entry_credits := ENTRIES;
  alloc_count := 0;
  undefine alloc_message;
  pend_count := 0;
  undefine pend;
  tag_count := 0;
  undefine tag_message;
  rel_count := 0;
  undefine rel_queue;
  undefine rel_flags;
  for e : store_t do store_valid[e] := false; endfor;
  undefine store;
  undefine store_before;
  dma_count := 0;
  undefine dma_queue;
  err_count := 0;
  undefine err_queue;
  rel_credits := REL_CREDITS;
  err_credits := ERR_CREDITS;
  rec_count := 0;
  undefine records;
  sent_count := 0;
  mode := start_mode;
end;
endruleset;

-- --------------------------------------------------------------------------
-- Top: acceptance and dispatch
-- --------------------------------------------------------------------------

ruleset f : flow_t do
  rule "accept work request"
    outstanding[f] < FLOW_REQUESTS & entry_credits > 0 & alloc_count = 0 & pend_count < PEND_SLOTS
  ==>
  begin
    alloc_message.flow := f;
    alloc_message.seq := seq_next[f];
    alloc_count := 1;
    pend[pend_count] := alloc_message;
    pend_count := pend_count + 1;
    seq_next[f] := next_seq(seq_next[f]);
    entry_credits := entry_credits - 1;
    outstanding[f] := outstanding[f] + 1;
  end;
endruleset;

rule "tag returns"
  tag_count = 1
==>
var e : entry_t;
begin
  e := tag_message;
  if pend_count = 0 then error "tag without a pending request"; endif;
  if translations[e].valid then error "tag of an entry already in translation"; endif;
  translations[e].valid := true;
  translations[e].entry := e;
  translations[e].va := pend[0];
  for i : 0..PEND_SLOTS-2 do pend[i] := pend[i+1]; endfor;
  undefine pend[PEND_SLOTS-1];
  pend_count := pend_count - 1;
  tag_count := 0;
  undefine tag_message;
end;

-- --------------------------------------------------------------------------
-- Slice: allocation and append
-- --------------------------------------------------------------------------

rule "allocation without a free entry"
  alloc_count = 1 & free_entries() = 0
==>
begin
  error "allocation without a free entry";
end;

ruleset e : entry_t do
  rule "allocate and append"
    alloc_count = 1 & !entries[e].allocated & tag_count = 0
  ==>
  var f : flow_t; parks : boolean;
  begin
    f := alloc_message.flow;
    entries[e].allocated := true;
    entries[e].owner := alloc_message;
    entries[e].to_error := flows[f].in_error;
    if flows[f].busy then
      if entries[flows[f].tail].linked then error "append to a linked tail"; endif;
      entries[flows[f].tail].linked := true;
      entries[flows[f].tail].next := e;
    else
      -- park behind a DMA read request of the flow still on its way
      parks := false;
      for i : 0..RECORDS-1 do
        if i < rec_count & records[i].flow = f & records[i].latest & !records[i].head_valid then
          records[i].head_valid := true;
          records[i].head_entry := e;
          parks := true;
        endif;
      endfor;
      if !parks then entries[e].head := true; endif;
      flows[f].busy := true;
    endif;
    flows[f].tail := e;
    tag_message := e;
    tag_count := 1;
    alloc_count := 0;
    undefine alloc_message;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Translation unit and responses
-- --------------------------------------------------------------------------

ruleset t : entry_t; fault : boolean do
  rule "translation response"
    translations[t].valid
  ==>
  var e : entry_t;
  begin
    e := translations[t].entry;
    if !entries[e].allocated | entries[e].responded then
      error "own response finds its entry not waiting";
    endif;
    assert entries[e].owner = translations[t].va "response lands in its own entry";
    entries[e].responded := true;
    entries[e].faulted := fault;
    if fault then
      tainted[entries[e].owner.flow] := true;
    else
      entries[e].addr := translations[t].va;
      if parked(e) then entries[e].head := true; endif;
    endif;
    translations[t].valid := false;
    undefine translations[t].entry;
    undefine translations[t].va;
  end;
endruleset;

-- A stray response is dropped and changes nothing.
ruleset e : entry_t do
  rule "stray response"
    !entries[e].allocated | entries[e].responded
  ==>
  begin
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Slice: pick and chain walk
-- --------------------------------------------------------------------------

ruleset e : entry_t do
  rule "pick"
    entries[e].allocated & entries[e].head & entries[e].responded &
    (entries[e].faulted | entries[e].to_error
       ? !(ERROR_CREDIT & err_credits = 0) & !(SHARED_CREDIT & rel_credits = 0)
       : rel_credits > 0)
  ==>
  var f : flow_t; r : release_t; n : entry_t; is_error : boolean; slot : store_t; found : boolean;
  begin
    f := entries[e].owner.flow;
    is_error := entries[e].faulted | entries[e].to_error;

    -- checks
    assert entries[e].owner.seq = pick_seq[f] "pick order";
    assert is_error = (entries[e].faulted | ghost_error[f]) "fault rule";
    assert !(is_error & dma_in_top(f)) "error completion leaves behind a DMA read request of its flow";
    for t : entry_t do
      assert !(translations[t].valid & translations[t].entry = e) "entry freed before its own response";
    endfor;
    pick_seq[f] := next_seq(pick_seq[f]);
    if entries[e].faulted then ghost_error[f] := true; endif;

    -- release
    r.flow := f;
    r.seq := entries[e].owner.seq;
    r.errored := is_error;
    r.faulted := entries[e].faulted;
    if is_error then undefine r.addr; else r.addr := entries[e].addr; endif;

    -- DMA slot, or the lowest free store entry
    if is_error then
      if ERROR_CREDIT then err_credits := err_credits - 1; endif;
      if SHARED_CREDIT then rel_credits := rel_credits - 1; endif;
      found := false;
      for k : store_t do
        if !found & !store_valid[k] then slot := k; found := true; endif;
      endfor;
      if !found then error "error completion finds the error store full"; endif;
      store[slot] := r;
      store_before[slot] := store_valid;
      store_valid[slot] := true;
      for i : 0..REL_CREDITS-1 do
        if i < rel_count then rel_flags[i][slot] := false; endif;
      endfor;
      for k : store_t do
        if k != slot & store_valid[k] then store_before[k][slot] := false; endif;
      endfor;
    else
      rel_queue[rel_count] := r;
      rel_flags[rel_count] := store_valid;
      rel_count := rel_count + 1;
      rel_credits := rel_credits - 1;

      -- record, which takes over from the record that kept this entry
      for i : 0..RECORDS-1 do
        if i < rec_count & records[i].head_valid & records[i].head_entry = e then
          records[i].latest := false;
          records[i].head_valid := false;
          undefine records[i].head_entry;
        endif;
      endfor;
      if rec_count = RECORDS then error "record list full"; endif;
      records[rec_count].flow := f;
      records[rec_count].seq := r.seq;
      records[rec_count].latest := true;
      records[rec_count].head_valid := entries[e].linked;
      if entries[e].linked then records[rec_count].head_entry := entries[e].next; endif;
      rec_count := rec_count + 1;
    endif;

    -- walk
    if entries[e].linked then
      n := entries[e].next;

      -- a successor without a translation stays parked behind a DMA read request
      if is_error | (entries[n].responded & !entries[n].faulted) then
        entries[n].head := true;
      endif;
      entries[n].to_error := entries[n].to_error | is_error;
    else
      flows[f].busy := false;
      undefine flows[f].tail;
    endif;
    flows[f].in_error := flows[f].in_error | is_error;

    clear_entry(e);
    entry_credits := entry_credits + 1;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Top: release arbiter and outputs
-- --------------------------------------------------------------------------

-- The grant takes any eligible candidate, which stands for every age order.
rule "DMA grant"
  rel_count > 0 & dma_count < DMA_SLOTS & !dma_head_held()
==>
begin
  dma_queue[dma_count] := rel_queue[0];
  dma_count := dma_count + 1;
  for i : 0..REL_CREDITS-1 do
    if i < REL_CREDITS-1 then
      rel_queue[i] := rel_queue[i+1];
      rel_flags[i] := rel_flags[i+1];
    endif;
  endfor;
  undefine rel_queue[REL_CREDITS-1];
  undefine rel_flags[REL_CREDITS-1];
  rel_count := rel_count - 1;
  rel_credits := rel_credits + 1;
end;

ruleset e : store_t do
  rule "error grant"
    store_valid[e] & !store_held(e) & !dma_holds_flow(store[e].flow)
  ==>
  begin
    if err_count = ERR_CREDITS then error "error queue full although the completion holds a credit"; endif;
    err_queue[err_count] := store[e];
    err_count := err_count + 1;
    store_valid[e] := false;
    undefine store[e];
    undefine store_before[e];
    if SHARED_CREDIT then rel_credits := rel_credits + 1; endif;
  end;
endruleset;

rule "DMA transfer"
  dma_count > 0 & mode != DMA_STALLED & sent_count < SENT_DELAY
==>
begin
  assert sent_count < rec_count & records[sent_count].flow = dma_queue[0].flow &
         records[sent_count].seq = dma_queue[0].seq "rel_sent meets the record of its own request";
  sent_count := sent_count + 1;
  port_transfer(dma_queue[0]);
  for i : 0..DMA_SLOTS-1 do
    if i < DMA_SLOTS-1 then dma_queue[i] := dma_queue[i+1]; endif;
  endfor;
  undefine dma_queue[DMA_SLOTS-1];
  dma_count := dma_count - 1;
end;

rule "error transfer"
  err_count > 0 & mode != ERR_STALLED
==>
begin
  port_transfer(err_queue[0]);
  for i : 0..ERR_CREDITS-1 do
    if i < ERR_CREDITS-1 then err_queue[i] := err_queue[i+1]; endif;
  endfor;
  undefine err_queue[ERR_CREDITS-1];
  err_count := err_count - 1;
  if ERROR_CREDIT then err_credits := err_credits + 1; endif;
end;

-- The oldest record leaves, and the entry it kept becomes head.
rule "rel_sent"
  sent_count > 0
==>
begin
  if records[0].latest & records[0].head_valid then
    entries[records[0].head_entry].head := true;
  endif;
  for i : 0..RECORDS-2 do records[i] := records[i+1]; endfor;
  undefine records[RECORDS-1];
  rec_count := rec_count - 1;
  sent_count := sent_count - 1;
end;

-- --------------------------------------------------------------------------
-- Ring: flow error clear
-- --------------------------------------------------------------------------

-- A flow whose error completion is still in the top stays tainted, since its
-- next DMA read request waits for that completion.
ruleset f : flow_t do
  rule "flow clear"
    !(CLEAR_AFTER_ERRORS & errors_in_top(f))
  ==>
  begin
    if !flows[f].busy then
      flows[f].in_error := false;
      ghost_error[f] := false;
      tainted[f] := errors_in_top(f);
    endif;
  end;
endruleset;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "one head per flow"
  forall f : flow_t do
    forall a : entry_t do forall b : entry_t do
      (a != b & entries[a].allocated & entries[b].allocated & entries[a].head & entries[b].head)
        -> entries[a].owner.flow != entries[b].owner.flow
    endforall endforall
  endforall;

invariant "busy flow holds an entry"
  forall f : flow_t do
    flows[f].busy = exists e : entry_t do entries[e].allocated & entries[e].owner.flow = f endexists
  endforall;

invariant "one latest record per flow"
  forall i : 0..RECORDS-1 do
    i < rec_count ->
      records[i].latest =
        !exists j : 0..RECORDS-1 do j > i & j < rec_count & records[j].flow = records[i].flow endexists
  endforall;

invariant "a record keeps an entry of its own flow"
  forall i : 0..RECORDS-1 do
    i < rec_count & records[i].head_valid ->
      records[i].latest & entries[records[i].head_entry].allocated &
      entries[records[i].head_entry].owner.flow = records[i].flow
  endforall;

invariant "a parked entry holds no translation"
  forall e : entry_t do
    parked(e) -> !(entries[e].responded & !entries[e].faulted)
  endforall;

invariant "no stored error completion waits for a DMA read request"
  forall e : store_t do
    store_valid[e] ->
      !dma_holds_flow(store[e].flow) &
      !exists i : 0..REL_CREDITS-1 do
         i < rel_count & rel_queue[i].flow = store[e].flow & !rel_flags[i][e]
       endexists
  endforall;

invariant "entry credits conserved"
  entry_credits + alloc_count + (ENTRIES - free_entries()) = ENTRIES;

invariant "release credits conserved"
  rel_credits + rel_count + (SHARED_CREDIT ? stored_errors() : 0) = REL_CREDITS;

invariant "error credits conserved"
  ERROR_CREDIT -> err_credits + err_count + stored_errors() = ERR_CREDITS;

invariant "every request held once"
  forall f : flow_t do
    outstanding[f] =
      (alloc_count = 1 & alloc_message.flow = f ? 1 : 0) + held_by(f)
  endforall;

liveness "every request leaves"
  mode != RUNNING | forall f : flow_t do outstanding[f] = 0 endforall;

liveness "stalled error output leaves healthy flows running"
  mode != ERR_STALLED | forall f : flow_t do tainted[f] | outstanding[f] = 0 endforall;

liveness "stalled DMA output leaves error completions running"
  mode != DMA_STALLED | forall f : flow_t do !errors_waiting(f) | dma_first(f) endforall;
