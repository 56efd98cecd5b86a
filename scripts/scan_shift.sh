#!/bin/sh
# Scan shift simulation of the placed netlist
set -u
cd "$(dirname "$0")/.."
work=${CHECKS:-build/checks}/scan_shift
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
database=${SCAN_DB:-build/flow/results/asap7/glomma_cdp/main/3_place.odb}
mkdir -p "$work"

# Take the netlist given, or write it from the placed database
if [ $# -gt 0 ]; then
    netlist=$1
else
    netlist=$work/placed.v
    if [ ! -f "$database" ]; then
        echo "scan_shift: FAIL no placed database at $database"
        exit 1
    fi
    echo "scan_shift: read $database, writing its netlist to $netlist"
    tools/write_netlist.sh "$database" "$netlist" > "$work/write_netlist.log" 2>&1 || {
        echo "scan_shift: FAIL could not write the netlist (log $work/write_netlist.log)"
        exit 1
    }
fi
if [ ! -s "$netlist" ]; then
    echo "scan_shift: FAIL no netlist at $netlist"
    exit 1
fi
if [ $# -gt 0 ]; then
    echo "scan_shift: read $netlist"
fi

# Count the scan flops that the testbench expects on the chains, which
# are all but the spares
flops=$(grep -E '^ *SDFHx[0-9]+_ASAP7_75t_' "$netlist" | grep -cvE '^ *[^ ]+ +spare_')
spares=$(grep -cE '^ *SDFHx[0-9]+_ASAP7_75t_[A-Z]+ +spare_' "$netlist")
echo "scan_shift: $flops scan flops and $spares spare flops in $netlist"
if [ "$flops" -eq 0 ]; then
    echo "scan_shift: FAIL the netlist has no scan flops"
    exit 1
fi

# Simulate LVT and SLVT cells as their RVT twins, because the kit has
# models of RVT only. The level's defines pick the testbench's module.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/simulated.v"
{ for define in ${DEFINES:-}; do echo "+define+$define"; done
  ls tb/macros/*.sv; echo tests/scan_shift_tb.sv; echo "$work/simulated.v"
  for model in "$cells"/*.v; do echo "-v $model"; done; } > "$work/files.f"

# Shift
tools/simulate.sh "$work/files.f" scan_shift_tb 1 -nospecify +flops="$flops" > "$work/sim.log" 2>&1
code=$?
grep "^scan_shift:" "$work/sim.log"
if [ $code -ne 0 ] || ! grep -q "^scan_shift: PASS" "$work/sim.log"; then
    grep -v "^scan_shift:" "$work/sim.log" | tail -5
    echo "scan_shift: FAIL (exit $code, log $work/sim.log)"
    exit 1
fi
echo "scan_shift: PASS"
