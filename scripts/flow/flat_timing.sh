#!/bin/bash
# Flat timing of the slice in every mode
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$repo/build/flow
layout=routed
out=$repo/build/flat-sta/timing
modes="func shift capture mbist"
threads=4
overrides=()

usage() {
    echo "usage: flat_timing.sh [FLOW_DIR | --placed VIEWS] [--out DIR] [--modes LIST] [--threads N]"
    echo "                      [--netlist LEVEL=FILE] [--spef LEVEL=FILE] [--signoff SIGNOFF_DIR]"
}

while [ $# -gt 0 ]; do
    case $1 in
        --placed) source_dir=$2; layout=placed; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --netlist) overrides+=("FLAT_NETLIST_${2%%=*}=${2#*=}"); shift 2 ;;
        --spef) overrides+=("FLAT_SPEF_${2%%=*}=${2#*=}"); shift 2 ;;
        --signoff) overrides+=("FLAT_SIGNOFF=$(cd "$2" && pwd)") || exit 2; shift 2 ;;
        -*) echo "flat_timing: FAIL unknown argument $1"; usage; exit 2 ;;
        *) source_dir=$1; layout=routed; shift ;;
    esac
done
threads=$(( threads > 4 ? 4 : threads ))

# Routed levels run with their trees and are judged on setup and hold.
# Placed views have ideal clocks, so hold is only reported, and setup
# keeps the allowance of 5% of the period that placement is given.
if [ "$layout" = routed ]; then
    settings=(FLAT_LAYOUT=routed FLAT_CLOCKS=propagated FLAT_SETUP_LIMIT=0 FLAT_HOLD_JUDGED=1)
else
    settings=(FLAT_LAYOUT=views FLAT_CLOCKS=ideal FLAT_SETUP_LIMIT=-53.3 FLAT_HOLD_JUDGED=0)
fi
mkdir -p "$out"
echo "flat_timing: $layout levels from $source_dir, logs in $out"

# Find the top register that the port budgets count from, at each corner.
# Placed views have ideal clocks and count from the clock itself.
declare -A reference
if [ "$layout" = routed ]; then
    for corner in ss ff; do
        log=$out/reference_$corner.log
        env "${settings[@]}" "${overrides[@]}" FLAT_MODE=func FLAT_CORNER=$corner FLAT_REFERENCE_ONLY=1 \
            FLAT_SOURCE="$source_dir" REPO="$repo" \
            sta -no_splash -exit -threads "$threads" "$repo/scripts/flow/flat_timing.tcl" 2>&1 \
            | tee "$log" | grep --line-buffered '^flat_timing:'
        pin=$(sed -n "s/^flat_timing: port reference at $corner \(\S*\) .*/\1/p" "$log")
        if [ -z "$pin" ]; then
            echo "flat_timing: FAIL no port reference found at $corner, see $log"
            exit 1
        fi
        reference[$corner]=$pin
    done
fi

# Run each mode and corner in a session of its own, so that a session
# holds one corner's libraries and the memory of one corner's search.
status=0
worst_setup=
worst_hold=
for mode in $modes; do
    for corner in ss ff; do
        echo "flat_timing: timing mode $mode at $corner"
        log=$out/${mode}_$corner.log
        port_reference=()
        if [ -n "${reference[$corner]:-}" ]; then
            port_reference=(FLAT_PORT_REFERENCE="${reference[$corner]}")
        fi
        env "${settings[@]}" "${overrides[@]}" "${port_reference[@]}" FLAT_MODE="$mode" FLAT_CORNER=$corner \
            FLAT_SOURCE="$source_dir" REPO="$repo" \
            sta -no_splash -exit -threads "$threads" "$repo/scripts/flow/flat_timing.tcl" 2>&1 \
            | tee "$log" | grep --line-buffered '^flat_timing:'
        code=${PIPESTATUS[0]}
        done_line=$(grep "^flat_timing: mode $mode at $corner done" "$log")
        if [ $code -ne 0 ] || [ -z "$done_line" ]; then
            status=1
        fi
        if [ -z "$done_line" ]; then
            echo "flat_timing: FAIL mode $mode at $corner did not finish (exit $code), see $log"
            grep -m 3 -E '^(Error|\[ERROR)' "$log"
            continue
        fi

        # Keep the worst setup and hold over the modes and corners
        read -r setup hold < <(echo "$done_line" | sed -E 's/.*setup (\S+)( ps)?, hold (\S+)( ps)?, .*/\1 \3/')
        if [ "$setup" != none ] && { [ -z "$worst_setup" ] || awk -v a="$setup" -v b="$worst_setup" 'BEGIN { exit !(a < b) }'; }; then
            worst_setup=$setup; setup_at="$mode $corner"
        fi
        if [ "$hold" != none ] && { [ -z "$worst_hold" ] || awk -v a="$hold" -v b="$worst_hold" 'BEGIN { exit !(a < b) }'; }; then
            worst_hold=$hold; hold_at="$mode $corner"
        fi
    done
done

# Summary
verdict=$([ $status -eq 0 ] && echo PASS || echo FAIL)
if [ -n "$worst_setup" ] && [ -n "$worst_hold" ]; then
    echo "flat_timing: $verdict $layout, modes $modes, worst setup $worst_setup ps ($setup_at), worst hold $worst_hold ps ($hold_at)"
else
    echo "flat_timing: $verdict $layout, modes $modes, not every mode finished"
fi
exit $status
