#!/bin/bash
# Flat timing of the cross-partition paths on the placed levels
set -euo pipefail

build=$1
repo=$(cd "$(dirname "$0")/../.." && pwd)
views=$build/views
mkdir -p "$views"

for level in tm_qsched tm_bufmgr tm_slice; do
    echo "cross_paths: writing the placed views of $level"
    make --no-print-directory -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
        REPO="$repo" WORK_HOME="$build/$level" DESIGN_CONFIG="$repo/flow/config/$level.mk" NUM_CORES=4 \
        VIEW_DIR="$views" run RUN_SCRIPT="$repo/scripts/flow/write_placed_views.tcl" > "$views/$level.log" 2>&1
done

echo "cross_paths: timing the slice flat"
REPO=$repo VIEW_DIR=$views PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
    sta -no_splash -exit -threads 4 "$repo/scripts/flow/cross_paths.tcl" > "$views/cross_paths.log" 2>&1
grep '^cross_paths:' "$views/cross_paths.log"
