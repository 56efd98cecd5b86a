#!/bin/sh
# Bad inputs for the view checks
set -u
cd "$(dirname "$0")/.."
view_name=${VIEW_NAME:-glomma_cdp}
views=${VIEW_DIR:-build/views}
database=${VIEW_DB:-build/flow/results/asap7/glomma_cdp/main/6_final.odb}
work=${SELFTEST_WORK:-build/checks/views_bad}
failures=0
mkdir -p "$work"
echo "view_selftest: views $view_name in $views, database $database"

# Run a check on a bad input and expect it to fail with a given message
expect_failure() {
    name=$1
    message=$2
    shift 2
    echo "view_selftest: $name"
    output=$("$@" 2>&1)
    code=$?
    if [ $code -ne 0 ] && printf '%s\n' "$output" | grep -q "$message"; then
        echo "view_selftest: $name fails as expected: $(printf '%s\n' "$output" | grep -m 1 "$message")"
    else
        echo "view_selftest: FAIL $name gave exit $code without '$message'"
        printf '%s\n' "$output" | tail -5
        failures=$((failures + 1))
    fi
}

# Move the clock pin of the abstract into the block
if ! sed -f tests/cases/view_abstract_moved.sed "$views/$view_name.lef" > "$work/moved.lef"; then
    echo "view_selftest: FAIL no abstract at $views/$view_name.lef (make views)"
    exit 1
fi
expect_failure view_abstract_check "pin clk is INPUT" \
    env DB="$database" LEF="$work/moved.lef" tools/layout_batch.sh scripts/view_abstract_check.tcl

# Lower the setup constraint of one fill input by four times the
# tolerance there, and delay one output, in a copy of the slow view
bad=$work/shifted/${view_name}_slow.lib
if ! tclsh tests/cases/view_liberty_shift.tcl "$views/${view_name}_slow.lib" "$bad.setup" fill_valid setup -20 ||
    ! tclsh tests/cases/view_liberty_shift.tcl "$bad.setup" "$bad" pf_valid delay 60; then
    echo "view_selftest: FAIL could not write the shifted view"
    exit 1
fi

# Expect the check to fail on both ports
echo "view_selftest: view_timing_check"
output=$(env VIEW_NAME="$view_name" VIEW_DIR="$work/shifted" VIEW_WORK="$work/timing" NETLIST="$views/$view_name.v" \
    SPEF="$views/$view_name.spef" CORNERS=slow tclsh scripts/view_timing_check.tcl 2>&1)
code=$?
missed=""
for message in "fill_valid setup .* MISS" "pf_valid output_early .* MISS" "FAIL 2 figures ask less"; do
    if printf '%s\n' "$output" | grep -q "$message"; then
        echo "view_selftest: view_timing_check fails as expected: $(printf '%s\n' "$output" | grep -m 1 "$message")"
    else
        missed="$missed '$message'"
    fi
done
if [ $code -eq 0 ] || [ -n "$missed" ]; then
    echo "view_selftest: FAIL view_timing_check gave exit $code without$missed"
    printf '%s\n' "$output" | tail -5
    failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
    echo "view_selftest: FAIL ($failures bad inputs not caught)"
    exit 1
fi
echo "view_selftest: PASS"
