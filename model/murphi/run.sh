#!/usr/bin/env bash
# Model check of the queue protocol
set -euo pipefail

here="$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)"
work="${MURPHI_WORK:-/tmp/murphi}"
limit=300
threads=4
mkdir -p "$work"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found" >&2
    exit 1
  fi
done

# Generate, compile and run one model; $3 is empty for a clean pass,
# otherwise the assertion text the run must stop on.
check() {
  local name="$1" source="$2" expect="$3"
  local log="$work/$name.log"
  local start end rc=0

  echo "== $name: generating"
  rumur --threads "$threads" --pack-state off --colour off \
    --output "$work/$name.c" "$source"

  echo "== $name: compiling"
  cc -O2 -mcx16 -pthread -o "$work/$name" "$work/$name.c"

  echo "== $name: checking (limit ${limit} s)"
  start=$(date +%s)
  timeout "$limit" "$work/$name" > "$log" 2>&1 || rc=$?
  end=$(date +%s)
  grep -E "states, .* rules fired" "$log" || true
  echo "   exit $rc after $((end - start)) s, log $log"

  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s" >&2
    return 1
  fi
  if [ -z "$expect" ]; then
    if [ "$rc" -ne 0 ] || ! grep -q "No error found" "$log"; then
      grep -E "Assertion failed|Invariant|violated|deadlock|[Ee]rror:" "$log" | head -n 5 >&2 || true
      echo "FAIL: $name" >&2
      return 1
    fi
    echo "PASS: $name"
  else
    if [ "$rc" -eq 0 ] || ! grep -qF "$expect" "$log"; then
      echo "FAIL: $name did not reproduce \"$expect\"" >&2
      return 1
    fi
    echo "PASS: $name stops on \"$expect\" as recorded"
  fi
}

# Derive the counterexample variants
sed 's/HOLD_FOR_RETURN : true;/HOLD_FOR_RETURN : false;/' \
  "$here/queue_messages.m" > "$work/queue_messages_no_hold.m"
sed 's/TRACKER_ON : true;/TRACKER_ON : false;/' \
  "$here/queue_pipeline.m" > "$work/queue_pipeline_no_tracker.m"
sed 's/TRACKER_SLOTS : 4;/TRACKER_SLOTS : 3;/' \
  "$here/queue_pipeline.m" > "$work/queue_pipeline_short_tracker.m"

status=0
check queue_messages "$here/queue_messages.m" "" || status=1
check queue_pipeline "$here/queue_pipeline.m" "" || status=1
check queue_messages_no_hold "$work/queue_messages_no_hold.m" \
  "cell is not the one enqueued" || status=1
check queue_pipeline_no_tracker "$work/queue_pipeline_no_tracker.m" \
  "stale link word used as next head" || status=1
check queue_pipeline_short_tracker "$work/queue_pipeline_short_tracker.m" \
  "stale link word used as next head" || status=1

if [ "$status" -ne 0 ]; then
  echo "model check FAILED"
  exit 1
fi
echo "model check passed"
