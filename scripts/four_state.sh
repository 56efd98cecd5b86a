#!/bin/sh
# Four-state check of the control outputs
set -u
cd "$(dirname "$0")/.."
work=${CHECKS:-build/checks}/four_state
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
netlist=${FOUR_STATE_NETLIST:-build/synth/glomma_cdp.v}
design=${DESIGN_JSON:-design.json}
defines=${DEFINES:-}
mkdir -p "$work"
status=0

# Give the simulator the level's defines, which select the derivative's
# module in the RTL and in the testbench
: > "$work/defines.f"
for define in $defines; do
    echo "+define+$define" >> "$work/defines.f"
done

# List the RTL. A file given as an argument stands in for the RTL file of
# its name, which is how the check's own bad input is run.
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" > "$work/design.txt" || exit 1
cp "$work/defines.f" "$work/rtl.f"
while read -r file; do
    for other in "$@"; do
        [ "$(basename "$other")" = "$(basename "$file")" ] && file=$other
    done
    echo "$file" >> "$work/rtl.f"
done < "$work/design.txt"
ls tb/macros/*.sv >> "$work/rtl.f"
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design") || exit 1
echo tests/four_state_tb.sv >> "$work/rtl.f"
echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$work/rtl.f"

# Run one list and judge its log
run() {
    name=$1
    shift
    echo "four_state: simulating the $name"
    tools/simulate.sh "$@" > "$work/$name.log" 2>&1
    code=$?
    grep "^four_state:" "$work/$name.log"
    if [ $code -ne 0 ] || ! grep -q "^four_state: PASS" "$work/$name.log"; then
        echo "four_state: FAIL on the $name (exit $code, log $work/$name.log)"
        grep -v "^four_state:" "$work/$name.log" | tail -5
        status=1
    fi
}
run rtl "$work/rtl.f" four_state_tb 1 +period_ns=$period

# The kit has cell models of RVT only, so the netlist's LVT and SLVT cells
# are simulated as their RVT twins, which have the same function.
if [ $# -eq 0 ] && [ ! -f "$netlist" ]; then
    echo "four_state: FAIL no synthesized netlist at $netlist (make synth)"
    status=1
elif [ $# -eq 0 ]; then
    echo "four_state: read $netlist"
    sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist.v"
    { cat "$work/defines.f"; ls tb/macros/*.sv; echo tests/four_state_tb.sv; echo "$work/netlist.v"
      for model in "$cells"/*.v; do echo "-v $model"; done; } > "$work/netlist.f"
    run netlist "$work/netlist.f" four_state_tb 1 -nospecify +period_ns=$period
else
    echo "four_state: synthesized netlist not simulated, because stand-ins were given"
fi

if [ $status -eq 0 ]; then
    echo "four_state: PASS"
else
    echo "four_state: FAIL"
fi
exit $status
