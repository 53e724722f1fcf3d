-- ==========================================================================
-- rob_pipeline.m : cycle model of the slice pipelines
-- ==========================================================================

-- --------------------------------------------------------------------------
-- Sizes and variants
-- --------------------------------------------------------------------------

const
  FLOWS          : 2;
  ENTRIES        : 3;
  SEQ_MOD        : 4;
  REL_CREDITS    : 1;
  ERR_CREDITS    : 2;
  DMA_SLOTS      : 1;

  -- rel_sent reaches the slice through two registers, so a record waits
  -- picked (one per release credit), granted (one per DMA output slot) or
  -- sent (one per register).
  SENT_DELAY     : 2;
  RECORDS        : REL_CREDITS + DMA_SLOTS + SENT_DELAY;

  -- An append that meets the pick of its old tail takes the to-error bit
  -- of the picked entry.
  MATCH_TO_ERROR : true;

  -- Cycles from the walk (empty mark) to the write of the flow error bit.
  ERROR_DELAY    : 0;

  -- An error completion also spends a release credit.
  SHARED_CREDIT  : false;

  -- Output modes, chosen by the start state
  RUNNING        : 0;
  ERR_STALLED    : 1;
  DMA_STALLED    : 2;
  FIRST_MODE     : 0;
  LAST_MODE      : 2;

type
  flow_t  : scalarset(FLOWS);
  entry_t : scalarset(ENTRIES);
  seq_t   : 0..SEQ_MOD-1;

  request_t : record
    flow : flow_t;
    seq  : seq_t;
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
    busy     : boolean;
    in_error : boolean;
    tail     : entry_t;
  end;

  append_stage_t : record
    valid    : boolean;
    flow     : flow_t;
    entry    : entry_t;
    old_tail : entry_t;
  end;

  walk_stage_t : record
    valid       : boolean;
    flow        : flow_t;
    entry       : entry_t;
    linked      : boolean;
    next        : entry_t;
    errored     : boolean;
    matched     : boolean;
    match_entry : entry_t;
  end;

  error_stage_t : record
    valid : boolean;
    flow  : flow_t;
  end;

  translation_t : record
    valid : boolean;
    va    : request_t;
  end;

  -- A DMA read request picked and not yet sent, with the flow's next entry
  -- after it
  record_t : record
    flow       : flow_t;
    latest     : boolean;
    head_valid : boolean;
    head_entry : entry_t;
  end;

  sent_t : record
    valid : boolean;
    flow  : flow_t;
  end;

var
  -- slice
  entries       : array[entry_t] of entry_state_t;
  flows         : array[flow_t] of flow_state_t;
  append        : append_stage_t;
  walk          : walk_stage_t;
  error_write   : error_stage_t;
  entry_freed   : boolean;
  rel_credits   : 0..REL_CREDITS;
  err_credits   : 0..ERR_CREDITS;
  rec_count     : 0..RECORDS;
  records       : array[0..RECORDS-1] of record_t;

  -- top and translation unit
  entry_credits : 0..ENTRIES;
  dma_count     : 0..REL_CREDITS+DMA_SLOTS;
  dma_path      : array[0..REL_CREDITS+DMA_SLOTS-1] of flow_t;
  granted       : 0..DMA_SLOTS;
  sent          : array[0..SENT_DELAY-1] of sent_t;
  seq_next      : array[flow_t] of seq_t;
  translations  : array[entry_t] of translation_t;

  -- stand-ins for an absent input, never defined
  no_flow       : flow_t;
  no_entry      : entry_t;

  -- checker
  pick_seq      : array[flow_t] of seq_t;
  ghost_error   : array[flow_t] of boolean;
  tainted       : array[flow_t] of boolean;
  mode          : RUNNING..DMA_STALLED;

-- --------------------------------------------------------------------------
-- Functions
-- --------------------------------------------------------------------------

function next_seq(s : seq_t) : seq_t;
begin
  if s = SEQ_MOD-1 then return 0; else return s+1; endif;
end;

function eligible(e : entry_t) : boolean;
begin
  return entries[e].allocated & entries[e].head & entries[e].responded &
         (entries[e].faulted | entries[e].to_error
            ? err_credits > 0 & !(SHARED_CREDIT & rel_credits = 0)
            : rel_credits > 0);
end;

function any_eligible() : boolean;
begin
  return exists e : entry_t do eligible(e) endexists;
end;

function errors_waiting(f : flow_t) : boolean;
begin
  return exists e : entry_t do
           entries[e].allocated & entries[e].owner.flow = f & entries[e].responded &
           (entries[e].faulted | entries[e].to_error)
         endexists;
end;

-- A DMA read request of the flow is between the pick and the DMA output
function dma_on_path(f : flow_t) : boolean;
begin
  return exists i : 0..REL_CREDITS+DMA_SLOTS-1 do i < dma_count & dma_path[i] = f endexists;
end;

-- The oldest request of the flow not yet sent is a DMA read request
function dma_first(f : flow_t) : boolean;
begin
  return dma_on_path(f) |
         exists e : entry_t do
           entries[e].allocated & entries[e].owner.flow = f & entries[e].owner.seq = pick_seq[f] &
           entries[e].responded & !entries[e].faulted & !entries[e].to_error
         endexists;
end;

-- Allocated and not head, and kept as a record's head entry
function parked(e : entry_t) : boolean;
begin
  return entries[e].allocated & !entries[e].head &
         exists i : 0..RECORDS-1 do
           i < rec_count & records[i].head_valid & records[i].head_entry = e
         endexists;
end;

function waiting(e : entry_t) : boolean;
begin
  return entries[e].allocated & !entries[e].responded;
end;

function used_entries() : 0..ENTRIES;
var n : 0..ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if entries[e].allocated then n := n+1; endif;
  endfor;
  return n;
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

-- --------------------------------------------------------------------------
-- Clock edge
-- --------------------------------------------------------------------------

procedure clock(do_alloc : boolean; alloc_flow : flow_t; alloc_entry : entry_t;
                do_clear : boolean; clear_flow : flow_t;
                do_pick : boolean; pick_entry : entry_t);
var
  now           : array[flow_t] of flow_state_t;
  was           : array[entry_t] of entry_state_t;
  f             : flow_t;
  pick_error    : boolean;
  match_same    : boolean;
  match_prev    : boolean;
  clear_applied : boolean;
  next_walk     : walk_stage_t;
  next_append   : append_stage_t;
  next_error    : error_stage_t;
  popping       : boolean;
  popped        : record_t;
  parks         : boolean;
begin
  now := flows;
  was := entries;
  undefine next_walk;
  next_walk.valid := false;
  undefine next_append;
  next_append.valid := false;
  undefine next_error;
  next_error.valid := false;

  -- race compare of the append stage
  match_same := false;
  match_prev := false;
  if append.valid & now[append.flow].busy then
    match_same := do_pick & pick_entry = append.old_tail;
    match_prev := walk.valid & walk.entry = append.old_tail;
  endif;

  -- rel_sent: the oldest record leaves, and the entry it kept becomes head.
  -- The free of the entry picked in the cycle before wins, because its
  -- record is cleared only at the push in this cycle.
  popping := sent[SENT_DELAY-1].valid;
  if popping then
    assert rec_count > 0 & records[0].flow = sent[SENT_DELAY-1].flow "rel_sent meets the record of its own request";
    popped := records[0];
    if popped.latest & popped.head_valid then
      if !(walk.valid & walk.entry = popped.head_entry) then entries[popped.head_entry].head := true; endif;
    endif;
    for i : 0..RECORDS-2 do records[i] := records[i+1]; endfor;
    undefine records[RECORDS-1];
    rec_count := rec_count - 1;
  endif;
  for i : 1..SENT_DELAY-1 do sent[SENT_DELAY-i] := sent[SENT_DELAY-1-i]; endfor;
  undefine sent[0];
  sent[0].valid := false;

  -- pick
  if do_pick then
    f := was[pick_entry].owner.flow;
    pick_error := was[pick_entry].faulted | was[pick_entry].to_error;
    assert was[pick_entry].owner.seq = pick_seq[f] "release order";
    assert pick_error = (was[pick_entry].faulted | ghost_error[f]) "fault rule";
    assert !(pick_error & dma_on_path(f)) "error completion leaves behind a DMA read request of its flow";
    assert pick_error | was[pick_entry].addr = was[pick_entry].owner "release carries its own address";
    assert !translations[pick_entry].valid "entry freed before its own response";
    pick_seq[f] := next_seq(pick_seq[f]);
    if was[pick_entry].faulted then ghost_error[f] := true; endif;

    if pick_error then
      err_credits := err_credits - 1;
      if SHARED_CREDIT then rel_credits := rel_credits - 1; endif;
    else
      rel_credits := rel_credits - 1;
      dma_path[dma_count] := f;
      dma_count := dma_count + 1;
    endif;

    next_walk.valid := true;
    next_walk.flow := f;
    next_walk.entry := pick_entry;
    next_walk.linked := was[pick_entry].linked;
    if was[pick_entry].linked then next_walk.next := was[pick_entry].next; endif;
    next_walk.errored := pick_error;
    next_walk.matched := match_same;
    if match_same then next_walk.match_entry := append.entry; endif;
    clear_entry(pick_entry);
  endif;

  -- chain walk
  if walk.valid then
    if walk.linked then
      if !was[walk.next].allocated then error "walk reaches a free entry"; endif;

      -- a successor without a translation stays parked behind a DMA read request
      if walk.errored | (was[walk.next].responded & !was[walk.next].faulted) then
        entries[walk.next].head := true;
      endif;
      entries[walk.next].to_error := entries[walk.next].to_error | walk.errored;
    elsif !(walk.matched | match_prev) then
      flows[walk.flow].busy := false;
      undefine flows[walk.flow].tail;
    endif;
    if walk.errored then
      if ERROR_DELAY = 0 then
        flows[walk.flow].in_error := true;
      else
        next_error.valid := true;
        next_error.flow := walk.flow;
      endif;
    else
      -- record of the DMA read request, which takes over from the record
      -- that kept the picked entry
      for i : 0..RECORDS-1 do
        if i < rec_count & records[i].head_valid & records[i].head_entry = walk.entry then
          records[i].latest := false;
          records[i].head_valid := false;
          undefine records[i].head_entry;
        endif;
      endfor;
      if rec_count = RECORDS then error "record list full"; endif;
      records[rec_count].flow := walk.flow;
      records[rec_count].latest := true;
      records[rec_count].head_valid := true;
      if walk.linked then
        records[rec_count].head_entry := walk.next;
      elsif walk.matched then
        records[rec_count].head_entry := walk.match_entry;
      elsif match_prev then
        records[rec_count].head_entry := append.entry;
      else
        records[rec_count].head_valid := false;
      endif;
      rec_count := rec_count + 1;
    endif;
  endif;

  -- flow clear
  clear_applied := false;
  if do_clear then
    if !now[clear_flow].busy then
      clear_applied := true;
      flows[clear_flow].in_error := false;
      ghost_error[clear_flow] := false;
      tainted[clear_flow] :=
        exists e : entry_t do
          was[e].allocated & was[e].faulted & was[e].owner.flow = clear_flow
        endexists;
    endif;
  endif;

  -- delayed error write
  if error_write.valid then
    flows[error_write.flow].in_error := true;
  endif;

  -- append stage: link, or head at once
  if append.valid then
    f := append.flow;
    entries[append.entry].to_error :=
      (now[f].in_error & !(clear_applied & clear_flow = f)) |
      (MATCH_TO_ERROR & match_same & pick_error) |
      (MATCH_TO_ERROR & match_prev & walk.errored);
    if walk.valid & walk.linked & walk.next = append.entry then
      error "walk and append write one entry";
    endif;
    if now[f].busy & !(match_same | match_prev) then
      if was[append.old_tail].linked then error "append to a linked tail"; endif;
      if !was[append.old_tail].allocated then error "append to a free tail"; endif;
      entries[append.old_tail].linked := true;
      entries[append.old_tail].next := append.entry;
    else
      if walk.valid & walk.flow = f & !walk.linked & !(walk.matched | match_prev) then
        error "walk empties a flow that gains a head";
      endif;

      -- park behind a DMA read request of the flow still on its way
      if match_same then
        parks := !pick_error;
      elsif match_prev then
        parks := !walk.errored;
      else
        -- a record popped in this cycle is gone, so its flow's entry is head
        parks := false;
        for i : 0..RECORDS-1 do
          if i < rec_count & records[i].flow = f & records[i].latest & !records[i].head_valid then
            records[i].head_valid := true;
            records[i].head_entry := append.entry;
            parks := true;
          endif;
        endfor;
      endif;
      if !parks then entries[append.entry].head := true; endif;
      flows[f].busy := true;
    endif;
    flows[f].tail := append.entry;
  endif;

  -- allocation, tail read with bypass
  if do_alloc then
    if was[alloc_entry].allocated then error "allocation of a used entry"; endif;
    entries[alloc_entry].allocated := true;
    entries[alloc_entry].owner.flow := alloc_flow;
    entries[alloc_entry].owner.seq := seq_next[alloc_flow];
    translations[alloc_entry].valid := true;
    translations[alloc_entry].va := entries[alloc_entry].owner;
    seq_next[alloc_flow] := next_seq(seq_next[alloc_flow]);
    entry_credits := entry_credits - 1;

    next_append.valid := true;
    next_append.flow := alloc_flow;
    next_append.entry := alloc_entry;
    if append.valid & append.flow = alloc_flow then
      next_append.old_tail := append.entry;
    elsif !isundefined(now[alloc_flow].tail) then
      next_append.old_tail := now[alloc_flow].tail;
    endif;
  endif;

  -- entry credit
  if entry_freed then entry_credits := entry_credits + 1; endif;
  entry_freed := do_pick;

  append := next_append;
  walk := next_walk;
  error_write := next_error;
end;

-- --------------------------------------------------------------------------
-- Start
-- --------------------------------------------------------------------------

-- Each output either works or stalls for good, fixed from reset, so that
-- no path can leave the stalled mode.
ruleset start_mode : FIRST_MODE..LAST_MODE do
startstate
begin
  for e : entry_t do
    clear_entry(e);
    translations[e].valid := false;
    undefine translations[e].va;
  endfor;
  for f : flow_t do
    flows[f].busy := false;
    flows[f].in_error := false;
    undefine flows[f].tail;
    seq_next[f] := 0;
    pick_seq[f] := 0;
    ghost_error[f] := false;
    tainted[f] := false;
  endfor;
  undefine append;
  append.valid := false;
  undefine walk;
  walk.valid := false;
  undefine error_write;
  error_write.valid := false;
  entry_freed := false;
  rel_credits := REL_CREDITS;
  err_credits := ERR_CREDITS;
  rec_count := 0;
  undefine records;
  entry_credits := ENTRIES;
  dma_count := 0;
  undefine dma_path;
  granted := 0;
  for i : 0..SENT_DELAY-1 do
    undefine sent[i];
    sent[i].valid := false;
  endfor;
  undefine no_flow;
  undefine no_entry;
  mode := start_mode;
end;
endruleset;

-- --------------------------------------------------------------------------
-- One cycle, all inputs at once
-- --------------------------------------------------------------------------

-- Each set of inputs has its own rules, so that an absent input does not
-- fire the same cycle once for each of its values.

function alloc_ok(e : entry_t) : boolean;
begin
  return entry_credits > 0 & !entries[e].allocated;
end;

function clear_ok(f : flow_t) : boolean;
begin
  return flows[f].in_error | error_write.valid;
end;

rule "cycle"
  !any_eligible()
==>
begin
  clock(false, no_flow, no_entry, false, no_flow, false, no_entry);
end;

ruleset pick_entry : entry_t do
  rule "cycle with pick"
    eligible(pick_entry)
  ==>
  begin
    clock(false, no_flow, no_entry, false, no_flow, true, pick_entry);
  end;
endruleset;

ruleset clear_flow : flow_t do
  rule "cycle with clear"
    clear_ok(clear_flow) & !any_eligible()
  ==>
  begin
    clock(false, no_flow, no_entry, true, clear_flow, false, no_entry);
  end;

  ruleset pick_entry : entry_t do
    rule "cycle with clear and pick"
      clear_ok(clear_flow) & eligible(pick_entry)
    ==>
    begin
      clock(false, no_flow, no_entry, true, clear_flow, true, pick_entry);
    end;
  endruleset;
endruleset;

ruleset alloc_flow : flow_t; alloc_entry : entry_t do
  rule "cycle with allocation"
    alloc_ok(alloc_entry) & !any_eligible()
  ==>
  begin
    clock(true, alloc_flow, alloc_entry, false, no_flow, false, no_entry);
  end;

  ruleset pick_entry : entry_t do
    rule "cycle with allocation and pick"
      alloc_ok(alloc_entry) & eligible(pick_entry)
    ==>
    begin
      clock(true, alloc_flow, alloc_entry, false, no_flow, true, pick_entry);
    end;
  endruleset;

  ruleset clear_flow : flow_t do
    rule "cycle with allocation and clear"
      alloc_ok(alloc_entry) & clear_ok(clear_flow) & !any_eligible()
    ==>
    begin
      clock(true, alloc_flow, alloc_entry, true, clear_flow, false, no_entry);
    end;

    ruleset pick_entry : entry_t do
      rule "cycle with allocation, clear and pick"
        alloc_ok(alloc_entry) & clear_ok(clear_flow) & eligible(pick_entry)
      ==>
      begin
        clock(true, alloc_flow, alloc_entry, true, clear_flow, true, pick_entry);
      end;
    endruleset;
  endruleset;
endruleset;

-- --------------------------------------------------------------------------
-- Inputs that commute with the cycle
-- --------------------------------------------------------------------------

-- A response is taken between two edges. The walk sees it at the next edge,
-- as the slice's bypass of a response in the walk cycle does, and it makes a
-- parked entry head at once. It arrives only after the append stage and
-- after the record push of a pick that the append met, which the tag
-- latency ensures.
ruleset e : entry_t; fault : boolean do
  rule "translation response"
    translations[e].valid & !(append.valid & append.entry = e) &
    !(walk.valid & walk.matched & !walk.errored & walk.match_entry = e)
  ==>
  begin
    if !waiting(e) then error "own response finds its entry not waiting"; endif;
    assert entries[e].owner = translations[e].va "response lands in its own entry";
    entries[e].responded := true;
    entries[e].faulted := fault;
    if fault then
      tainted[entries[e].owner.flow] := true;
    else
      entries[e].addr := translations[e].va;
      if parked(e) then entries[e].head := true; endif;
    endif;
    translations[e].valid := false;
    undefine translations[e].va;
  end;
endruleset;

-- Top: the DMA grant returns the release credit, and the transfer sends
-- rel_sent, at most one a cycle.
rule "DMA grant"
  granted < dma_count & granted < DMA_SLOTS
==>
begin
  granted := granted + 1;
  rel_credits := rel_credits + 1;
end;

rule "DMA transfer"
  granted > 0 & !sent[0].valid & mode != DMA_STALLED
==>
begin
  sent[0].valid := true;
  sent[0].flow := dma_path[0];
  for i : 0..REL_CREDITS+DMA_SLOTS-2 do
    if i+1 < dma_count then dma_path[i] := dma_path[i+1]; else undefine dma_path[i]; endif;
  endfor;
  undefine dma_path[REL_CREDITS+DMA_SLOTS-1];
  dma_count := dma_count - 1;
  granted := granted - 1;
end;

rule "release credit of an error completion returns"
  SHARED_CREDIT & rel_credits + dma_count - granted < REL_CREDITS
==>
begin
  rel_credits := rel_credits + 1;
end;

rule "error credit returns"
  err_credits < ERR_CREDITS & mode != ERR_STALLED
==>
begin
  err_credits := err_credits + 1;
end;

-- --------------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------------

invariant "one head per flow"
  forall a : entry_t do forall b : entry_t do
    (a != b & entries[a].allocated & entries[b].allocated & entries[a].head & entries[b].head)
      -> entries[a].owner.flow != entries[b].owner.flow
  endforall endforall;

invariant "busy flow holds a chain"
  forall f : flow_t do
    flows[f].busy =
      ((exists e : entry_t do
          entries[e].allocated & entries[e].owner.flow = f & !(append.valid & append.entry = e)
        endexists) |
       (walk.valid & walk.flow = f))
  endforall;

invariant "one latest record per flow"
  forall i : 0..RECORDS-1 do
    i < rec_count ->
      records[i].latest =
        !exists j : 0..RECORDS-1 do j > i & j < rec_count & records[j].flow = records[i].flow endexists
  endforall;

-- The entry of the walk stage is picked, and its record's head entry is
-- cleared at the push.
invariant "a record keeps an entry of its own flow"
  forall i : 0..RECORDS-1 do
    i < rec_count & records[i].head_valid ->
      records[i].latest &
      (walk.valid & walk.entry = records[i].head_entry
         ? walk.flow = records[i].flow & !walk.errored
         : entries[records[i].head_entry].allocated &
           entries[records[i].head_entry].owner.flow = records[i].flow)
  endforall;

invariant "a parked entry holds no translation"
  forall e : entry_t do
    parked(e) -> !(entries[e].responded & !entries[e].faulted)
  endforall;

invariant "entry credits conserved"
  entry_credits + (entry_freed ? 1 : 0) + used_entries() = ENTRIES;

liveness "every request leaves"
  mode != RUNNING | forall e : entry_t do !entries[e].allocated endforall;

liveness "stalled error output leaves healthy flows running"
  mode != ERR_STALLED |
  forall f : flow_t do
    tainted[f] | forall e : entry_t do !(entries[e].allocated & entries[e].owner.flow = f) endforall
  endforall;

liveness "stalled DMA output leaves error completions running"
  mode != DMA_STALLED | forall f : flow_t do !errors_waiting(f) | dma_first(f) endforall;
