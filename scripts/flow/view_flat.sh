#!/bin/bash
# View-based against flat slack at the partition pins
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=
out=$repo/build/view-flat
threads=4

usage() {
    echo "usage: view_flat.sh BUILD_DIR [--out DIR] [--threads N]"
}

while [ $# -gt 0 ]; do
    case $1 in
        --out) out=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        -*) echo "view_flat: FAIL unknown argument $1"; usage; exit 2 ;;
        *) build=$1; shift ;;
    esac
done
if [ -z "$build" ]; then
    usage
    exit 2
fi
threads=$(( threads > 4 ? 4 : threads ))
started=$(date +%s)

# Check the tools and the build's inputs
for tool in openroad sta tclsh; do
    if ! command -v $tool > /dev/null; then
        echo "view_flat: FAIL $tool is not on the path"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ]; then
    echo "view_flat: FAIL FLOW_HOME is not set"
    exit 1
fi
if [ ! -d "$build" ]; then
    echo "view_flat: FAIL no build folder $build"
    exit 1
fi
build=$(cd "$build" && pwd)
inputs=()
for level in tm_qsched tm_bufmgr tm_slice; do
    inputs+=("$build/flow/$level/results/asap7/$level/base/6_final.v")
done
inputs+=("$build/flow/tm_slice/results/asap7/tm_slice/base/6_final.odb")
for corner in slow fast; do
    inputs+=("$build/flow/handoff/tm_qsched_$corner.lib" "$build/flow/handoff/tm_bufmgr_$corner.lib")
done
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "view_flat: FAIL missing $file"
        exit 1
    fi
done
mkdir -p "$out"
echo "view_flat: routed build $build, records and logs in $out"

# Run one session and require its closing line
run_session() {
    local name=$1 done_pattern=$2
    shift 2
    local log=$out/$name.log
    "$@" 2>&1 | tee "$log" | grep --line-buffered -E '^(view_flat|flat_timing: FAIL)'
    local code=${PIPESTATUS[0]}
    if [ "$code" -ne 0 ] || ! grep -q "$done_pattern" "$log"; then
        echo "view_flat: FAIL $name did not finish (exit $code), see $log"
        grep -m 3 -E '^(Error|\[ERROR)' "$log"
        return 1
    fi
}

# Time the top on the partitions' views
status=0
for corner in ss ff; do
    echo "view_flat: timing the top on the views at $corner"
    run_session view_$corner "^view_flat: view at $corner done" \
        env VIEW_FLAT_TIMER=view VIEW_FLAT_CORNER=$corner VIEW_FLAT_BUILD="$build" \
        VIEW_FLAT_OUTPUT="$out/view_$corner.tsv" \
        openroad -no_splash -no_init -exit -threads "$threads" "$repo/scripts/flow/view_flat.tcl" || status=1
done

# Find the port reference as flat timing does, then time the slice flat
flat_settings=(FLAT_LAYOUT=routed FLAT_CLOCKS=propagated FLAT_SETUP_LIMIT=0 FLAT_HOLD_JUDGED=1
               FLAT_MODE=func FLAT_SOURCE="$build/flow" REPO="$repo")
for corner in ss ff; do
    echo "view_flat: finding the port reference of flat timing at $corner"
    log=$out/reference_$corner.log
    env "${flat_settings[@]}" FLAT_CORNER=$corner FLAT_REFERENCE_ONLY=1 \
        sta -no_splash -exit -threads "$threads" "$repo/scripts/flow/flat_timing.tcl" > "$log" 2>&1
    reference=$(sed -n "s/^flat_timing: port reference at $corner \(\S*\) .*/\1/p" "$log")
    if [ -z "$reference" ]; then
        echo "view_flat: FAIL no port reference at $corner, see $log"
        status=1
        continue
    fi
    echo "view_flat: port reference at $corner $reference"

    echo "view_flat: timing the slice flat at $corner"
    run_session flat_$corner "^view_flat: flat at $corner done" \
        env "${flat_settings[@]}" FLAT_CORNER=$corner FLAT_PORT_REFERENCE="$reference" \
        VIEW_FLAT_TIMER=flat VIEW_FLAT_CORNER=$corner VIEW_FLAT_BUILD="$build" \
        VIEW_FLAT_OUTPUT="$out/flat_$corner.tsv" \
        sta -no_splash -exit -threads "$threads" "$repo/scripts/flow/view_flat.tcl" || status=1
done

# Compare the two timings pin by pin
if [ $status -eq 0 ]; then
    tclsh "$repo/scripts/flow/view_flat_table.tcl" "$out" || status=1
else
    echo "view_flat: FAIL a timing session failed, so no table is written"
fi

verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
echo "view_flat: $verdict in $(( $(date +%s) - started )) s"
exit $status
