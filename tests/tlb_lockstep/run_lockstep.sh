#!/bin/sh
# TLB lockstep at 256 sets

# Usage: run_lockstep.sh [work folder]
# The unit runs on each of SEEDS for CYCLES cycles beside the flop-reading
# unit of commit ed0858e, and must match it at every port in every cycle.
# Each planted bug runs on the first seed and must end in a port mismatch.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/tlb_lockstep}
seeds=${SEEDS:-1 2 3}
cycles=${CYCLES:-400000}
reference=ed0858e
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root" || exit 2
failures=0
start=$(date +%s)

# Take the reference from the history
echo "tlb_lockstep: reference from commit $reference"
git show "$reference:rtl/cdp_tlb.sv" \
    | sed 's/^module cdp_tlb$/module cdp_tlb_reference/' > "$work/reference.sv"
grep -q "^module cdp_tlb_reference\$" "$work/reference.sv" || {
    echo "tlb_lockstep: FAIL no renamed reference in the history"
    exit 2
}

# List the sources around one unit file
sources() {
    echo "+define+CDP_TLB_SETS_256"
    echo "+incdir+$root"
    echo "rtl/cdp_pkg.sv"
    echo "$1"
    echo "$work/reference.sv"
    echo "rtl/cdp_tlb_miss.sv"
    echo "rtl/cdp_sram.sv"
    ls tb/macros/fakeram7_[0-9]*.sv
    echo "$here/tlb_lockstep_tb.sv"
}

# Run one unit file on one seed. The simulator starts a thread for each
# core while it builds, so it is held to two CPUs.
simulate() {
    name=$1
    seed=$2
    log=$work/$name.seed$seed.log
    echo "tlb_lockstep: $name, seed $seed, $cycles cycles"
    taskset -c "${CPUS:-0,1}" tools/simulate.sh "$work/$name.f" tlb_lockstep_tb "$seed" \
        +cycles="$cycles" > "$log" 2>&1
}

# Check the unit on every seed
sources rtl/cdp_tlb.sv > "$work/unit.f"
for seed in $seeds; do
    simulate unit "$seed"
    code=$?
    grep -E "^tlb_lockstep: ([0-9]+ cycles,|hits|refills|flush|touch)" "$log" | sed "s/^tlb_lockstep: /  /"
    if [ $code -eq 0 ] && grep -q "^tlb_lockstep: PASS\$" "$log" && ! grep -q "MISMATCH" "$log"; then
        echo "ok unit seed $seed"
    else
        grep -E "MISMATCH|MODEL|ERROR|rror" "$log" | head -5
        echo "FAIL unit seed $seed: exit $code (log $log)"
        failures=$((failures + 1))
    fi
done

# Plant a bug in a copy of the unit and expect a port mismatch
plant() {
    name=$1
    edit=$2
    sed "$edit" rtl/cdp_tlb.sv > "$work/$name.sv"
    if cmp -s rtl/cdp_tlb.sv "$work/$name.sv"; then
        echo "FAIL $name: the planted bug matched nothing"
        failures=$((failures + 1))
        return
    fi
    sources "$work/$name.sv" > "$work/$name.f"
    simulate "$name" "${seeds%% *}"
    code=$?
    if [ $code -ne 0 ] && grep -q "MISMATCH" "$log"; then
        grep "MISMATCH" "$log" | head -1 | sed "s/^tlb_lockstep: /  /"
        echo "ok $name: $(grep -c MISMATCH "$log") mismatches reported, exit $code"
    elif [ $code -ne 0 ]; then
        grep -E "ERROR|rror" "$log" | head -5
        echo "FAIL $name: the run failed without a port mismatch (log $log)"
        failures=$((failures + 1))
    else
        echo "FAIL $name: the planted bug went unseen (log $log)"
        failures=$((failures + 1))
    fi
}

# Keep the lookup's valid copy through a flush command
plant lookup_valid_kept \
    "s/lookup_valid_q <= '0;/lookup_valid_q <= lookup_read ? way_valid_q[t1_set] : lookup_valid_q;/"

# Copy the lookup's pseudo-LRU without the touch of the same edge
plant lookup_touch_lost \
    "s/lookup_plru_q <= (touch_now \&\& t2_set == t1_set) ? touched_plru : plru_q\[t1_set\];/lookup_plru_q <= plru_q[t1_set];/"

# Copy the refill's pseudo-LRU without the touch of the same edge
plant refill_touch_lost \
    "s/refill_plru_q <= (touch_now \&\& t2_set == response_set) ? touched_plru : plru_q\[response_set\];/refill_plru_q <= plru_q[response_set];/"

echo "tlb_lockstep: $(($(date +%s) - start)) s"
if [ $failures -ne 0 ]; then
    echo "tlb_lockstep: FAIL, $failures unexpected"
    exit 1
fi
echo "tlb_lockstep: PASS"
