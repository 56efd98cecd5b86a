#!/bin/sh
# Unit proofs against an earlier commit

# Usage: load_groups.sh [-r commit] tlb|score_table [work folder] [unit file]
# The reference is commit 8b17818's unit unless -r names another.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
reference=8b17818
if [ "${1:-}" = "-r" ]; then
    if [ $# -lt 2 ]; then
        echo "load_groups: FAIL -r without a commit"
        exit 2
    fi
    reference=$2
    shift 2
fi
unit=${1:-}
case $unit in
    tlb)
        module=cdp_tlb
        extra=$root/rtl/cdp_tlb_miss.sv
        ;;
    score_table)
        module=cdp_score_table
        extra=""
        ;;
    *)
        echo "load_groups: FAIL unknown unit '$unit', expected tlb or score_table"
        exit 2
        ;;
esac
work=${2:-$root/build/rtl_proofs/$unit}
unit_file=${3:-$root/rtl/$module.sv}
mkdir -p "$work"

# Take the reference from the history
echo "$unit: reference from commit $reference"
git -C "$root" show "$reference:rtl/$module.sv" \
    | sed "s/^module $module\$/module ${module}_reference/" > "$work/reference.sv"
grep -q "^module ${module}_reference\$" "$work/reference.sv" || {
    echo "$unit: FAIL no renamed reference in the history"
    exit 2
}
cp "$unit_file" "$work/unit.sv" || exit 2

# Prove the two next-state functions equal
# Arrays are read as flops, because the memory passes do not finish on the
# 512 write ports of the score table's mask_q. The macros are cut out with
# expose -evert, so their inputs are compared and their read data is shared.
# Left as cells, they have no SAT model and equiv_induct stops with an error
# on the first unproven signal.
echo "$unit: proving $unit_file"
(cd "$work" && yosys -q -l proof.log -p "
    read_slang --no-implicit-memories $root/rtl/cdp_pkg.sv reference.sv $extra $here/sram_box.sv --top ${module}_reference
    hierarchy -check -top ${module}_reference
    proc; flatten; opt_clean
    expose -evert t:cdp_sram
    design -stash gold
    read_slang --no-implicit-memories $root/rtl/cdp_pkg.sv unit.sv $extra $here/sram_box.sv --top $module
    hierarchy -check -top $module
    proc; flatten; opt_clean
    expose -evert t:cdp_sram
    design -stash gate
    design -copy-from gold -as gold ${module}_reference
    design -copy-from gate -as gate $module
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 2
    equiv_induct -seq 2
    equiv_status -assert
" > /dev/null 2>&1)
status=$?

# Name the unproven signals, and tell them from a failed run
if [ $status -ne 0 ]; then
    if grep -q "unproven \$equiv cells in 'equiv_status -assert'" "$work/proof.log"; then
        grep "Unproven \$equiv" "$work/proof.log" \
            | sed 's/^.*: \\//; s/ \\.*$//; s/_gold//' \
            | awk '{ bits[$1]++ } END { for (name in bits) printf "%s: unproven %s (%d bits)\n", unit, name, bits[name] }' unit="$unit" \
            | sort
        echo "$unit: FAIL the unit differs from commit $reference's (log $work/proof.log)"
        exit 1
    fi
    grep "ERROR" "$work/proof.log" | head -5
    echo "$unit: FAIL the proof did not run to the end (log $work/proof.log)"
    exit 2
fi
grep -E "Found [0-9]+ \\\$equiv cells|are proven" "$work/proof.log" | sed "s/^ */$unit: /"
echo "$unit: PASS"
