#!/bin/sh
# Simulator command line

# Take a file list, a top and a seed, then any further options. The run is
# four-state and exits 1 on $error or a failed assertion.
list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"
