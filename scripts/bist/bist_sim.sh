#!/usr/bin/env bash
# Gate-level memory BIST of the routed slice
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BIST_BUILD:-$repo/build/bist}
flow=$repo/build/flow
slice=${SLICE_NETLIST:-$flow/tm_slice/results/asap7/tm_slice/base/6_final.v}
qsched=${QSCHED_NETLIST:-$flow/tm_qsched/results/asap7/tm_qsched/base/6_final.v}
bufmgr=${BUFMGR_NETLIST:-$flow/tm_bufmgr/results/asap7/tm_bufmgr/base/6_final.v}
delays=${BIST_DELAYS:-sdf}
corner=${BIST_CORNER:-ss}
time_limit=${BIST_TIMEOUT:-7200}
threads=${THREADS:-4}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
case_file=
runs=(pass fault)

# Stuck bits of the fault run, MACRO:WORD:BIT:VALUE in the BIST numbering:
# the tail memory of scheduler 1 (macro 26) and link memory 1 of bank 2
# (macro 13). Each macro has a stuck-at-0 bit below a stuck-at-1 bit, so
# that March C- meets the upper word first.
fault_bits=(26:9:3:0 26:41:60:1 13:20:33:0 13:100:17:1)

usage() {
    cat <<EOF
usage: bist_sim.sh [--slice FILE] [--qsched FILE] [--bufmgr FILE] [--zero-delay]
                   [--corner ss|tt|ff] [--runs pass,fault] [--case FILE]
The netlists default to the routed results (6_final.v) in build/flow, and
SLICE_NETLIST, QSCHED_NETLIST and BUFMGR_NETLIST set them too. Each
netlist's parasitics (6_final.spef) must lie beside it for the SDF.
EOF
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --slice) slice=$2; shift ;;
        --qsched) qsched=$2; shift ;;
        --bufmgr) bufmgr=$2; shift ;;
        --zero-delay) delays=none ;;
        --corner) corner=$2; shift ;;
        --runs) IFS=, read -r -a runs <<< "$2"; shift ;;
        --case) case_file=$2; shift ;;
        *) usage ;;
    esac
    shift
done
threads=$(( threads > 4 ? 4 : threads ))
case $corner in ss|tt|ff) ;; *) usage ;; esac

# A case file names a run whose stimulus or inputs are broken on purpose
case_injects=()
case_expects=()
if [ -n "$case_file" ]; then
    if [ ! -f "$case_file" ]; then
        echo "bist_sim: FAIL, no case $case_file"
        exit 1
    fi
    while read -r key value; do
        case $key in
            inject) case_injects+=("$value") ;;
            expect) case_expects+=("$value") ;;
            netlist)
                read -r level path <<< "$value"
                [ "${path:0:1}" = / ] || path=$repo/$path
                case $level in
                    tm_slice) slice=$path ;;
                    tm_qsched) qsched=$path ;;
                    tm_bufmgr) bufmgr=$path ;;
                esac ;;
            delays) delays=$value ;;
        esac
    done < <(sed 's/#.*//' "$case_file")
    runs=(case)
    build=$build/case_$(basename "$case_file" .case)
fi
mkdir -p "$build"

for tool in iverilog vvp python3 sta; do
    if ! command -v $tool > /dev/null; then
        echo "bist_sim: FAIL, $tool not found"
        exit 1
    fi
done
for netlist in "$slice" "$qsched" "$bufmgr"; do
    if [ ! -s "$netlist" ]; then
        echo "bist_sim: ERROR no netlist $netlist"
        echo "bist_sim: FAIL, netlist missing"
        exit 1
    fi
    echo "bist_sim: netlist $netlist"
done

# Cell models: the kit's own with their specify blocks for the SDF, or
# zero-delay copies with 50 ps on flop outputs as in the scan simulation
cells=$build/cells_$delays
rm -rf "$cells"
mkdir -p "$cells"
if [ "$delays" = sdf ]; then
    for threshold in R L SL; do
        for source in "$kit"/asap7sc7p5t_*_RVT_*.v "$kit"/empty.v; do
            name=$(basename "$source")
            name=${name/_RVT_/_${threshold}VT_}
            name=${name/empty.v/empty_$threshold.v}
            sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' \
                "$source" > "$cells/$name"
        done
    done
    cell_files=("$cells"/*.v)
elif [ "$delays" = none ]; then
    if ! python3 "$repo/scripts/scan/scan_netlist.py" cells --kit "$kit" --out "$cells" \
        "$repo/tb/cells/tm_kit_cells.sv" > "$build/cells.log" 2>&1; then
        cat "$build/cells.log"
        echo "bist_sim: FAIL, kit cell models not prepared"
        exit 1
    fi
    cell_files=("$cells"/*.v "$repo/tb/cells/tm_kit_cells.sv")
else
    echo "bist_sim: FAIL, delays must be sdf or none, not $delays"
    exit 1
fi

# Delays: STA writes the SDF of the linked levels with their parasitics,
# and the netlists and the SDF are rewritten for Icarus
plusargs_common=()
netlists=("$slice" "$qsched" "$bufmgr")
if [ "$delays" = sdf ]; then
    echo "bist_sim: writing the SDF at $corner (log $build/sdf.log)"
    if ! BIST_SDF_OUT=$build/slice_$corner.sdf BIST_SDF_LATENCY_OUT=$build/port_latency_$corner.txt \
        BIST_SDF_CORNER=$corner BIST_SLICE_NETLIST=$slice \
        BIST_QSCHED_NETLIST=$qsched BIST_BUFMGR_NETLIST=$bufmgr \
        sta -no_splash -exit -threads "$threads" "$repo/scripts/bist/bist_sdf.tcl" > "$build/sdf.log" 2>&1 ||
        ! grep -q '^bist_sdf: wrote' "$build/sdf.log" || ! grep -q '^bist_sdf: mean clock arrival' "$build/sdf.log"; then
        grep -E '^bist_sdf|Error|ERROR' "$build/sdf.log" | tail -5
        echo "bist_sim: FAIL, no SDF"
        exit 1
    fi
    grep '^bist_sdf:' "$build/sdf.log"
    mkdir -p "$build/netlists"
    netlists=("$build/netlists/tm_slice.v" "$build/netlists/tm_qsched.v" "$build/netlists/tm_bufmgr.v")
    if ! python3 "$repo/scripts/bist/bist_netlist.py" rename "$slice" "${netlists[0]}" "$qsched" "${netlists[1]}" \
        "$bufmgr" "${netlists[2]}" ||
        ! python3 "$repo/scripts/bist/bist_netlist.py" sdf --netlist "${netlists[0]}" --netlist "${netlists[1]}" --netlist "${netlists[2]}" \
            "$build/slice_$corner.sdf" "$build/slice_${corner}_icarus.sdf"; then
        echo "bist_sim: FAIL, SDF not rewritten"
        exit 1
    fi
    plusargs_common+=("+sdf=$build/slice_${corner}_icarus.sdf" "+port_latency_ns=$(cat "$build/port_latency_$corner.txt")")
    compile_options=(-gspecify -ginterconnect)
    echo "bist_sim: delays annotated from the routed layout at $corner: every cell arc, each net's latest wire delay on its driver, register-file reads at 218 ps; Icarus runs no timing checks"
else
    compile_options=()
    echo "bist_sim: no delays annotated, zero-delay cells with 50 ps on flop outputs"
fi

echo "bist_sim: compiling (log $build/compile.log)"
if ! iverilog -g2012 "${compile_options[@]}" -o "$build/sim.vvp" -s tm_bist_tb \
    "$repo/tb/bist/tm_bist_tb.sv" "$repo/tb/bist/tm_bist_regfile.sv" "${netlists[@]}" "${cell_files[@]}" \
    > "$build/compile.log" 2>&1 || [ ! -s "$build/sim.vvp" ]; then
    grep -v -e 'sorry: ifnone' -e 'Timing checks are not supported' "$build/compile.log" | head -20
    echo "bist_sim: FAIL, compile error"
    exit 1
fi

# Plusargs of one run
run_plusargs() {
    local run=$1 bits
    local -a injects=() expects=()
    case $run in
        pass) ;;
        fault) injects=("${fault_bits[@]}"); expects=("${fault_bits[@]}") ;;
        case) injects=("${case_injects[@]}"); expects=("${case_expects[@]}") ;;
    esac
    local index=0
    for bits in "${injects[@]}"; do
        echo "+inject$index=$bits"
        index=$((index + 1))
    done
    index=0
    for bits in "${expects[@]}"; do
        echo "+expect$index=$bits"
        index=$((index + 1))
    done
    echo "$index" > "$build/$run.expects"
    echo "${#injects[@]}" > "$build/$run.injects"
}

# Start every run, at most four at once
pids=()
for run in "${runs[@]}"; do
    case $run in pass|fault|case) ;; *) echo "bist_sim: FAIL, no run $run"; exit 1 ;; esac
    mapfile -t plusargs < <(run_plusargs "$run")
    echo "bist_sim: $run run ${plusargs[*]:-with no fault} (log $build/$run.log)"
    (cd "$build" && timeout "$time_limit" stdbuf -oL vvp -n sim.vvp +run="$run" "${plusargs_common[@]}" "${plusargs[@]}" \
        > "$run.log" 2> "$run.err"; echo $? > "$run.exit") &
    pids+=($!)
done
for run in "${runs[@]}"; do
    tail -n +1 --pid="${pids[0]}" -f "$build/$run.log" 2>/dev/null |
        grep --line-buffered -E '^bist_sim: (cycle|BIST started|test_bist_done)' | sed -u "s/^bist_sim:/bist_sim: [$run]/" &
done
wait "${pids[@]}"
sleep 1

# Judge each run, and keep the figures and results for the test note
status=0
results=$build/bist_results.txt
{
    echo "# Written by scripts/bist/bist_sim.sh"
    echo "netlist tm_slice $slice"
    echo "netlist tm_qsched $qsched"
    echo "netlist tm_bufmgr $bufmgr"
    if [ "$delays" = sdf ]; then echo "delays sdf $corner"; else echo "delays none"; fi
} > "$results.new"
for run in "${runs[@]}"; do
    log=$build/$run.log
    problems=()
    exit_code=$(cat "$build/$run.exit" 2>/dev/null || echo none)
    [ "$exit_code" = 0 ] || problems+=("simulator exit $exit_code")
    last=$(grep -v -e '^\s*$' -e 'finish called' "$log" | tail -1)
    [ "$last" = "BIST PASS" ] || problems+=("no BIST PASS at the end")
    errors=$(grep -c -e '^bist_sim: ERROR' -e '^bist_model: ERROR' "$log")
    [ "$errors" -eq 0 ] || problems+=("$errors errors")
    placed=$(grep -c '^bist_model: fault' "$log")
    [ "$placed" -eq "$(cat "$build/$run.injects")" ] || problems+=("$placed stuck bits placed, $(cat "$build/$run.injects") given")
    sdf_errors=$(cat "$log" "$build/$run.err" | grep -c -e 'SDF ERROR' -e 'VPI error')
    if [ "$delays" = sdf ] && ! grep -q '^bist_sim: annotating' "$log"; then
        problems+=("SDF not annotated")
    fi
    [ "$sdf_errors" -eq 0 ] || problems+=("$sdf_errors SDF errors")
    output_delay=$(sed -n 's/^bist_sim: test_bist_done rose \([0-9.]*\) ns after.*/\1/p' "$log" | head -1)
    if [ "$delays" = sdf ] && ! awk -v delay="${output_delay:-0}" 'BEGIN { exit !(delay > 0.1) }'; then
        problems+=("test_bist_done ${output_delay:-never} ns after the clock edge, no delays in effect")
    fi
    grep -E '^bist_sim: (ERROR|BIST_RESULT\[[0-9]+\] .*fail|March|[0-9]+ of 32)' "$log" | head -40 | sed "s/^bist_sim:/bist_sim: [$run]/"
    cycles=$(sed -n 's/^FIGURE bist_cycles \([0-9]*\)/\1/p' "$log")
    total=$(sed -n 's/^FIGURE bist_run_cycles \([0-9]*\)/\1/p' "$log")
    passed=$(grep -c '^bist_sim: BIST_RESULT\[[0-9]*\] .*, pass' "$log")
    failed=$(grep -c '^bist_sim: BIST_RESULT\[[0-9]*\] .*, fail' "$log")
    summary="$passed macros pass, $failed fail, BIST ${cycles:-?} cycles, run ${total:-?} cycles, clock pin to test_bist_done ${output_delay:-?} ns"
    verdict=$([ ${#problems[@]} -eq 0 ] && echo PASS || echo FAIL)
    register=$(sed -n 's/^FIGURE bist_cycles_register \([0-9]*\)/\1/p' "$log")
    echo "run $run $verdict ${cycles:-none} ${register:-none} ${total:-none}" >> "$results.new"
    [ "$run" = fault ] && printf 'inject fault %s\n' "${fault_bits[@]}" >> "$results.new"
    sed -n 's/^bist_sim: BIST_RESULT\[\([0-9]*\)\] \(0x[0-9a-fA-F]*\),.*/result '"$run"' \1 \2/p' "$log" >> "$results.new"
    if [ ${#problems[@]} -eq 0 ]; then
        echo "bist_sim: $run run PASS, $summary"
        grep '^FIGURE' "$log" | sed "s/^FIGURE /FIGURE ${run}_/"
    else
        echo "bist_sim: $run run FAIL ($(IFS=,; echo "${problems[*]}" | sed 's/,/, /g')), $summary"
        status=1
    fi
done

if [ -z "$case_file" ]; then
    mv "$results.new" "$results"
    echo "bist_sim: results in $results"
fi
if [ "$delays" = sdf ]; then
    echo "bist_sim: delays annotated: yes, SDF at $corner from the routed netlists and their parasitics (wire delays folded into their drivers, no timing checks)"
else
    echo "bist_sim: delays annotated: no, zero-delay cells; the speed rests on sign-off's timing of the mbist mode"
fi
if [ $status -eq 0 ]; then
    echo "bist_sim: PASS (${runs[*]})"
else
    echo "bist_sim: FAIL"
fi
exit $status
