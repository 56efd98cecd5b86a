#!/bin/sh
# Power of the virus run against every other testbench run
set -u
cd "$(dirname "$0")/.."
results=${POWER_RESULTS:-build/flow/results/asap7/glomma_cdp/main}
design=${DESIGN_JSON:-design.json}
# functional constraints of the design file's grade, as the build joins them
SDC=${SDC:-build/constraints/1200/func.sdc}
export SDC
config=signoff/glomma_cdp.common.toml
macro_kinds=${MACRO_KINDS:-fakeram7_256x32 fakeram7_256x34 fakeram7_128x64 fakeram7_64x256}
defines=${DEFINES:-}
work=${CHECKS:-build/checks}/virus_power
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work"

fail() {
    echo "virus_power: FAIL $*"
    exit 1
}
[ -f "$SDC" ] || fail "no constraints at $SDC (make constraints)"

# Power is judged like sign-off's, on the final netlist with its parasitics
for file in 6_final.v 6_final.odb 6_final.spef; do
    [ -f "$results/$file" ] || fail "no routed layout yet ($results/$file is missing)"
done
echo "virus_power: read $results/6_final.v, $results/6_final.odb and $results/6_final.spef"

# List the runs as name and plusargs, the power run first
python3 - "$design" "$config" > "$work/runs.txt" <<'EOF' || fail "could not read the runs from $design"
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
workload = tomllib.load(open(sys.argv[2], "rb"))["power"]["workload"]
runs = [(args.replace("+", "").replace(" ", ","), args) for args in design["bench"]["plusargs"]]
runs.sort(key=lambda run: workload not in (run[0], run[1]) and "workload" not in run[0])
period = design["clocks"][0]["period_ns"]
for name, args in runs:
    print(f"{name}\t{args} +period_ns={period}")
EOF
run_count=$(wc -l < "$work/runs.txt")
echo "virus_power: $run_count bench runs in $design, power run $(head -1 "$work/runs.txt" | cut -f1)"
[ "$run_count" -ge 2 ] || fail "$design lists $run_count bench run, so there is nothing to compare the virus run with"

# Simulate each run on the final netlist. The kit has cell models of RVT
# only, so LVT and SLVT cells run as their RVT twins. The level's defines
# pick the bench's module.
sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$results/6_final.v" > "$work/netlist.v"
python3 - "$design" $defines > "$work/files.f" <<'EOF' || fail "could not list the bench files"
import json, sys
design = json.load(open(sys.argv[1]))
print("\n".join("+define+" + define for define in sys.argv[2:]))
print("\n".join("+incdir+" + folder for folder in design["bench"]["inc"]))
print("\n".join(file for file in design["files"] if file.endswith("_pkg.sv")))
if design.get("model"):
    print(design["model"])
print("\n".join(design["bench"]["files"]))
EOF
{ ls tb/macros/*.sv; echo "$work/netlist.v"; for model in "$cells"/*.v; do echo "-v $model"; done; } >> "$work/files.f"
: > "$work/activity.txt"
while IFS="$(printf '\t')" read -r name args; do
    echo "virus_power: simulating $name"
    # shellcheck disable=SC2086
    tools/simulate.sh "$work/files.f" glomma_cdp_tb 1 -nospecify $args \
        --activity "$work/$name.saif" --activity-scope glomma_cdp_tb.dut > "$work/$name.log" 2>&1
    verdict=$(grep -E "^BENCH (PASS|FAIL)" "$work/$name.log" | tail -1)
    [ -s "$work/$name.saif" ] || fail "run $name left no activity (log $work/$name.log)"
    echo "virus_power: $name ended with ${verdict:-no verdict}"
    printf '%s\t%s\n' "$name" "$work/$name.saif" >> "$work/activity.txt"
done < "$work/runs.txt"

# Compute standard-cell power of each run at the typical corner, with the
# layout tool, which times this design many times faster than OpenSTA
cat > "$work/power.tcl" <<'EOF'
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_kinds $::env(MACRO_KINDS)
foreach vt {LVT RVT SLVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
        read_liberty $lib
    }
}
foreach kind $macro_kinds {
    read_liberty build/kit/$kind.lib
}
read_db $::env(RESULTS)/6_final.odb
read_sdc $::env(SDC)
read_spef $::env(RESULTS)/6_final.spef

# Escape a name as SAIF does
proc saif_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} $name {\\&}]
}

# Index the pins of every net once
set pins_of {}
foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }
    dict set pins_of [string map {\\ {}} [$net getName]] $pins
}

# The simulator records nets of the flat netlist, which the timer cannot
# take, so each net's activity is copied onto its pins in a new file.
proc pin_activity {source target} {
    set stream [open $source]
    set lines [split [read $stream] \n]
    close $stream
    set by_instance {}
    set ports {}
    set header {}
    set in_top 0
    foreach line $lines {
        if {!$in_top} {
            if {[string match "(DURATION *" $line] || [string match "(TIMESCALE *" $line]} {
                lappend header $line
            }
            if {$line eq "(INSTANCE dut"} { set in_top 1 }
            continue
        }
        if {$line eq ")"} break
        if {![regexp {^\((\S+) (\(T0 \d+\) \(T1 \d+\) (?:\(TX \d+\) )?\(TC \d+\))\)$} $line -> net counts]} continue
        lappend ports $line
        set net [string map {\\ {}} $net]
        if {![dict exists $::pins_of $net]} continue
        foreach {instance pin} [dict get $::pins_of $net] {
            dict lappend by_instance $instance "([saif_name $pin] $counts)"
        }
    }
    if {!$in_top || ![llength $ports]} {
        error "no activity of glomma_cdp_tb.dut in $source"
    }
    set stream [open $target w]
    puts $stream "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n[join $header \n]"
    puts $stream "(INSTANCE glomma_cdp_tb\n(INSTANCE dut\n(NET\n[join $ports \n]\n)"
    dict for {instance entries} $by_instance {
        puts $stream "(INSTANCE [saif_name $instance]\n(NET\n[join $entries \n]\n)\n)"
    }
    puts $stream ")\n)\n)"
    close $stream
    return [dict size $by_instance]
}

# Sum sequential, combinational and clock power, leaving out macros and pads
set stream [open $::env(ACTIVITY)]
set runs [split [string trim [read $stream]] \n]
close $stream
foreach run $runs {
    lassign [split $run \t] name saif
    set instances [pin_activity $saif $saif.pins]
    read_saif -scope glomma_cdp_tb/dut $saif.pins
    sta::redirect_string_begin
    report_power
    set report [sta::redirect_string_end]
    set cells ""
    set macros ""
    foreach line [split $report \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
            if {$group eq "Macro"} {
                set macros $total
            } else {
                set cells [expr {($cells eq "" ? 0.0 : $cells) + $total}]
            }
        }
    }
    if {$cells eq "" || $macros eq ""} {
        error "could not read report_power for $name"
    }
    puts [format "power %s %.4f %.4f %d" $name [expr {1000.0 * $cells}] [expr {1000.0 * $macros}] $instances]
}
EOF
echo "virus_power: computing power of each run"
RESULTS=$results ACTIVITY=$work/activity.txt MACRO_KINDS="$macro_kinds" tools/layout_batch.sh "$work/power.tcl" > "$work/power.log" 2>&1 ||
    fail "power analysis did not run (log $work/power.log)"
grep "^power " "$work/power.log" > "$work/power.txt"
[ "$(wc -l < "$work/power.txt")" -eq "$run_count" ] || fail "power of some runs is missing (log $work/power.log)"

# Compare
awk '
    NR == 1 { virus = $2; virus_mw = $3 }
    { printf "virus_power: %-28s %8.3f mW standard cells, %d cells annotated\n", $2, $3, $5 }
    NR > 1 && $3 > highest { highest = $3; highest_run = $2 }
    END {
        if (highest > virus_mw) {
            printf "virus_power: FAIL %s draws %.3f mW, above the virus run %s at %.3f mW\n", highest_run, highest, virus, virus_mw
            exit 1
        }
        printf "virus_power: PASS the virus run %s draws %.3f mW, the highest of %d runs\n", virus, virus_mw, NR
    }' "$work/power.txt"
