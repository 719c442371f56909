#!/bin/bash
# Clock trees of every level at SS and FF
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
flow=$repo/build/flow
stage=final
views=
out=$repo/build/flat-sta/clock
levels="tm_qsched tm_bufmgr tm_slice"
threads=4
declare -A designs spefs

usage() {
    echo "usage: clock_report.sh [FLOW_DIR] [--stage final|cts] [--views DIR] [--out DIR] [--levels LIST]"
    echo "                       [--threads N] [--design LEVEL=FILE] [--spef LEVEL=FILE]"
}

while [ $# -gt 0 ]; do
    case $1 in
        --stage) stage=$2; shift 2 ;;
        --views) views=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --levels) levels=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --design) designs[${2%%=*}]=${2#*=}; shift 2 ;;
        --spef) spefs[${2%%=*}]=${2#*=}; shift 2 ;;
        -*) echo "clock_report: FAIL unknown argument $1"; usage; exit 2 ;;
        *) flow=$1; shift ;;
    esac
done
case $stage in
    final|cts) ;;
    *) echo "clock_report: FAIL unknown stage $stage"; usage; exit 2 ;;
esac
threads=$(( threads > 4 ? 4 : threads ))
mkdir -p "$out"
if [ -n "$views" ]; then
    echo "clock_report: $stage partition trees from $flow, the flat slice from $views, logs in $out"
else
    echo "clock_report: $stage trees from $flow, logs in $out"
fi

# Routed partitions read their own extraction, the one of the corner if
# the flow wrote one. Before routing the parasitics are estimated.
partition_spef() {
    local level=$1 corner=$2
    local base=$flow/$level/results/asap7/$level/base
    if [ -n "${spefs[$level]:-}" ]; then
        echo "${spefs[$level]}"
    elif [ "$stage" = cts ]; then
        echo estimate
    elif [ -f "$base/6_final_$corner.spef" ]; then
        echo "$base/6_final_$corner.spef"
    else
        echo "$base/6_final.spef"
    fi
}

status=0
misses=0
for level in $levels; do
    for corner in ss ff; do
        echo "clock_report: measuring $level at $corner"
        log=$out/${level}_$corner.log
        flow_corner=$([ "$corner" = ss ] && echo slow || echo fast)
        if [ "$level" = tm_slice ]; then
            # The flat slice is linked as flat_timing.tcl links it
            if [ -n "$views" ]; then
                source_args=(FLAT_LAYOUT=views FLAT_SOURCE="$views")
            else
                source_args=(FLAT_LAYOUT=routed FLAT_SOURCE="$flow")
            fi
            env "${source_args[@]}" CLOCK_LEVEL=$level CLOCK_CORNER=$corner REPO="$repo" \
                sta -no_splash -exit -threads "$threads" "$repo/scripts/flow/clock_report.tcl" 2>&1 \
                | tee "$log" | grep --line-buffered -E '^(clock_report|flat_timing: FAIL)'
            code=${PIPESTATUS[0]}
        else
            odb=$([ "$stage" = cts ] && echo 4_cts.odb || echo 6_final.odb)
            design=${designs[$level]:-$flow/$level/results/asap7/$level/base/$odb}
            CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_DESIGN="$design" \
                CLOCK_SPEF="$(partition_spef "$level" "$flow_corner")" REPO="$repo" \
                openroad -exit -no_init -no_splash -threads "$threads" "$repo/scripts/flow/clock_report.tcl" 2>&1 \
                | tee "$log" | grep --line-buffered -E '^clock_report'
            code=${PIPESTATUS[0]}
        fi
        misses=$(( misses + $(grep -c -E '^(clock_report|flat_timing): FAIL' "$log") ))
        if [ $code -ne 0 ]; then
            status=1
        fi
        if ! grep -q "^clock_report: $level $corner done" "$log"; then
            echo "clock_report: FAIL $level $corner did not finish (exit $code), see $log"
            grep -m 3 -E '^(Error|\[ERROR)' "$log"
            status=1
        fi
    done
done

# Summary
echo "clock_report: $([ $status -eq 0 ] && echo PASS || echo FAIL) $stage, levels $levels, $misses misses"
exit $status
