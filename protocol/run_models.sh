#!/usr/bin/env bash
# ==========================================================================
# run_models.sh : build and check the protocol models
# ==========================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$(dirname "$here")/build/protocol}
mkdir -p "$out"
limit=300
failures=0

# --------------------------------------------------------------------------
# check NAME MODEL EXPECT [SED]
#   EXPECT is "pass", or text that the failure report must contain.
#   SED turns the model into a variant that must fail.
# --------------------------------------------------------------------------
check() {
  local name=$1 model=$2 expect=$3 edit=${4:-}
  local source=$out/$name.m

  if [ -n "$edit" ]; then
    sed "$edit" "$here/$model" > "$source"
    if cmp -s "$source" "$here/$model"; then
      echo "FAIL  $name: the variant edit matched nothing"
      failures=$((failures + 1))
      return
    fi
  else
    cp "$here/$model" "$source"
  fi

  if ! rumur --threads 4 --pack-state off --deadlock-detection off \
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
      echo "FAIL  $name: $(grep -E -m1 'failed|violated|error:|deadlock' "$out/$name.log")"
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
# Message model
# --------------------------------------------------------------------------
check messages            rob_messages.m pass
check messages_no_credit  rob_messages.m 'stalled error output leaves healthy flows running' \
  's/ERROR_CREDIT  : true/ERROR_CREDIT  : false/'
check messages_early_clear rob_messages.m 'order at the outputs' \
  's/CLEAR_WAITS   : true/CLEAR_WAITS   : false/'
check messages_no_hold    rob_messages.m 'order at the outputs' \
  's/!err_stalled & !dma_holds_flow(err_queue\[0\].flow)/!err_stalled/'
check messages_early_free rob_messages.m 'entry freed before its own response' \
  's/entries\[e\].head & entries\[e\].responded & rel_credits > 0/entries[e].head \& rel_credits > 0/'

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
  's/entries\[e\].head & entries\[e\].responded & rel_credits/entries[e].head \& entries[e].responded \& !entries[e].faulted \& rel_credits/'

if [ $failures -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all checks passed"
