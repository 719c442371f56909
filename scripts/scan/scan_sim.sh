#!/usr/bin/env bash
# Gate-level scan simulation
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${SCAN_BUILD:-$repo/build/scan}
seed=${SCAN_SEED:-1}
time_limit=${SCAN_TIMEOUT:-5400}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
stage=final
bad_case=

usage() {
    cat <<EOF
usage: scan_sim.sh [--placed] [--bad CASE] LEVEL...
       scan_sim.sh all | bad
LEVEL is tm_qsched, tm_bufmgr or tm_slice. The netlists are the routed
results (6_final.v), or with --placed netlists written from 3_place.odb.
QSCHED_NETLIST, BUFMGR_NETLIST and SLICE_NETLIST override either.
EOF
    exit 2
}

levels=()
while [ $# -gt 0 ]; do
    case $1 in
        --placed) stage=placed ;;
        --bad)
            [ -f "${2:-}" ] || { echo "scan_sim: FAIL, no case ${2:-}"; exit 1; }
            bad_case=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
            shift ;;
        all) levels+=(tm_qsched tm_bufmgr tm_slice) ;;
        bad) levels+=(bad) ;;
        tm_qsched|tm_bufmgr|tm_slice) levels+=("$1") ;;
        *) usage ;;
    esac
    shift
done
[ ${#levels[@]} -gt 0 ] || [ -n "$bad_case" ] || usage
mkdir -p "$build"

# Print the netlist of one level, writing it from the placed database first
netlist_of() {
    local level=$1 results=$repo/build/flow/$1/results/asap7/$1/base override
    case $level in
        tm_qsched) override=${QSCHED_NETLIST:-} ;;
        tm_bufmgr) override=${BUFMGR_NETLIST:-} ;;
        tm_slice) override=${SLICE_NETLIST:-} ;;
    esac
    if [ -n "$override" ]; then
        echo "$override"
        return
    fi
    if [ $stage = final ]; then
        echo "$results/6_final.v"
        return
    fi
    local odb=$results/3_place.odb written=$build/netlists/${level}_place.v
    if [ -f "$odb" ] && [ ! "$written" -nt "$odb" ]; then
        mkdir -p "$build/netlists"
        echo "scan_sim: writing $written from $odb" >&2
        echo "read_db $odb; write_verilog $written" > "$build/netlists/$level.tcl"
        openroad -no_init -exit "$build/netlists/$level.tcl" > "$build/netlists/$level.log" 2>&1 || rm -f "$written"
    fi
    echo "$written"
}

# Copy the kit's cell models in all three thresholds, unless the copy
# is newer than its sources
prepare_cells() {
    local sources=("$kit"/*.v "$repo/tb/cells/tm_kit_cells.sv" "$repo/scripts/scan/scan_netlist.py") source
    if [ -f "$build/cells/done" ]; then
        local stale=0
        for source in "${sources[@]}"; do
            [ "$source" -nt "$build/cells/done" ] && stale=1
        done
        [ $stale -eq 0 ] && return 0
    fi
    rm -rf "$build/cells.new"
    python3 "$repo/scripts/scan/scan_netlist.py" cells --kit "$kit" --out "$build/cells.new" \
        "$repo/tb/cells/tm_kit_cells.sv" || return 1
    touch "$build/cells.new/done"
    rm -rf "$build/cells"
    mv "$build/cells.new" "$build/cells"
}

# Map, compile and simulate one level; the last line is the verdict
run_level() {
    local level=$1 case_file=${2:-} work=$build/$1 netlists=() status=0
    if [ -n "$case_file" ]; then
        work=$build/bad_$(basename "$case_file" .case)
    fi
    rm -rf "$work"
    mkdir -p "$work"

    netlists=("$(netlist_of "$level")")
    if [ $level = tm_slice ]; then
        netlists+=("$(netlist_of tm_qsched)" "$(netlist_of tm_bufmgr)")
    fi
    for netlist in "${netlists[@]}"; do
        if [ ! -s "$netlist" ]; then
            echo "scan_sim: ERROR no netlist $netlist"
            echo "scan_sim: $level FAIL, netlist missing"
            return 1
        fi
        echo "scan_sim: $level netlist $netlist"
    done

    # Apply the bad case to a copy of the level's own netlist
    if [ -n "$case_file" ]; then
        python3 "$repo/scripts/scan/scan_netlist.py" mutate --case "$case_file" \
            --out "$work/${level}_bad.v" "${netlists[0]}" || {
            echo "scan_sim: $level FAIL, case not applied"
            return 1
        }
        netlists[0]=$work/${level}_bad.v
    fi

    echo "scan_sim: $level tracing the chains"
    python3 "$repo/scripts/scan/scan_netlist.py" map --level "$level" --out "$work" "${netlists[@]}" \
        > "$work/map.log" 2>&1 || status=1
    grep -v 'scan_map: macro' "$work/map.log" | head -20
    if [ ! -f "$work/scan_map.svh" ]; then
        echo "scan_sim: $level FAIL, chains not traced"
        return 1
    fi

    echo "scan_sim: $level compiling"
    if ! iverilog -g2012 -o "$work/sim.vvp" -s tm_scan_tb -I "$work" \
        "$repo/tb/scan/tm_scan_tb.sv" "$work/tm_scan_dut.sv" "${netlists[@]}" \
        "$build"/cells/*.v "$repo/tb/scan/tm_scan_regfile.sv" "$repo/tb/cells/tm_kit_cells.sv" \
        > "$work/compile.log" 2>&1 || [ ! -s "$work/sim.vvp" ]; then
        grep -v 'sorry: ifnone' "$work/compile.log" | head -20
        echo "scan_sim: $level FAIL, compile error"
        return 1
    fi

    echo "scan_sim: $level simulating (log $work/sim.log)"
    timeout "$time_limit" vvp -n "$work/sim.vvp" +seed="$seed" > "$work/sim.log" 2>&1 &
    local simulator=$!
    tail -n +1 --pid=$simulator -f "$work/sim.log" 2>/dev/null | grep --line-buffered '^scan_sim:' | grep --line-buffered -v '^scan_sim: ERROR'
    wait $simulator
    local exit_code=$?
    annotate "$work"
    if [ $exit_code -eq 124 ]; then
        echo "scan_sim: ERROR simulation timed out after $time_limit s"
        status=1
    elif [ $exit_code -ne 0 ]; then
        echo "scan_sim: ERROR simulator exit code $exit_code"
        status=1
    fi
    local last
    last=$(grep -v '^\s*$' "$work/sim.log" | grep -v 'finish called' | tail -1)
    [ "$last" = "SCAN PASS" ] || status=1

    local chains longest
    chains=$(grep -c '^scan_sim: chain ' "$work/sim.log")
    longest=$(sed -n 's/^scan_sim: shift done, longest chain \([0-9]*\)/\1/p' "$work/sim.log")
    if [ $status -eq 0 ]; then
        echo "scan_sim: $level PASS, $chains chains, longest ${longest:-?}"
    else
        echo "scan_sim: $level FAIL, $chains chains, longest ${longest:-?}"
    fi
    return $status
}

# Print the errors of a run with the flop at each chain position
annotate() {
    grep '^scan_sim: ERROR' "$1/sim.log" | awk -v positions="$1/scan_positions.txt" '
        BEGIN { while ((getline line < positions) > 0) { split(line, f, " "); name[f[1] " " f[2]] = f[4] } }
        {
            line = $0
            if (match(line, /scan_in[a-z_0-9]*\[[0-9]+\] position [0-9]+/)) {
                split(substr(line, RSTART, RLENGTH), f, " ")
                if ((f[1] " " f[3]) in name) line = line " (" name[f[1] " " f[3]] ")"
            }
            print line
        }'
}

# Run a bad case, which must fail for the reason it gives
run_bad() {
    local case_file=$1 level expect work
    level=$(awk '$1 == "level" { print $2 }' "$case_file")
    expect=$(awk '$1 == "expect" { $1 = ""; sub(/^ /, ""); print }' "$case_file")
    work=$build/bad_$(basename "$case_file" .case)
    case $level in
        tm_qsched|tm_bufmgr|tm_slice) ;;
        *) echo "scan_sim: bad case $(basename "$case_file") names no level"; return 1 ;;
    esac
    if [ -z "$expect" ]; then
        echo "scan_sim: bad case $(basename "$case_file") gives no expected error"
        return 1
    fi
    echo "scan_sim: bad case $(basename "$case_file") on $level"
    if run_level "$level" "$case_file"; then
        echo "scan_sim: bad case $(basename "$case_file") PASSED, expected FAIL"
        return 1
    fi
    if ! grep -q -- "$expect" "$work/sim.log" "$work/map.log" 2>/dev/null; then
        echo "scan_sim: bad case $(basename "$case_file") failed, but without '$expect'"
        return 1
    fi
    echo "scan_sim: bad case $(basename "$case_file") FAIL as expected"
    return 0
}

for tool in iverilog vvp python3 openroad; do
    if ! command -v $tool > /dev/null; then
        echo "scan_sim: FAIL, $tool not found"
        exit 1
    fi
done
if ! prepare_cells; then
    echo "scan_sim: FAIL, kit cell models not prepared"
    exit 1
fi

failed=()
passed=()
cases=()
if [ -n "$bad_case" ]; then
    cases+=("$bad_case")
fi
for level in "${levels[@]}"; do
    if [ $level = bad ]; then
        cases+=("$repo"/tests/cases/scan/*.case)
    fi
done
for case_file in "${cases[@]}"; do
    run_bad "$case_file" && passed+=("$(basename "$case_file" .case)") || failed+=("$(basename "$case_file" .case)")
done
for level in "${levels[@]}"; do
    if [ $level != bad ]; then
        run_level "$level" && passed+=("$level") || failed+=("$level")
    fi
done

# Sum up when more than one level or case ran
if [ $((${#passed[@]} + ${#failed[@]})) -gt 1 ]; then
    if [ ${#failed[@]} -eq 0 ]; then
        echo "scan_sim: PASS (${passed[*]})"
    else
        echo "scan_sim: FAIL (${failed[*]})"
    fi
fi
[ ${#failed[@]} -eq 0 ]
