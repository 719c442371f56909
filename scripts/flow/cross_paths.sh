#!/bin/bash
# Flat timing of the cross-partition paths on the placed levels
set -uo pipefail

build=$1
repo=$(cd "$(dirname "$0")/../.." && pwd)
views=$build/views
threads=${THREADS:-4}
mkdir -p "$views"

# Write each level's netlist and estimated parasitics
for level in tm_qsched tm_bufmgr tm_slice; do
    echo "cross_paths: writing the placed views of $level"
    CROSS_DESIGN=$build/$level/results/asap7/$level/base/3_place.odb CROSS_VIEWS=$views \
        openroad -exit -no_init -no_splash -threads "$threads" "$repo/scripts/flow/cross_paths.tcl" > "$views/$level.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q "^cross_paths: wrote" "$views/$level.log"; then
        echo "cross_paths: FAIL no views of $level, see $views/$level.log"
        exit 1
    fi
done

# Time the slice flat in func mode
"$repo/scripts/flow/flat_timing.sh" --placed "$views" --out "$views" --modes func --threads "$threads"
