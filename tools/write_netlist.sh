#!/bin/sh
# Netlist of a layout database
set -e
script=$(mktemp "${TMPDIR:-/tmp}/write_netlist.XXXXXX")
trap 'rm -f "$script"' EXIT
printf 'read_db {%s}\nwrite_verilog {%s}\n' "$1" "$2" > "$script"
"$(dirname "$0")/layout_batch.sh" "$script"
