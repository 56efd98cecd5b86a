#!/bin/sh
# Equivalent mutants of the credit queue and the candidate ring

# Run from the project's root with a work folder. Each equivalent mutant must be proved, and a
# neighbouring mutant that changes behaviour must fail the same proof.
here=$(cd "$(dirname "$0")" && pwd)
work=$1
failures=0

ring="        end else if ((ring_count_q + 9'(ring_writes) < 9'(RING_ENTRIES))"
shift="      source = rmw_read ? i + 1 : i;"

expect() {
  outcome=$1
  name=$2
  shift 2
  "$here/prove_mutant.sh" "$@" "$work/$name"
  result=$?
  if [ "$result" != "$outcome" ]; then
    echo "FAIL $name: exit $result, expected $outcome"
    failures=$((failures + 1))
  else
    echo "ok $name"
  fi
}

# bit 6 of the ring count plus the writes of the cycle, which cannot move it across 256
expect 0 ring_bit6 cdp_cand_queue "$ring" \
  "        end else if ((((ring_count_q + 9'(ring_writes)) ^ 9'd64) < 9'(RING_ENTRIES))"
expect 1 ring_bit8 cdp_cand_queue "$ring" \
  "        end else if ((((ring_count_q + 9'(ring_writes)) ^ 9'd256) < 9'(RING_ENTRIES))"

# the last entry shifts from 15 instead of 8, both beyond the queue
expect 0 shift_entry7 cdp_score_table "$shift" \
  "      source = rmw_read ? ((i == 7) ? 15 : i + 1) : i;"
expect 1 shift_entry1 cdp_score_table "$shift" \
  "      source = rmw_read ? ((i == 1) ? 3 : i + 1) : i;"

if [ "$failures" != 0 ]; then
  echo "MUTANT PROOFS FAIL"
  exit 1
fi
echo "MUTANT PROOFS PASS"
