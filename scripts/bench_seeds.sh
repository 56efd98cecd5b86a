#!/bin/sh
# Testbench runs on more seeds
set -u
cd "$(dirname "$0")/.."
design=${DESIGN_JSON:-design.json}
seeds=${SEEDS:-2 3 4 5}
work=${CHECKS:-build/checks}/bench_seeds
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
    echo "bench_seeds: FAIL $*"
    exit 1
}

# List the sources: package, model, RTL, bench, macro models and the clock
# gate cell
python3 - "$design" > "$work/files.f" <<'PYTHON' || fail "could not read $design"
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for folder in bench.get("inc", []) + design.get("inc", []):
    print(f"+incdir+{folder}")
packages = [file for file in design["files"] if file.endswith("_pkg.sv")]
print("\n".join(packages))
if design.get("model"):
    print(design["model"])
print("\n".join(file for file in design["files"] if file not in packages))
print("\n".join(file for file in bench["files"] if file != design.get("model")))
PYTHON
ls tb/macros/fakeram7_[0-9]*.sv >> "$work/files.f"
echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/files.f"

# List the runs with the clock period that sign-off adds
python3 - "$design" > "$work/runs.txt" <<'PYTHON' || fail "could not list the runs of $design"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for args in design["bench"]["plusargs"]:
    print(f"{args.replace('+', '').replace(' ', ',')}\t{args} +period_ns={period}")
PYTHON
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['bench']['top'])" "$design")
dut=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
echo "bench_seeds: $(wc -l < "$work/runs.txt") runs of $design on seeds $seeds"

# Each seed sets the bench's traffic (+seed) and the block's start state
passed=0
failed=0
for seed in $seeds; do
    while IFS="$(printf '\t')" read -r name args; do
        log=$work/$name.seed$seed.log
        # shellcheck disable=SC2086
        tools/simulate_random_start.sh "$work/files.f" "$top" "$seed" "$dut" $args +seed="$seed" > "$log" 2>&1
        code=$?
        if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
            passed=$((passed + 1))
            echo "bench_seeds: seed $seed $name passed"
        else
            failed=$((failed + 1))
            echo "bench_seeds: seed $seed $name FAILED (exit $code, log $log)"
            grep -E "MISMATCH|ERROR|Error" "$log" | head -3
        fi
    done < "$work/runs.txt"
done

echo "bench_seeds: $passed passed, $failed failed"
[ $failed -eq 0 ]
