#!/bin/sh
# Release 2.2 rebuild check

# Usage: release_2_2_check.sh netlist|main|rect FILE [FILE ...]
# Compares each built file with release 2.2's SHA-256. Give the kinds and
# files in pairs: netlist build/synth/glomma_cdp.v main .../main/6_final.def
set -u
cd "$(dirname "$0")/.."
sums=tests/release_2_2/sums.txt
[ $# -ge 2 ] || { echo "release_2_2_check: FAIL no kind and file given"; exit 2; }
failed=0
while [ $# -ge 2 ]; do
    kind=$1
    file=$2
    shift 2
    expected=$(awk -v kind="$kind" '$1 == kind { print $2 }' "$sums")
    if [ -z "$expected" ]; then
        echo "release_2_2_check: FAIL no recorded sum for '$kind'"
        failed=1
        continue
    fi
    if [ ! -f "$file" ]; then
        echo "release_2_2_check: FAIL $kind: $file is missing"
        failed=1
        continue
    fi
    actual=$(sha256sum "$file" | cut -d' ' -f1)
    if [ "$actual" = "$expected" ]; then
        echo "release_2_2_check: $kind: $file equals release 2.2's, byte for byte"
    else
        echo "release_2_2_check: FAIL $kind: $file differs from release 2.2's ($actual, recorded $expected)"
        failed=1
    fi
done
[ $# -eq 0 ] || { echo "release_2_2_check: FAIL a kind without a file"; failed=1; }
if [ $failed -ne 0 ]; then
    exit 1
fi
echo "release_2_2_check: PASS"
