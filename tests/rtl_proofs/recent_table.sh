#!/bin/sh
# Write buffer compaction against release 1.2

# Proves the recent-prefetch table of rtl/ (or the file given) equal to the
# table of commit 47717d2, whose compaction ran the bank choice through a
# chain of variable-index writes. The new table takes each line's bank from
# the slot filter, so the proof gives it the same XOR of the line bits. The
# memories are black boxes of one name in both. Exit 0 only on a proof.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/rtl_proofs/recent_table}
table=${2:-$root/rtl/cdp_recent_table.sv}
mkdir -p "$work"

# Take the 1.2 table from the history
echo "recent_table: reference from commit 47717d2"
git -C "$root" show 47717d2:rtl/cdp_recent_table.sv \
    | sed 's/^module cdp_recent_table$/module cdp_recent_table_reference/' > "$work/reference.sv" || {
    echo "recent_table: FAIL no reference table in the history"
    exit 1
}
grep -q "^module cdp_recent_table_reference" "$work/reference.sv" || {
    echo "recent_table: FAIL the reference table was not renamed"
    exit 1
}
cp "$table" "$work/table.sv"

# Prove the two next-state functions equal
echo "recent_table: proving $table"
(cd "$work" && yosys -q -l proof.log -p "
    read_slang $root/rtl/cdp_pkg.sv reference.sv table.sv $here/recent_table_wrap.sv --top reference_wrap
    hierarchy -check -top reference_wrap
    proc; flatten; memory -nomap; memory_map; opt_clean
    design -stash gold
    read_slang $root/rtl/cdp_pkg.sv reference.sv table.sv $here/recent_table_wrap.sv --top table_wrap
    hierarchy -check -top table_wrap
    proc; flatten; memory -nomap; memory_map; opt_clean
    design -stash gate
    design -copy-from gold -as gold reference_wrap
    design -copy-from gate -as gate table_wrap
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert
" > /dev/null 2>&1)
if [ $? -ne 0 ]; then
    grep -E "unproven|ERROR" "$work/proof.log" | head -5
    echo "recent_table: FAIL the table differs from 1.2's (log $work/proof.log)"
    exit 1
fi
grep -E "Found [0-9]+ \\\$equiv cells|are proven" "$work/proof.log" | sed 's/^ */recent_table: /'
echo "recent_table: PASS"
