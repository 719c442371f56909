#!/bin/bash
# Cell counts of a synthesized netlist
set -euo pipefail

results=$1
netlist=$results/1_2_yosys.v
if [ ! -f "$netlist" ]; then
    echo "report_synth: no netlist in $results" >&2
    exit 1
fi

# Count leaf cells by master from the netlist instances
awk '
    /^ *[A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM) / { cells++; master = $1
        if (master ~ /^(DFF|SDF)/) flops++
        if (master ~ /_SL$/) slvt++
        if (master ~ /_L$/) lvt++
        if (master ~ /_R$/) rvt++
        if (master ~ /^ICG/) gates++
        next }
    /^ *fake(regfile|ram)[A-Za-z0-9_]* / { macros++; next }
    /^ *tm_(qsched|bufmgr) / { partitions++; next }
    END {
        printf "cells %d\nflops %d\nclock_gates %d\nmacros %d\npartitions %d\n", cells, flops, gates, macros, partitions
        if (cells) printf "lvt_pct %.1f\nrvt_pct %.1f\nslvt_pct %.1f\n", 100*lvt/cells, 100*rvt/cells, 100*slvt/cells
    }' "$netlist"

# Area from the synthesis report
stat=$(dirname "$(dirname "$(dirname "$(dirname "$results")")")")/reports/asap7/$(basename "$(dirname "$results")")/base/synth_stat.txt
if [ -f "$stat" ]; then
    awk '/Chip area for (top )?module/ { area = $NF } END { printf "area_um2 %.1f\n", area }' "$stat"
fi
