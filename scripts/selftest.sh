#!/bin/sh
# Bad inputs for the project's own checks
set -u
cd "$(dirname "$0")/.."
failures=0

# Run a check on a bad input and expect it to fail with a given message
expect_failure() {
    name=$1
    message=$2
    shift 2
    echo "selftest: $name"
    output=$("$@" 2>&1)
    code=$?
    if [ $code -ne 0 ] && printf '%s\n' "$output" | grep -q "$message"; then
        echo "selftest: $name fails as expected: $(printf '%s\n' "$output" | grep -m 1 "$message")"
    else
        echo "selftest: FAIL $name gave exit $code without '$message'"
        printf '%s\n' "$output" | tail -5
        failures=$((failures + 1))
    fi
}

expect_failure check_floorplan "lies in the notch" \
    env DEF=tests/cases/floorplan_bad.def openroad -exit -no_init scripts/check_floorplan.tcl
expect_failure check_floorplan_rect "outline is not a rectangle" \
    env DEF=tests/cases/floorplan_bad.def LAYOUT_SETTINGS=flow/layout_rect.mk \
    openroad -exit -no_init scripts/check_floorplan.tcl
expect_failure check_floorplan_tlb2k "TLB channel is 24.00 um" \
    env DEF=tests/cases/floorplan_bad_tlb2k.def LAYOUT_SETTINGS=flow/layout_tlb2k.mk \
    MACRO_KINDS="fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_256x256" \
    openroad -exit -no_init scripts/check_floorplan.tcl
expect_failure four_state "unknown control output" \
    scripts/four_state.sh tests/cases/four_state/cdp_reset_sync.sv
expect_failure four_state_netlist "no synthesized netlist" \
    env FOUR_STATE_NETLIST=tests/cases/missing.v scripts/four_state.sh
expect_failure scan_shift "chains hold 31 flops" \
    scripts/scan_shift.sh tests/cases/scan_broken.v
expect_failure slvt_share "are SLVT, above" \
    env DEF=tests/cases/slvt_heavy.def openroad -exit -no_init scripts/slvt_share.tcl
expect_failure clock_skew "no clock tree yet" \
    env DEF=tests/cases/clock_no_tree.def openroad -exit -no_init scripts/clock_skew.tcl
expect_failure virus_power "no routed layout yet" \
    env POWER_RESULTS=tests/cases scripts/virus_power.sh

# These need the layout built by make: the synthesized netlist, the placed database and the final one
expect_failure virus_power "above the virus run" \
    env DESIGN_JSON=tests/cases/virus_power_runs.json scripts/virus_power.sh
expect_failure equivalence "equivalence: FAIL" \
    make equivalence EQUIV_EDIT=tests/cases/equivalence_inverter.sed

# Price the rectangle's macros from the TLB derivative's limits, which give
# no figure for the 64x256
expect_failure power_groups "gives no power for macro" \
    env SIGNOFF_DIR=build/signoff/glomma_cdp_rect LIMITS=signoff/glomma_cdp_tlb2k.limits.toml \
    openroad -threads 4 -exit -no_init scripts/power_groups.tcl

# Give the rectangle an outline that holds 8 bumps in place of its 12
expect_failure bumps "the layout's settings ask for 12" \
    make floorplan LEVEL=glomma_cdp_rect VARIANT=selftest_bumps OUTLINE_HEIGHT=99.9

# Give the TLB derivative an outline that holds two rows of bumps in place of three
expect_failure bumps_tlb2k "the layout's settings ask for 8 VDD and 7 VSS" \
    make floorplan LEVEL=glomma_cdp_tlb2k VARIANT=selftest_bumps_tlb2k OUTLINE_HEIGHT=132.03

# Plant a macro off the die and an open supply pin in a copy of the placed database
placed=build/flow/results/asap7/glomma_cdp/main/3_place.odb
mkdir -p build/selftest
DB=$placed BAD_DB=build/selftest/place_bad.odb tools/layout_batch.sh tests/cases/place_bad.tcl > build/selftest/place_bad.log 2>&1
expect_failure place_checks "place_checks: FAIL" \
    env DB=build/selftest/place_bad.odb KIT_DIR=build/kit tools/layout_batch.sh flow/place_checks.tcl

if [ $failures -ne 0 ]; then
    echo "selftest: FAIL ($failures bad inputs not caught)"
    exit 1
fi
echo "selftest: PASS"
