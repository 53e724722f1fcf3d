#!/bin/bash
# ==========================================================================
# prove_next_mask.sh : proof that a next-table mask bit is never seen
# ==========================================================================

set -euo pipefail

bit=${1:-41}
out=build/next_mask_proof/bit$bit
rm -rf "$out"
mkdir -p "$out"

# --------------------------------------------------------------------------
# Mutated copy of the wrapper
# --------------------------------------------------------------------------

sed -e 's/^module rob_rf_64x64 /module rob_rf_64x64_mutant /' \
    -e "s/(wr_mask)/(wr_mask ^ (64'd1 << $bit))/" \
    rtl/lib/rob_rf_64x64.sv > "$out/rob_rf_64x64_mutant.sv"
if ! grep -q "module rob_rf_64x64_mutant " "$out/rob_rf_64x64_mutant.sv" ||
   ! grep -q "(wr_mask ^ (64'd1 << $bit))" "$out/rob_rf_64x64_mutant.sv"; then
  echo "FAIL table: the wrapper no longer has the expected mask connection"
  exit 1
fi

# --------------------------------------------------------------------------
# Table alone: read data bits other than the mutated one agree
# --------------------------------------------------------------------------

# Both copies start from zero, as for a mutant that sign-off proves
cat > "$out/table.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -formal next_table_miter.sv rob_rf_64x64.sv rob_rf_64x64_mutant.sv fakeregfile_64x64.v
chparam -set MUTANT_BIT $bit next_table_miter
prep -top next_table_miter
memory_map
opt_clean
setundef -undriven -init -zero

[files]
$PWD/tests/cases/next_table_miter.sv
$PWD/rtl/lib/rob_rf_64x64.sv
$PWD/$out/rob_rf_64x64_mutant.sv
$PWD/models/fakeregfile_64x64.v
EOF

if timeout 600 sby -f "$out/table.sby" > "$out/table.log" 2>&1; then
  echo "PASS table: read data bits other than $bit agree"
else
  grep -E "summary|Assert failed" "$out/table.log" | tail -4 || true
  echo "FAIL table: see $out/table.log"
  exit 1
fi

# --------------------------------------------------------------------------
# Slice: the mutated read data bit reaches nothing
# --------------------------------------------------------------------------

# Two copies hold the bit low and high. Flip-flops, register files and the
# clock gate are cut open into shared inputs and compared outputs, so the
# proof covers every state, and every macro pin is compared. The RTL's
# assertions serve simulation and are removed, since sat has no model for
# them.
slice_rtl="rtl/rob_pkg.sv $(ls rtl/lib/*.sv | sort | tr '\n' ' ')$(ls rtl/slice/*.sv | sort | tr '\n' ' ')"
boxes='t:fakeregfile_* t:ICGx1_ASAP7_75t_R'

cat > "$out/slice.ys" <<EOF
read_verilog -lib models/fakeregfile_128x64.v models/fakeregfile_64x64.v
read_verilog -sv -lib tb/cells/ICGx1_ASAP7_75t_R.sv
read_slang --top rob_slice $slice_rtl
hierarchy -top rob_slice
proc
chformal -remove
flatten
memory
opt_clean
dffunmap
select -assert-count 1 rob_slice/c:u_next_table.u_macro

copy rob_slice held_low
rename rob_slice held_high
cd held_low
connect -set next_rd_data[$bit] 1'b0
cd ..
cd held_high
connect -set next_rd_data[$bit] 1'b1
cd ..

expose -evert-dff held_low/t:\$dff held_high/t:\$dff
expose -evert $(for m in held_low held_high; do for b in $boxes; do printf '%s/%s ' $m $b; done; done)
select -assert-none held_low/t:\$dlatch held_low/t:\$mem_v2 held_low/t:\$memwr_v2
select -assert-none $(for b in $boxes; do printf 'held_low/%s ' $b; done)
opt_clean

miter -equiv -flatten -make_outputs held_low held_high miter
hierarchy -top miter
opt -full
sat -verify -prove trigger 0 miter
EOF

if timeout 600 yosys -q -l "$out/slice.log" "$out/slice.ys" > "$out/slice.out" 2>&1; then
  echo "PASS slice: read data bit $bit reaches no output, flip-flop or macro pin"
else
  grep -E "SAT proof|ERROR" "$out/slice.log" | tail -3 || true
  echo "FAIL slice: see $out/slice.log"
  exit 1
fi
