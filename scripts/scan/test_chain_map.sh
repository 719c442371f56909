#!/usr/bin/env bash
# Chain map on a database with one chain cut, which must fail
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/scan/bad_chain_map
input=${1:-$repo/build/flow/tm_qsched/results/asap7/tm_qsched/base/3_place.odb}
rm -rf "$work"
mkdir -p "$work"

echo "test_chain_map: cutting one chain of $input"
if ! CASE_INPUT=$input CASE_OUTPUT=$work/tm_qsched.odb \
    openroad -no_init -exit "$repo/tests/cases/scan/chain_map_broken.tcl" > "$work/case.log" 2>&1 ||
    [ ! -s "$work/tm_qsched.odb" ]; then
    tail -5 "$work/case.log"
    echo "test_chain_map: FAIL, case not applied"
    exit 1
fi

echo "test_chain_map: mapping the cut database"
CHAIN_MAP_ODBS=$work/tm_qsched.odb CHAIN_MAP_OUT=$work/test_maps.rst \
    openroad -no_init -exit "$repo/scripts/scan/chain_map.tcl" > "$work/chain_map.log" 2>&1
status=$?
grep '^chain_map:' "$work/chain_map.log"
if [ $status -ne 0 ] && grep -q 'is broken after' "$work/chain_map.log"; then
    echo "test_chain_map: PASS, the cut chain fails the map"
    exit 0
fi
echo "test_chain_map: FAIL, the map did not report the cut chain"
exit 1
