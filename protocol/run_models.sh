#!/usr/bin/env bash
# ==========================================================================
# run_models.sh : build and check the protocol models
# ==========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$(dirname "$here")/build/protocol}
mkdir -p "$out"
limit=300
threads=${MODEL_THREADS:-2}
failures=0

# --------------------------------------------------------------------------
# check NAME MODEL EXPECT [SED ...]
#   EXPECT is "pass", or text that the failure report must contain.
#   Each SED picks the start modes or sizes of a run, or turns the model
#   into a variant that must fail, and must change the model.
# --------------------------------------------------------------------------
check() {
  local name=$1 model=$2 expect=$3
  local source=$out/$name.m
  shift 3

  cp "$here/$model" "$source"
  for edit in "$@"; do
    sed "$edit" "$source" > "$source.new"
    if cmp -s "$source.new" "$source"; then
      echo "FAIL  $name: the edit $edit matched nothing"
      failures=$((failures + 1))
      return
    fi
    mv "$source.new" "$source"
  done

  if ! rumur --threads "$threads" --pack-state off --deadlock-detection off \
         --output "$out/$name.c" "$source" > "$out/$name.gen" 2>&1 ||
     ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL  $name: does not build"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS
  timeout $limit "$out/$name" > "$out/$name.log" 2>&1
  local code=$?
  local took=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ $code -eq 124 ]; then
    echo "FAIL  $name: over $limit s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q 'No error found' "$out/$name.log"; then
      echo "PASS  $name: $states, $took s"
    else
      sed -n '/error trace for\|violated/,$p' "$out/$name.log" > "$out/$name.trace.txt"
      echo "FAIL  $name: $(grep -E -m1 'failed|violated|error:|deadlock' "$out/$name.log" | sed 's/^[[:space:]]*//; s/:$//'), $states, $took s, trace in $out/$name.trace.txt"
      failures=$((failures + 1))
    fi
  else
    if [ $code -ne 0 ] && grep -q "$expect" "$out/$name.log"; then
      sed -n '/error trace for\|violated/,$p' "$out/$name.log" > "$out/$name.trace.txt"
      echo "PASS  $name fails as expected ($expect), $took s, trace in $out/$name.trace.txt"
    else
      echo "FAIL  $name: expected to fail with \"$expect\""
      failures=$((failures + 1))
    fi
  fi
}

# --------------------------------------------------------------------------
# Message model, one run for each output mode
# --------------------------------------------------------------------------
early_clear='s/CLEAR_AFTER_ERRORS : true/CLEAR_AFTER_ERRORS : false/'
running=('s/^  LAST_MODE       : 2;/  LAST_MODE       : 0;/' "$early_clear")
err_stalled=('s/^  FIRST_MODE      : 0;/  FIRST_MODE      : 1;/' 's/^  LAST_MODE       : 2;/  LAST_MODE       : 1;/')
dma_stalled=('s/^  FIRST_MODE      : 0;/  FIRST_MODE      : 2;/')

check messages_running     rob_messages.m pass "${running[@]}"
check messages_err_stalled rob_messages.m pass "${err_stalled[@]}"
check messages_err_stalled_early_clear rob_messages.m 'stalled error output leaves healthy flows running' \
  "${err_stalled[@]}" "$early_clear"
check messages_dma_stalled rob_messages.m pass "${dma_stalled[@]}"
check messages_dma_stalled_three_requests rob_messages.m pass \
  "${dma_stalled[@]}" 's/^  FLOW_REQUESTS   : 2;/  FLOW_REQUESTS   : 3;/' 's/^  SEQ_MOD         : 3;/  SEQ_MOD         : 4;/'

# --------------------------------------------------------------------------
# Message model variants
# --------------------------------------------------------------------------
check messages_no_credit  rob_messages.m 'error completion finds the error store full' \
  "${running[@]}" 's/ERROR_CREDIT    : true/ERROR_CREDIT    : false/'
check messages_shared_credit rob_messages.m 'stalled DMA output leaves error completions running' \
  "${dma_stalled[@]}" 's/SHARED_CREDIT   : false/SHARED_CREDIT   : true/'
check messages_dma_passes_store rob_messages.m 'no stored error completion waits for a DMA read request' \
  "${running[@]}" 's/DMA_WAITS_STORE : true/DMA_WAITS_STORE : false/'
check messages_dma_passes_queue rob_messages.m 'order at the outputs' \
  "${running[@]}" 's/DMA_WAITS_QUEUE : true/DMA_WAITS_QUEUE : false/'
check messages_store_order rob_messages.m 'order at the outputs' \
  "${running[@]}" 's/STORE_ORDER     : true/STORE_ORDER     : false/'
check messages_early_free rob_messages.m 'entry freed before its own response' \
  "${running[@]}" 's/entries\[e\].allocated & entries\[e\].head & entries\[e\].responded &$/entries[e].allocated \& entries[e].head \&/'
check messages_no_walk_park rob_messages.m 'error completion leaves behind a DMA read request of its flow' \
  "${running[@]}" 's/if is_error | (entries\[n\].responded & !entries\[n\].faulted) then/if true then/'
check messages_no_append_park rob_messages.m 'error completion leaves behind a DMA read request of its flow' \
  "${running[@]}" 's/if i < rec_count & records\[i\].flow = f & records\[i\].latest & !records\[i\].head_valid then/if false then/'
check messages_no_response_restore rob_messages.m 'a parked entry holds no translation' \
  "${running[@]}" 's/      if parked(e) then entries\[e\].head := true; endif;//'
check messages_no_pop_restore rob_messages.m 'stalled error output leaves healthy flows running' \
  "${err_stalled[@]}" 's/  if records\[0\].latest & records\[0\].head_valid then/  if false then/'
check messages_no_push_clear rob_messages.m 'one latest record per flow' \
  "${running[@]}" 's/if i < rec_count & records\[i\].head_valid & records\[i\].head_entry = e then/if false then/'

# --------------------------------------------------------------------------
# Pipeline model
# --------------------------------------------------------------------------
check pipeline            rob_pipeline.m pass
check pipeline_case_a     rob_pipeline.m 'fault rule' \
  's/MATCH_TO_ERROR : true/MATCH_TO_ERROR : false/'
check pipeline_late_error rob_pipeline.m 'fault rule' \
  's/ERROR_DELAY    : 0/ERROR_DELAY    : 1/'
check pipeline_no_bypass  rob_pipeline.m 'read of undefined value in append.old_tail' \
  's/if append.valid & append.flow = alloc_flow then/if false then/'
check pipeline_no_same    rob_pipeline.m 'busy flow holds a chain' \
  's/match_same := do_pick & pick_entry = append.old_tail;/match_same := false;/'
check pipeline_no_prev    rob_pipeline.m 'append to a free tail' \
  's/match_prev := walk.valid & walk.entry = append.old_tail;/match_prev := false;/'
check pipeline_no_fault_pick rob_pipeline.m 'every request leaves' \
  's/^  return entries\[e\].allocated & entries\[e\].head & entries\[e\].responded &$/  return entries[e].allocated \& entries[e].head \& entries[e].responded \& !entries[e].faulted \&/'
check pipeline_shared_credit rob_pipeline.m 'stalled DMA output leaves error completions running' \
  's/^  FIRST_MODE     : 0;/  FIRST_MODE     : 2;/' 's/SHARED_CREDIT  : false/SHARED_CREDIT  : true/'

pipe_err_stalled=('s/^  FIRST_MODE     : 0;/  FIRST_MODE     : 1;/' 's/^  LAST_MODE      : 2;/  LAST_MODE      : 1;/')

check pipeline_no_walk_park rob_pipeline.m 'error completion leaves behind a DMA read request of its flow' \
  's/if walk.errored | (was\[walk.next\].responded & !was\[walk.next\].faulted) then/if true then/'
check pipeline_no_append_park rob_pipeline.m 'error completion leaves behind a DMA read request of its flow' \
  's/if i < rec_count & records\[i\].flow = f & records\[i\].latest & !records\[i\].head_valid then/if false then/'
check pipeline_no_race_park rob_pipeline.m 'error completion leaves behind a DMA read request of its flow' \
  's/        parks := !pick_error;/        parks := false;/' 's/        parks := !walk.errored;/        parks := false;/'
check pipeline_no_response_restore rob_pipeline.m 'a parked entry holds no translation' \
  's/      if parked(e) then entries\[e\].head := true; endif;//'
check pipeline_no_pop_restore rob_pipeline.m 'stalled error output leaves healthy flows running' \
  "${pipe_err_stalled[@]}" 's/    if popped.latest & popped.head_valid then/    if false then/'
check pipeline_no_push_clear rob_pipeline.m 'one latest record per flow' \
  's/if i < rec_count & records\[i\].head_valid & records\[i\].head_entry = walk.entry then/if false then/'
check pipeline_park_meets_pop rob_pipeline.m 'stalled error output leaves healthy flows running' \
  "${pipe_err_stalled[@]}" 's/        parks := false;$/        parks := popping \& popped.flow = f \& popped.latest \& !popped.head_valid;/'
check pipeline_restore_meets_free rob_pipeline.m 'one head per flow' \
  's/if !(walk.valid & walk.entry = popped.head_entry) then entries\[popped.head_entry\].head := true; endif;/entries[popped.head_entry].head := true;/'

if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all checks passed"
