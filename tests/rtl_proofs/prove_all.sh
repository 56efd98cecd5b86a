#!/bin/sh
# RTL proofs of the timing and clock power fixes

# Run from the project's root with a work folder. Each proof must pass on
# the RTL and fail on a planted bug.
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-build/rtl_proofs}
mkdir -p "$work"
failures=0

expect() {
  outcome=$1
  name=$2
  shift 2
  "$@" "$work/$name" ${table:+"$table"}
  result=$?
  if [ "$result" != "$outcome" ]; then
    echo "FAIL $name: exit $result, expected $outcome"
    failures=$((failures + 1))
  else
    echo "ok $name"
  fi
}

# Plant a bug with sed and expect the proof to fail
plant() {
  name=$1
  original=$2
  edit=$3
  shift 3
  sed "$edit" "$original" > "$work/$name.sv"
  if cmp -s "$original" "$work/$name.sv"; then
    echo "FAIL $name: the planted bug matched nothing"
    failures=$((failures + 1))
  else
    table="$work/$name.sv"
    expect 1 "$name" "$@"
  fi
  table=""
}

# Prove the compacted write buffer
table=""
expect 0 recent_table "$here/recent_table.sh"

# Age an entry by two
plant recent_table_bad rtl/cdp_recent_table.sv \
  "s/aged\[i\].age = buffer_q\[i\].age + 3'd1;/aged[i].age = buffer_q[i].age + 3'd2;/" \
  "$here/recent_table.sh"

# Prove the TLB's valid bits in groups of eight sets
expect 0 tlb "$here/load_groups.sh" tlb

# Load a refill into the group of the wrong sets
plant tlb_bad rtl/cdp_tlb.sv \
  "s/refill_set\[SET_BITS-1:3\] == (SET_BITS-3)'(g)/refill_set[SET_BITS-2:2] == (SET_BITS-3)'(g)/" \
  "$here/load_groups.sh" tlb

# Set way 7 valid in every set of a refilled group. Sign-off's mutant 6 of
# release 2.2 makes this change and the testbench does not see it.
plant tlb_way7 rtl/cdp_tlb.sv \
  "s/((refill_set\[2:0\] == 3'(i)) ? victim_bit : '0)/(((refill_set[2:0] == 3'(i)) ? victim_bit : '0) | 8'h80)/" \
  "$here/load_groups.sh" tlb

# Prove the TLB at 64 sets equal to release 2.2's
expect 0 tlb_2_2 "$here/load_groups.sh" -r 46ada77 tlb

# Touch the pseudo-LRU of the refill's set on a hit
plant tlb_2_2_bad rtl/cdp_tlb.sv \
  "s/assign touch_plru = plru_q\[t2_set\];/assign touch_plru = plru_q[refill_set];/" \
  "$here/load_groups.sh" -r 46ada77 tlb

# Prove the score table's stale rows in groups of 32
expect 0 score_table "$here/load_groups.sh" score_table

# Load a swept row into the wrong group. The sweep and a write never share a
# cycle, so swapping their order in stale_next would still be equal.
plant score_table_bad rtl/cdp_score_table.sv \
  "s/sweep_row_q\[7:5\] == 3'(g)/sweep_row_q[6:4] == 3'(g)/" \
  "$here/load_groups.sh" score_table

if [ $failures -ne 0 ]; then
  echo "rtl_proofs: FAIL, $failures unexpected"
  exit 1
fi
echo "rtl_proofs: PASS"
