#!/usr/bin/env bash
# Four-state reset simulation of the slice
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cd "$root"
build="build/xsim"
timeout_seconds=300

fail() {
  echo "xsim: FAIL $*"
  exit 1
}

# parse options
cases=()
run_main=1
while [ $# -gt 0 ]; do
  case "$1" in
    --case)
      [ $# -ge 2 ] || fail "--case needs a name"
      cases+=("$2")
      run_main=0
      shift 2
      ;;
    --all-cases)
      for file in tests/cases/xsim/*.case; do
        [ -e "$file" ] && cases+=("$(basename "$file" .case)")
      done
      [ ${#cases[@]} -gt 0 ] || fail "no case in tests/cases/xsim"
      shift
      ;;
    *)
      fail "unknown option $1 (usage: xsim.sh [--case NAME]... [--all-cases])"
      ;;
  esac
done
for name in "${cases[@]}"; do
  [ -f "tests/cases/xsim/$name.case" ] || fail "no case tests/cases/xsim/$name.case"
done

# check the tools
for tool in yosys iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
yosys -q -p 'help read_slang' > /dev/null 2>&1 || fail "yosys has no read_slang"
echo "xsim: $(yosys -V), $(iverilog -V 2>&1 | head -1)"

# file lists as in tb/run.sh
rtl_files=$(echo rtl/tm_pkg.sv $(ls rtl/common/*.sv | sort) $(ls rtl/bufmgr/*.sv | sort) $(ls rtl/qsched/*.sv | sort) $(ls rtl/slice/*.sv | sort))
stub_files="tb/cells/tm_kit_cells.sv tb/macros/fakeregfile_64x64.sv tb/macros/fakeregfile_128x64.sv"
netlist="$build/tm_slice_xsim.v"
mkdir -p "$build"
rm -f "$netlist" "$build/tm_xsim_flops.svh" "$build/tm_xsim_tb.vvp"

# Elaborate and write a behavioural netlist. Only the one $bwmux is split
# into bits, because Icarus has no model of it.
echo "xsim: elaborating the RTL with read_slang (log $build/yosys.log)"
start=$(date +%s)
yosys -l "$build/yosys.log" -q -p "
  read_verilog -sv -lib $stub_files
  read_slang --no-proc --top tm_slice $rtl_files
  hierarchy -check -top tm_slice
  proc
  simplemap t:\$bwmux
  check -assert
  stat
  write_verilog -noattr $netlist
" > /dev/null 2>&1
status=$?
[ $status -eq 0 ] || { tail -20 "$build/yosys.log"; fail "yosys exited with $status"; }
[ -s "$netlist" ] && grep -q '^module tm_slice(' "$netlist" || fail "no netlist $netlist"
flops=$(grep -c '^ *always @(posedge' "$netlist")
echo "xsim: netlist $netlist, $(wc -l < "$netlist") lines, $flops clocked processes, $(( $(date +%s) - start )) s"

# list the flops for the X count
python3 scripts/xsim/flop_list.py "$netlist" "$build/tm_xsim_flops.svh" || fail "flop list not written"

# compile with Icarus
echo "xsim: compiling with Icarus (log $build/iverilog.log)"
start=$(date +%s)
iverilog -g2012 -o "$build/tm_xsim_tb.vvp" -I "$build" -s tm_xsim_tb \
    "$netlist" tb/xsim/tm_xsim_regfile.sv tb/cells/tm_kit_cells.sv tb/xsim/tm_xsim_tb.sv \
    > "$build/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/tm_xsim_tb.vvp" ]; then
  grep -v 'sorry: constant selects' "$build/iverilog.log" | head -20
  fail "iverilog exited with $status"
fi
echo "xsim: compiled in $(( $(date +%s) - start )) s"

# Run one simulation and sort its verdict into PASS, FAIL (the checks
# failed) or BROKEN (no verdict, a crash or a time-out).
simulate() {
  local name="$1"
  local log="$2"
  shift 2
  local status
  echo "xsim: running $name${*:+ $*} (log $log)"
  timeout "$timeout_seconds" vvp -n "$build/tm_xsim_tb.vvp" "$@" > "$log" 2>&1
  status=$?
  grep -E '^xsim_tb: (rst_n|streams|checks|[0-9]+ cells|first high|[0-9]+ of 7)|^FLOPS' "$log" | sed 's/^/    /'
  if [ $status -eq 124 ]; then
    verdict="BROKEN timed out after $timeout_seconds s"
  elif grep -qE 'VVP ERROR|%load|Segmentation|internal error' "$log"; then
    verdict="BROKEN simulator error: $(grep -m1 -E 'VVP ERROR|%load|Segmentation|internal error' "$log")"
  elif ! grep -q '\$finish called' "$log"; then
    verdict="BROKEN no \$finish (status $status)"
  elif grep -q '^XSIM FAIL' "$log" || grep -q '^ERROR:' "$log"; then
    verdict="FAIL $(grep -m1 -E '^xsim_tb: FAIL|^ERROR:' "$log")"
  elif grep -q '^XSIM PASS' "$log" && grep -q '^FLOPS at end' "$log" && [ $status -eq 0 ]; then
    verdict="PASS"
  else
    verdict="BROKEN no verdict (status $status)"
  fi
}

summary=""
if [ $run_main -eq 1 ]; then
  simulate reset "$build/xsim.log"
  case "$verdict" in
    PASS) ;;
    *)
      grep -m 10 -E '^xsim_tb: FAIL|^ERROR:' "$build/xsim.log" | sed 's/^/    /'
      fail "reset run: ${verdict}"
      ;;
  esac
  checks=$(grep '^xsim_tb: checks:' "$build/xsim.log" | sed 's/^xsim_tb: checks: //')
  unknown=$(grep '^FLOPS at release' "$build/xsim.log" | sed 's/.*bits, //')
  summary="control outputs known, $checks; flops at release $unknown"
fi

# bad inputs must fail with their expected text
for name in "${cases[@]}"; do
  file="tests/cases/xsim/$name.case"
  plusargs=$(sed -n 's/^plusargs //p' "$file")
  expect=$(sed -n 's/^expect //p' "$file")
  [ -n "$plusargs" ] && [ -n "$expect" ] || fail "case $name has no plusargs or expect line"
  log="$build/case_$name.log"
  simulate "case $name" "$log" $plusargs
  case "$verdict" in
    FAIL*)
      grep -qF "$expect" "$log" || fail "case $name failed without '$expect': ${verdict#FAIL }"
      echo "xsim: case $name failed as expected: ${verdict#FAIL }"
      ;;
    PASS) fail "case $name passed, expected a failure" ;;
    *) fail "case $name: $verdict" ;;
  esac
done

[ ${#cases[@]} -gt 0 ] && summary="${summary:+$summary; }${#cases[@]} bad cases failed as expected"
echo "xsim: PASS $summary"
