#!/bin/sh
# Simulator command line from a random start

# Take a file list, a top, a seed and the module whose instances start at
# random, then any further options. That module and all below it run in two
# states, every register and memory row drawn from the seed.
list=$1
top=$2
seed=$3
module=$4
shift 4
exec poppy sim -f "$list" --top "$top" --seed "$seed" --two-state=random:"$seed" --two-state-module "$module" "$@"
