#!/bin/sh
# RTL proofs of the timing fixes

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

# Prove the compacted write buffer
table=""
expect 0 recent_table "$here/recent_table.sh"

# Plant an entry that ages by two and see the proof fail
sed "s/aged\[i\].age = buffer_q\[i\].age + 3'd1;/aged[i].age = buffer_q[i].age + 3'd2;/" \
  rtl/cdp_recent_table.sv > "$work/recent_table_bad.sv"
if cmp -s rtl/cdp_recent_table.sv "$work/recent_table_bad.sv"; then
  echo "FAIL recent_table_bad: the planted bug matched nothing"
  failures=$((failures + 1))
else
  table="$work/recent_table_bad.sv"
  expect 1 recent_table_bad "$here/recent_table.sh"
fi

if [ $failures -ne 0 ]; then
  echo "rtl_proofs: FAIL, $failures unexpected"
  exit 1
fi
echo "rtl_proofs: PASS"
