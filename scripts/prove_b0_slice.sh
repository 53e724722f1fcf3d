#!/bin/bash
# ==========================================================================
# prove_b0_slice.sh : proofs of revision B0's changed slice units
# ==========================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

out=${1:-build/proofs_b0}
proofs=tests/proofs/slice
limit=${PROOF_TIME_LIMIT:-1800}
mkdir -p "$out"

# --------------------------------------------------------------------------
# Sources of each revision
# --------------------------------------------------------------------------

# A1 is the base with the copies in rtl/a1, B0 is A1 with the copies in rtl/b0
a1_file() {
  local base=$1
  local name
  name=$(basename "$base")
  if [ -f "rtl/a1/$name" ]; then
    echo "rtl/a1/$name"
  else
    echo "$base"
  fi
}

b0_file() {
  local base=$1
  local name
  name=$(basename "$base")
  if [ -f "rtl/b0/$name" ]; then
    echo "rtl/b0/$name"
  else
    a1_file "$base"
  fi
}

# A changed copy of a unit can be proved in place of B0's own, so that a
# broken copy shows the proof failing
entry_state=${B0_ENTRY_STATE:-$(b0_file rtl/slice/rob_slice_entry_state.sv)}
flow_state=${B0_FLOW_STATE:-$(b0_file rtl/slice/rob_slice_flow_state.sv)}

# --------------------------------------------------------------------------
# One proof: stage its files, run it, print its line
# --------------------------------------------------------------------------

# $1: proof name, $2: module of A1 to rename, $3: A1's file, then further
# files as destination=source
failed=0

prove() {
  local proof=$1
  local module=$2
  local a1_source=$3
  shift 3
  local work=$out/$proof
  rm -rf "$work"
  mkdir -p "$work"

  # A1's copy gets its own module name, so both revisions elaborate together
  sed "s/^module $module\b/module ${module}_a1/" "$a1_source" > "$work/${module}_a1.sv"
  if ! grep -q "^module ${module}_a1\b" "$work/${module}_a1.sv"; then
    echo "FAIL $proof: no module $module in $a1_source"
    failed=1
    return
  fi

  local pair
  for pair in "$@"; do
    if ! cp "${pair#*=}" "$work/${pair%%=*}"; then
      echo "FAIL $proof: missing ${pair#*=}"
      failed=1
      return
    fi
  done
  cp "$proofs/formal_helpers.v" "$proofs/$proof.sby" "$work/"

  local depth
  depth=$(awk '$1 == "depth" { print $2 }' "$work/$proof.sby")
  local start=$SECONDS
  local status=0
  (cd "$work" && timeout "$limit" sby -f "$proof.sby" > run.log 2>&1) || status=$?
  local seconds=$((SECONDS - start))
  local log=$work/run.log

  # Deepest step whose assertions the base case has checked
  local reached
  reached=$(grep -o "Checking assertions in step [0-9]*" "$work/$proof/engine_0/logfile_basecase.txt" 2>/dev/null \
            | tail -1 | grep -o "[0-9]*$" || true)

  if grep -q "DONE (PASS" "$log"; then
    echo "PASS $proof: k-induction at depth $depth, $seconds s"
  elif grep -q "DONE (FAIL" "$log"; then
    local where
    where=$(grep -m1 "failed assertion" "$log" | sed 's/.* at //')
    echo "FAIL $proof: assertion at $where, $seconds s (trace in $work/$proof/engine_0)"
    failed=1
  elif grep -q "returned pass for basecase" "$log"; then
    echo "UNDECIDED $proof: bounded to depth $depth, induction did not close, $seconds s"
    failed=1
  elif [ "$status" -eq 124 ]; then
    echo "UNDECIDED $proof: stopped after $limit s, bounded to step ${reached:-none}"
    failed=1
  else
    echo "FAIL $proof: the proof did not run (exit $status, see $log)"
    failed=1
  fi
}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

package=$(b0_file rtl/rob_pkg.sv)
clock_gate=$(b0_file rtl/lib/rob_clock_gate.sv)
cell=tb/cells/ICGx1_ASAP7_75t_R.sv

prove entry_state rob_slice_entry_state "$(a1_file rtl/slice/rob_slice_entry_state.sv)" \
  rob_pkg.sv="$package" \
  rob_clock_gate.sv="$clock_gate" \
  ICGx1_ASAP7_75t_R.sv="$cell" \
  rob_slice_entry_state.sv="$entry_state" \
  entry_state_miter.sv="$proofs/entry_state_miter.sv"

prove flow_state rob_slice_flow_state "$(a1_file rtl/slice/rob_slice_flow_state.sv)" \
  rob_pkg.sv="$package" \
  rob_clock_gate.sv="$clock_gate" \
  ICGx1_ASAP7_75t_R.sv="$cell" \
  rob_slice_flow_state.sv="$flow_state" \
  flow_state_miter.sv="$proofs/flow_state_miter.sv"

for size in 128x64 64x64; do
  prove rf_$size rob_rf_$size "$(a1_file rtl/lib/rob_rf_$size.sv)" \
    rob_clock_gate.sv="$clock_gate" \
    ICGx1_ASAP7_75t_R.sv="$cell" \
    fakeregfile_$size.v=models/fakeregfile_$size.v \
    rob_rf_$size.sv="$(b0_file rtl/lib/rob_rf_$size.sv)" \
    rf_miter.sv="$proofs/rf_miter.sv"
done

exit $failed
