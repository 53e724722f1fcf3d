#!/bin/bash
# ==========================================================================
# prove_b0_top.sh : proofs of revision B0's top units against A1
# ==========================================================================

set -uo pipefail

build=${1:-build/proofs_b0}
mkdir -p "$build"
build=$(cd "$build" && pwd)
cd "$(dirname "$0")/.."
proofs=tests/proofs/top

# PROVE_B0_BROKEN=UNIT proves a copy of that unit's B0 file with one enable
# term dropped (UNIT is error_queue, event_counters, ring_node or
# release_arbiter), to show that the proofs fail on it.
broken=${PROVE_B0_BROKEN:-}
# PROVE_B0_ONLY=UNIT runs that unit's proofs alone.
only=${PROVE_B0_ONLY:-}
# Wall time of one proof, in seconds
limit=${PROVE_B0_LIMIT:-3600}

# --------------------------------------------------------------------------
# Units
# --------------------------------------------------------------------------

# name, unit file, the files below it, induction depth in solver steps (two
# steps a clock cycle), solver. The release arbiter's induction with twelve
# candidates closes on Yices in about two minutes and did not close on Z3
# within 48 minutes; the arbiter holds no sum wider than 16 bits.
units=(
  "error_queue     rob_error_queue.sv     rob_clock_gate.sv                                         12 z3"
  "event_counters  rob_event_counters.sv  rob_clock_gate.sv                                         12 z3"
  "ring_node       rob_ring_node.sv       rob_sync.sv,rob_clock_gate.sv,rob_revision_tie.sv          12 z3"
  "release_arbiter rob_release_arbiter.sv rob_output_buffer.sv,rob_error_queue.sv,rob_clock_gate.sv 4 yices"
  "sequencer       rob_sequencer.sv       rob_rf_128x64.sv,rob_clock_gate.sv                        12 z3"
)

# One enable term each, dropped in the broken copy
declare -A breaks=(
  [error_queue]='s/(!rst_n || push || pop)/(!rst_n || push)/'
  [event_counters]='s/ | (|pulses) | low_moved_q;/ | (|pulses);/'
  [ring_node]='s/(!ready_sync || (req_q \&\& ack_sync))/(req_q \&\& ack_sync)/'
  [release_arbiter]='s/(!rst_n || err_valid || (|err_credit_q))/(!rst_n || err_valid)/'
)

if [ -n "$broken" ] && [ -z "${breaks[$broken]:-}" ]; then
  echo "FAIL setup: no broken copy is defined for '$broken'"
  exit 1
fi

# A1's file is its copy in rtl/a1, else the base's; B0's is its copy in
# rtl/b0, else A1's
a1_file() {
  local dir
  for dir in rtl/a1 rtl/top rtl/lib; do
    if [ -f "$dir/$1" ]; then
      echo "$dir/$1"
      return
    fi
  done
}

b0_file() {
  if [ -f "rtl/b0/$1" ]; then
    echo "rtl/b0/$1"
  else
    a1_file "$1"
  fi
}

shared="$PWD/rtl/a1/rob_pkg.sv $PWD/tb/cells/ICGx1_ASAP7_75t_R.sv $PWD/tb/cells/TIEHIx1_ASAP7_75t_R.sv \
$PWD/tb/cells/TIELOx1_ASAP7_75t_R.sv $PWD/models/fakeregfile_128x64.v"

for tool in sby yosys yosys-smtbmc z3 yices-smt2; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL setup: $tool is not installed"
    exit 1
  fi
done

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

failed=0
passed=0

for entry in "${units[@]}"; do
  read -r name unit below depth solver <<< "$entry"
  if [ -n "$only" ] && [ "$only" != "$name" ]; then
    continue
  fi
  if [ -n "$broken" ] && [ "$broken" != "$name" ]; then
    continue
  fi
  work=$(mktemp -d "$build/$name.XXXXXX")
  mkdir -p "$work/gold" "$work/gate"

  # A1's files with every module renamed a1_NAME, so both designs can be
  # elaborated side by side
  gold_files=""
  gate_files=""
  for file in $unit ${below//,/ }; do
    source=$(a1_file "$file")
    if [ -n "$source" ]; then
      cp "$source" "$work/gold/$file"
      gold_files="$gold_files $work/gold/$file"
    fi
    source=$(b0_file "$file")
    cp "$source" "$work/gate/$file"
    gate_files="$gate_files $work/gate/$file"
  done
  modules=$(sed -n -E 's/^module +([a-z0-9_]+).*/\1/p' $gold_files | paste -sd '|')
  sed -i -E "s/\\b($modules)\\b/a1_\\1/g" $gold_files

  if [ -n "$broken" ]; then
    cp "$work/gate/$unit" "$work/gate/$unit.orig"
    sed -i "${breaks[$broken]}" "$work/gate/$unit"
    if cmp -s "$work/gate/$unit" "$work/gate/$unit.orig"; then
      echo "FAIL $name: the broken copy could not be made, the enable term is not in $(b0_file "$unit")"
      failed=$((failed + 1))
      continue
    fi
    rm "$work/gate/$unit.orig"
  fi

  cat > "$work/proof.sby" <<EOF
[tasks]
equal
shift

[options]
mode prove
depth $depth
multiclock on
timeout $limit

[engines]
smtbmc $solver

[script]
read_verilog -formal $PWD/$proofs/formal_clock.v
equal: read_slang --top miter_$name $shared $gold_files $gate_files $PWD/$proofs/miter_$name.sv
shift: read_slang -D SHIFT --top miter_$name $shared $gold_files $gate_files $PWD/$proofs/miter_$name.sv
prep -top miter_$name
EOF

  (cd "$work" && sby -f proof.sby > sby.log 2>&1)

  for task in equal shift; do
    status=$(cat "$work/proof_$task/status" 2>/dev/null | awk '{print $1}')
    log="$work/proof_$task/logfile.txt"
    seconds=$(sed -n -E 's/.*Elapsed clock time .*\(([0-9]+)\).*/\1/p' "$log" 2>/dev/null | tail -1)
    case "$status" in
      PASS)
        echo "PASS $name $task: k-induction closed at depth $depth ($((depth / 2)) cycles), ${seconds:-?} s"
        passed=$((passed + 1))
        ;;
      FAIL)
        where=$(sed -n -E 's/.*failed assertion .* at .*\/([^/]+:[0-9]+)\.[-0-9.]*( step [0-9]+)?.*/\1\2/p' "$log" | sed "s/ step/ in step/" | head -1)
        trace=$(ls "$work/proof_$task/engine_0/"*.vcd 2>/dev/null | head -1)
        echo "FAIL $name $task: assertion at ${where:-an unknown place}, ${seconds:-?} s, trace ${trace:-$log}"
        failed=$((failed + 1))
        ;;
      ERROR|"")
        echo "FAIL $name $task: the proof did not run (${status:-no status}), see $work/sby.log"
        failed=$((failed + 1))
        ;;
      *)
        reached=$(grep -o "basecase:.*Checking assertions in step [0-9]*" "$log" | tail -1 | awk '{print $NF}')
        if grep -q "returned FAIL for induction" "$log"; then
          why="induction failed at depth $depth"
        else
          why="$status"
        fi
        echo "UNDECIDED $name $task: $why, base case passed to step ${reached:-none}, ${seconds:-?} s, see $log"
        failed=$((failed + 1))
        ;;
    esac
  done
done

echo "proofs: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
