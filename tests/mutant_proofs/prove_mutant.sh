#!/bin/sh
# Mutant equivalence proof

# Run from the project's root with the module, its original line, the mutated line and a work
# folder. The exit code is 0 for a proof, 1 for a failed proof and 2 for a line not found once.
set -e
module=$1
original=$2
mutated=$3
work=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(pwd)

mkdir -p "$work"
echo "proving $module with: $mutated"

# write the mutated copy
count=$(grep -cxF -- "$original" "$root/rtl/$module.sv" || true)
if [ "$count" != 1 ]; then
  echo "line found $count times in rtl/$module.sv"
  exit 2
fi
awk -v original="$original" -v mutated="$mutated" '$0 == original { print mutated; next } { print }' \
  "$root/rtl/$module.sv" > "$work/$module.sv"

# Give both copies the same behavioural macro wrapper and keep every other array as registers.
# The registers are then matched by name, and each matched signal is proved from them.
cat > "$work/prove.ys" <<YOSYS
read_slang --no-implicit-memories --top $module $root/rtl/cdp_pkg.sv $here/sram_model.sv $root/rtl/$module.sv
proc
flatten
memory -nomap
memory_map
opt_clean
rename $module gold
design -stash gold
read_slang --no-implicit-memories --top $module $root/rtl/cdp_pkg.sv $here/sram_model.sv $work/$module.sv
proc
flatten
memory -nomap
memory_map
opt_clean
rename $module gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
YOSYS

if yosys -q -l "$work/prove.log" -s "$work/prove.ys" > /dev/null 2>&1; then
  grep -E "Found [0-9]+ \\\$equiv cells|Equivalence successfully proven" "$work/prove.log" | sed 's/^ *//'
  echo "PROVEN equivalent"
  exit 0
fi
grep -E "Found [0-9]+ \\\$equiv cells|unproven" "$work/prove.log" | head -5 | sed 's/^ *//'
echo "NOT PROVEN"
exit 1
