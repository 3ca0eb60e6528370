#!/bin/bash
# The wrap run with STALL_CYCLES expected one too high must build, run and fail on that register
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

log=$(mktemp "${TMPDIR:-/tmp}/counter_wrap_fault.XXXXXX")
trap 'rm -f "$log"' EXIT

tests/counter_wrap/run.sh --fault "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Planted, run to its count and failed
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
passes=${count%% passed*}
failures=${count#* passed, }
failures=${failures% failed}
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$status" -eq 0 ]; then
  echo "counter_wrap fault: FAIL the run passed"
  exit 1
elif [ "$status" -ne 1 ]; then
  echo "counter_wrap fault: FAIL the run exited $status: $last"
  exit 1
elif ! grep -qx 'fault: STALL_CYCLES expected one too high' "$log"; then
  echo "counter_wrap fault: FAIL the fault was not planted"
  exit 1
elif [ -z "$count" ] || [ "$failures" -eq 0 ]; then
  echo "counter_wrap fault: FAIL no count line with a failure (${count:-none})"
  exit 1
elif ! grep -q '^FAIL at cycle [0-9]*: STALL_CYCLES wrapped: ' "$log"; then
  echo "counter_wrap fault: FAIL no failure names STALL_CYCLES"
  exit 1
fi
echo "with the planted fault the check gave $passes passes and $failures failures"
