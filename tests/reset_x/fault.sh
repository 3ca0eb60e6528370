#!/bin/bash
# The reset check with its fault planted must run and fail on p_valid
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

log=$(mktemp "${TMPDIR:-/tmp}/reset_x_fault.XXXXXX")
trap 'rm -f "$log"' EXIT

tests/reset_x/run.sh --fault "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Planted, run to its count and failed
count=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
passes=${count%% passed*}
failures=${count#* passed, }
failures=${failures% failed}
last=$(tail -n 1 "$log")
if [ "$status" -eq 0 ]; then
  echo "reset_x fault: FAIL the run passed"
  exit 1
elif [ "$status" -ne 1 ]; then
  echo "reset_x fault: FAIL the run exited $status: $last"
  exit 1
elif ! grep -qx 'fault: p_valid_q in smx_p_output has no reset' "$log"; then
  echo "reset_x fault: FAIL the fault was not planted"
  exit 1
elif [ -z "$count" ] || [ "$failures" -eq 0 ]; then
  echo "reset_x fault: FAIL no count line with a failure (${count:-none})"
  exit 1
elif ! grep -q '^FAIL at .*: p_valid is ' "$log"; then
  echo "reset_x fault: FAIL no failure names p_valid"
  exit 1
fi
echo "with the planted fault the check gave $passes passes and $failures failures"
