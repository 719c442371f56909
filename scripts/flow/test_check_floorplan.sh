#!/bin/bash
# check_floorplan must fail on the bad floorplan case
set -uo pipefail

repo=$(cd "$(dirname "$0")/../.." && pwd)
lef=$FLOW_HOME/platforms/asap7/lef
case_dir=$repo/tests/cases/floorplan
log=$(mktemp)

echo "test_check_floorplan: running check_floorplan on qsched_west_macro_r0.def"
CHECK_LEVEL=tm_qsched CHECK_DESIGN=$case_dir/qsched_west_macro_r0.def \
    CHECK_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/fakeregfile_64x64.lef" \
    openroad -exit -no_init -threads 4 "$repo/scripts/flow/check_floorplan.tcl" > "$log" 2>&1
status=$?
grep '^check_floorplan:' "$log"

failed=0
if [ $status -eq 0 ]; then
    echo "test_check_floorplan: check_floorplan passed a bad floorplan"
    failed=1
fi
while read -r line; do
    if ! grep -qF "$line" "$log"; then
        echo "test_check_floorplan: missing: $line"
        failed=1
    fi
done < <(grep '^check_floorplan: FAIL' "$case_dir/expected.txt")
rm -f "$log"

echo "$((1 - failed)) passed, $failed failed"
exit $failed
