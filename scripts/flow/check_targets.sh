#!/bin/bash
# Targets of the routed levels that sign-off does not measure
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
flow=$repo/build/flow
database=6_final.odb
reports=$repo/build/signoff
out=$repo/build/flat-sta/targets
declare -A report
positional=()

usage() {
    echo "usage: check_targets.sh [FLOW_DIR [REPORTS_DIR]] [--stage final|place] [--report LEVEL=FILE] [--out DIR]"
}

while [ $# -gt 0 ]; do
    case $1 in
        --stage)
            case $2 in
                final) database=6_final.odb ;;
                place) database=3_place.odb ;;
                *) echo "check_targets: FAIL unknown stage $2"; usage; exit 2 ;;
            esac
            shift 2 ;;
        --report) report[${2%%=*}]=${2#*=}; shift 2 ;;
        --out) out=$2; shift 2 ;;
        -*) echo "check_targets: FAIL unknown argument $1"; usage; exit 2 ;;
        *) positional+=("$1"); shift ;;
    esac
done
flow=${positional[0]:-$flow}
reports=${positional[1]:-$reports}

# Each level's report sits where 'signoff run' writes it by default
for level in tm_qsched tm_bufmgr tm_slice; do
    export TARGETS_REPORT_$level="${report[$level]:-$reports/$level/report.json}"
done

mkdir -p "$out"
log=$out/check_targets.log
echo "check_targets: counting cells in $flow ($database), log in $log"
TARGETS_FLOW=$flow TARGETS_DATABASE=$database \
    openroad -exit -no_init -no_splash -threads 1 "$repo/scripts/flow/check_targets.tcl" > "$log" 2>&1
status=$?
grep '^check_targets:' "$log"
if ! grep -q '^check_targets: \(PASS\|FAIL\) ' "$log"; then
    echo "check_targets: FAIL the check did not finish (exit $status)"
    grep -m 3 -E '^(Error|\[ERROR)' "$log"
    status=1
fi
exit $status
