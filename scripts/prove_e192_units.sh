#!/bin/bash
# ==========================================================================
# prove_e192_units.sh : proofs of E192's slice units against B0's
# ==========================================================================

set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTDIR"
  exit 1
fi

mkdir -p "$1"
out=$(cd "$1" && pwd)

# Copies named in the environment are taken from where the script was called
for variable in E192_FIND_FIRST E192_SLICE_FREE E192_SLICE_PICK E192_ENTRY_STATE; do
  value=${!variable:-}
  if [ -n "$value" ] && [ "${value#/}" = "$value" ]; then
    export "$variable=$PWD/$value"
  fi
done

cd "$(dirname "$0")/.."
proofs=tests/proofs/e192

# Wall time of one proof, in seconds
limit=${PROOF_TIME_LIMIT:-600}
# E192_PROOF_ONLY=NAME runs that proof alone
only=${E192_PROOF_ONLY:-}
case "$only" in
  ""|find_first|find_first_256|free|pick|entry_state)
    ;;
  *)
    echo "FAIL setup: no proof named '$only'"
    exit 1
    ;;
esac

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL setup: $tool is not installed"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Sources of each revision
# --------------------------------------------------------------------------

# B0 is the base with A1's copies in rtl/a1 and B0's in rtl/b0 over it,
# E192 is B0 with the copies in rtl/e192 over it
b0_file() {
  local base=$1
  local name
  name=$(basename "$base")
  if [ -f "rtl/b0/$name" ]; then
    echo "rtl/b0/$name"
  elif [ -f "rtl/a1/$name" ]; then
    echo "rtl/a1/$name"
  else
    echo "$base"
  fi
}

e192_file() {
  local base=$1
  local name
  name=$(basename "$base")
  if [ -f "rtl/e192/$name" ]; then
    echo "rtl/e192/$name"
  else
    b0_file "$base"
  fi
}

# A changed copy of an E192 unit can be proved in place of its own, so
# that a broken copy shows the proof failing
e192_find_first=${E192_FIND_FIRST:-$(e192_file rtl/slice/rob_find_first.sv)}
e192_free=${E192_SLICE_FREE:-$(e192_file rtl/slice/rob_slice_free.sv)}
e192_pick=${E192_SLICE_PICK:-$(e192_file rtl/slice/rob_slice_pick.sv)}
e192_entry_state=${E192_ENTRY_STATE:-$(e192_file rtl/slice/rob_slice_entry_state.sv)}

e192_package=$(e192_file rtl/rob_pkg.sv)
b0_package=$(b0_file rtl/rob_pkg.sv)
b0_find_first=$(b0_file rtl/slice/rob_find_first.sv)
clock_gate=$(e192_file rtl/lib/rob_clock_gate.sv)
cell=tb/cells/ICGx1_ASAP7_75t_R.sv

# Both revisions name their package rob_pkg, and their units share module
# names, so the sizes must not be mixed up
if ! grep -q "ENTRIES *= *192;" "$e192_package"; then
  echo "FAIL setup: $e192_package does not set ENTRIES to 192"
  exit 1
fi
if ! grep -q "ENTRIES *= *256;" "$b0_package"; then
  echo "FAIL setup: $b0_package does not set ENTRIES to 256"
  exit 1
fi

# --------------------------------------------------------------------------
# One proof: stage its files, run it, print its line
# --------------------------------------------------------------------------

failed=0
passed=0

# $1: proof name, then files as NAME=SOURCE: E192's with the prefix e192:,
# B0's with b0:, shared ones bare. B0's copies get the suffix _b0 on their
# package, their modules and their file names.
prove() {
  local proof=$1
  shift
  if [ -n "$only" ] && [ "$only" != "$proof" ]; then
    return
  fi
  local work=$out/$proof
  rm -rf "$work"
  mkdir -p "$work"

  local item pair name source
  local b0_sources=()
  local b0_names=()
  for item in "$@"; do
    pair=${item#*:}
    name=${pair%%=*}
    source=${pair#*=}
    if [ ! -f "$source" ]; then
      echo "FAIL $proof: missing $source"
      failed=$((failed + 1))
      return
    fi
    case "$item" in
      b0:*)
        b0_sources+=("$source")
        b0_names+=("$name")
        ;;
      *)
        cp "$source" "$work/$name"
        ;;
    esac
  done

  # Rename B0's package and modules
  local modules index target
  modules=$(sed -n -E 's/^ *module +([a-z0-9_]+).*/\1/p' "${b0_sources[@]}" | paste -sd '|')
  for index in "${!b0_sources[@]}"; do
    source=${b0_sources[$index]}
    target=$work/$(basename "${b0_names[$index]}" .sv)_b0.sv
    if [ -n "$modules" ]; then
      sed -E "s/\\brob_pkg\\b/rob_pkg_b0/g; s/\\b($modules)\\b/\\1_b0/g" "$source" > "$target"
    else
      sed -E "s/\\brob_pkg\\b/rob_pkg_b0/g" "$source" > "$target"
    fi
    if ! grep -q -E "^ *(module|package) +[a-z0-9_]+_b0\\b" "$target"; then
      echo "FAIL $proof: no module or package to rename in $source"
      failed=$((failed + 1))
      return
    fi
  done

  cp "$proofs/$proof.sby" "$proofs/${proof}_miter.sv" "$work/"
  sed -i "/^\\[options\\]/a timeout $limit" "$work/$proof.sby"

  local depth
  depth=$(awk '$1 == "depth" { print $2 }' "$work/$proof.sby")
  local start=$SECONDS
  local exit_status=0
  (cd "$work" && timeout -k 30 $((limit + 60)) sby -f "$proof.sby" > run.log 2>&1) || exit_status=$?
  local seconds=$((SECONDS - start))
  local log=$work/$proof/logfile.txt
  local status
  status=$(awk 'NR == 1 { print $1 }' "$work/$proof/status" 2>/dev/null)

  # Deepest step whose assertions the base case has checked
  local reached
  reached=$(grep -o "basecase:.*Checking assertions in step [0-9]*" "$log" 2>/dev/null \
            | tail -1 | grep -o "[0-9]*$")

  local method
  if [ "$depth" = 1 ]; then
    method="combinational"
  else
    method="k-induction at depth $depth"
  fi

  case "$status" in
    PASS)
      if grep -q "DONE (PASS" "$log"; then
        echo "PASS $proof: $method, $seconds s"
        passed=$((passed + 1))
      else
        echo "FAIL $proof: status PASS without a closing line, see $log"
        failed=$((failed + 1))
      fi
      ;;
    FAIL)
      # The miter's file and line, the step, and the assertion's text
      local where file line step text
      where=$(grep -m1 "failed assertion" "$log")
      file=$(echo "$where" | sed -n -E 's/.* at ([^ :]+):([0-9]+)\..*/\1/p')
      line=$(echo "$where" | sed -n -E 's/.* at ([^ :]+):([0-9]+)\..*/\2/p')
      step=$(echo "$where" | sed -n -E 's/.* step ([0-9]+).*/\1/p')
      if [ -n "$file" ] && [ -n "$line" ] && [ -f "$work/$file" ]; then
        text=$(sed -n "${line}p" "$work/$file" | sed -E 's/^ *assert *\((.*)\); *$/\1/')
      fi
      echo "FAIL $proof: assertion ${text:-unknown} ($file:$line) in step ${step:-0}, $seconds s (trace in $work/$proof/engine_0)"
      failed=$((failed + 1))
      ;;
    TIMEOUT)
      echo "UNDECIDED $proof: stopped after $limit s, base case checked to step ${reached:-none}"
      failed=$((failed + 1))
      ;;
    UNKNOWN)
      echo "UNDECIDED $proof: induction did not close at depth $depth, base case checked to step ${reached:-none}, $seconds s"
      failed=$((failed + 1))
      ;;
    *)
      if [ "$exit_status" -eq 124 ] || [ "$exit_status" -eq 137 ]; then
        echo "UNDECIDED $proof: killed after $seconds s, base case checked to step ${reached:-none}"
      else
        echo "FAIL $proof: the proof did not run (${status:-no status}, exit $exit_status), see $work/run.log"
      fi
      failed=$((failed + 1))
      ;;
  esac
}

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# Find-first at 192 inputs against B0's at 256 with the top 64 idle, and
# both at 256
for proof in find_first find_first_256; do
  prove $proof \
    e192:rob_find_first.sv="$e192_find_first" \
    b0:rob_find_first.sv="$b0_find_first"
done

# Free list, B0's entries 192 up held allocated
prove free \
  e192:rob_pkg.sv="$e192_package" \
  e192:rob_find_first.sv="$e192_find_first" \
  e192:rob_slice_free.sv="$e192_free" \
  b0:rob_pkg.sv="$b0_package" \
  b0:rob_find_first.sv="$b0_find_first" \
  b0:rob_slice_free.sv="$(b0_file rtl/slice/rob_slice_free.sv)"

# Pick, B0's entries 192 up idle
prove pick \
  e192:rob_pkg.sv="$e192_package" \
  e192:rob_find_first.sv="$e192_find_first" \
  e192:rob_slice_pick.sv="$e192_pick" \
  b0:rob_pkg.sv="$b0_package" \
  b0:rob_find_first.sv="$b0_find_first" \
  b0:rob_slice_pick.sv="$(b0_file rtl/slice/rob_slice_pick.sv)"

# Entry state through the kit's clock gate model, shared by both
prove entry_state \
  e192:rob_pkg.sv="$e192_package" \
  e192:rob_slice_entry_state.sv="$e192_entry_state" \
  b0:rob_pkg.sv="$b0_package" \
  b0:rob_slice_entry_state.sv="$(b0_file rtl/slice/rob_slice_entry_state.sv)" \
  rob_clock_gate.sv="$clock_gate" \
  ICGx1_ASAP7_75t_R.sv="$cell" \
  formal_helpers.v=tests/proofs/slice/formal_helpers.v

echo "proofs: $passed passed, $failed not passed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
