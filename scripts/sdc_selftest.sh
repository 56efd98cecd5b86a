#!/bin/sh
# Bad input for the constraint comparison
set -u
cd "$(dirname "$0")/.."
view_name=${VIEW_NAME:-glomma_cdp}
views=${VIEW_DIR:-build/views}
spef=${SPEF:-$views/$view_name.spef}
work=${SELFTEST_WORK:-build/checks/sdc_bad}
echo "sdc_selftest: constraints ${view_name}_func.sdc in $views, parasitics $spef"

# Widen the demand monitor's input budget by 50 ps in a copy of the written
# functional constraints
echo "sdc_selftest: widen the dmd_* input budget by 50 ps"
mkdir -p "$work/views"
if ! grep -q -- "-max 330 \[get_ports dmd_\*\]" "$views/${view_name}_func.sdc"; then
    echo "sdc_selftest: FAIL no dmd_* budget of 330 ps in $views/${view_name}_func.sdc (make views)"
    exit 1
fi
sed "s/-max 330 \[get_ports dmd_\*\]/-max 380 [get_ports dmd_*]/" "$views/${view_name}_func.sdc" \
    > "$work/views/${view_name}_func.sdc"

# Time it at SS and expect the comparison to fail at the changed ports
output=$(env VIEW_NAME="$view_name" VIEW_DIR="$work/views" SPEF="$spef" SDC_WORK="$work/timing" MODES=func \
    CORNERS=slow tclsh scripts/sdc_compare.tcl 2>&1)
code=$?
printf '%s\n' "$output" | grep "^sdc_compare: .* MISS$" | head -3
printf '%s\n' "$output" | grep "^sdc_compare: FAIL"
if [ $code -ne 0 ] && printf '%s\n' "$output" | grep -q "setup port dmd_.* MISS"; then
    echo "sdc_selftest: PASS the widened budget fails the comparison"
    exit 0
fi
echo "sdc_selftest: FAIL the comparison gave exit $code without a dmd_* miss"
printf '%s\n' "$output" | tail -5
exit 1
