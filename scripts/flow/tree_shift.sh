#!/bin/bash
# Clock tree shift from the estimate to the routed result
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
out=$repo/build/tree_shift
spef=
corners="ss ff"
limit=
positional=()

usage() {
    echo "usage: tree_shift.sh FLOW_DIR LEVEL [--limit PS] [--spef FILE] [--out DIR] [--corners LIST]"
}

stop() {
    usage
    echo "tree_shift: FAIL $1"
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --limit) limit=${2:-}; shift 2 || stop "--limit needs a value" ;;
        --spef) spef=${2:-}; shift 2 || stop "--spef needs a file" ;;
        --out) out=${2:-}; shift 2 || stop "--out needs a folder" ;;
        --corners) corners=${2:-}; shift 2 || stop "--corners needs a list" ;;
        -*) stop "unknown argument $1" ;;
        *) positional+=("$1"); shift ;;
    esac
done
if [ ${#positional[@]} -ne 2 ]; then
    stop "give the flow folder and the level"
fi
flow=${positional[0]}
level=${positional[1]}
case $level in
    tm_qsched|tm_bufmgr) ;;
    *) stop "$level is not a hardened partition" ;;
esac

# Take the limit from the hold margin of the level's repairs before
# routing, which work on the tree estimate and so must cover the shift.
# The routed hold ECO times the routed trees and need not.
if [ -z "$limit" ]; then
    limit=$(printf 'include flow/config/%s.mk\nprint-hold-margin:\n\t@echo $(HOLD_SLACK_MARGIN)\n' "$level" \
        | make -s -C "$repo" -f - REPO="$repo" print-hold-margin 2>&1)
    echo "tree_shift: limit from HOLD_SLACK_MARGIN in flow/config/$level.mk: ${limit:-none}"
fi
if ! [[ $limit =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    stop "limit $limit is not a number of ps"
fi
for corner in $corners; do
    case $corner in
        ss|ff) ;;
        *) stop "unknown corner $corner" ;;
    esac
done
if [ -z "$corners" ]; then
    stop "no corner given"
fi
if ! command -v openroad >/dev/null; then
    stop "openroad not found"
fi
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    stop "no ASAP7 platform under FLOW_HOME (${FLOW_HOME:-unset})"
fi

results=$flow/$level/results/asap7/$level/base
spef=${spef:-$results/6_final.spef}
mkdir -p "$out"
echo "tree_shift: $level from $results, spef $spef, limit $limit ps, logs in $out"

# Each corner takes two sessions, because one session holds one
# database: the tree as estimated after the clock stage, then routed.
status=0
headlines=0
summary=
for corner in $corners; do
    table=$out/${level}_${corner}_cts.txt
    rm -f "$table"
    for stage in cts final; do
        echo "tree_shift: measuring $level $corner at $stage"
        log=$out/${level}_${corner}_$stage.log
        design=$results/$([ $stage = cts ] && echo 4_cts.odb || echo 6_final.odb)
        TREE_LEVEL=$level TREE_CORNER=$corner TREE_STAGE=$stage TREE_DESIGN="$design" TREE_SPEF="$spef" \
            TREE_TABLE="$table" TREE_LIMIT="$limit" \
            openroad -exit -no_init -no_splash -threads 2 "$repo/scripts/flow/tree_shift.tcl" 2>&1 \
            | tee "$log" | grep --line-buffered '^tree_shift:'
        code=${PIPESTATUS[0]}
        if ! grep -q "^tree_shift: $level $corner $stage done" "$log"; then
            echo "tree_shift: FAIL $level $corner $stage did not finish (exit $code), see $log"
            grep -m 3 -E '^(Error|\[ERROR)' "$log"
            status=1
            break
        fi
        if [ $code -ne 0 ]; then
            status=1
        fi
    done
    headline=$(sed -n "s/^tree_shift: $level $corner headline: largest gated shift over the free tree \([-+0-9.]*\) ps.*/\1/p" "$log")
    if [ -n "$headline" ]; then
        headlines=$(( headlines + 1 ))
        summary="$summary, $corner $headline ps"
    fi
done

# Summary
if [ $status -eq 0 ] && [ "$headlines" -ne "$(echo $corners | wc -w)" ]; then
    echo "tree_shift: FAIL $headlines headlines for corners $corners"
    status=1
fi
measured=${summary:+largest gated shift over the free tree ${summary#, }}
echo "tree_shift: $([ $status -eq 0 ] && echo PASS || echo FAIL) $level, ${measured:-no shift measured}, limit $limit ps"
exit $status
