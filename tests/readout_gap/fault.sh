#!/bin/bash
# The top bench's readout-gap check on a copy of the RTL in which the statistics readout counts its
# output register, skid and read in flight two too high, so that it reads a row only when that count
# is not 1 (occupancy in smx_row_stats). The readout then leaves gaps between its words, and the
# workload run must build, run and fail on the gap check.
#
# Exit status: 0 when the planted fault ran and the bench failed on a readout gap, 1 when the bench
# passed or failed for another reason, 2 when the fault could not be planted or the bench not built.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--sources DIR]"
  exit 2
}

sources=.
while [ $# -gt 0 ]; do
  case $1 in
    --sources) [ $# -ge 2 ] || usage; sources=$2; shift 2 ;;
    *) usage ;;
  esac
done

fail() {
  echo "readout_gap fault: FAIL $1"
  exit "$2"
}

# Design files, named from the repository's root. Each must lie under the sources, so that a
# tree whose design file still names the repository's RTL does not pass as that tree.
design=$sources/designs/spadefish_smx.json
[ -f "$design" ] || fail "no design file $design" 2
names=$(python3 -c '
import json, os, sys
design, sources = sys.argv[1:]
source_root = os.path.realpath(sources)
for name in json.load(open(design))["files"]:
    if not os.path.isfile(name):
        sys.exit(f"{name} of {design} does not exist")
    if os.path.commonpath([source_root, os.path.realpath(name)]) != source_root:
        sys.exit(f"{name} of {design} lies outside {sources}")
    print(name)
' "$design" "$sources" 2>&1) || fail "$names" 2
[ -n "$names" ] || fail "$design names no files" 2
mapfile -t files <<< "$names"
echo "readout_gap fault: sources $sources"

work=$(mktemp -d "${TMPDIR:-/tmp}/readout_gap.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Copies of the design files, with the fault planted in smx_row_stats
mkdir -p "$work/rtl"
copies=()
for name in "${files[@]}"; do
  cp "$name" "$work/rtl/"
  copies+=("$work/rtl/$(basename "$name")")
done
target=$work/rtl/smx_row_stats.sv
[ -f "$target" ] || fail "the design file names no smx_row_stats.sv" 2
python3 - "$target" <<'PLANT' || fail "fault: the occupancy line of smx_row_stats was not found" 2
import sys
path = sys.argv[1]
old = "assign occupancy = {1'b0, stat_valid} + skid_count + {1'b0, readout_inflight};"
new = "assign occupancy = {1'b1, stat_valid} + skid_count + {1'b0, readout_inflight};"
text = open(path).read()
if text.count(old) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(old, new))
PLANT
echo "fault: occupancy in smx_row_stats counts two too high"

verilator --binary --timing --timescale 1ns/1ps -j 4 --top-module spadefish_smx_tb --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  "$sources/tb/macros/fakeram_256x128.v" "$sources/tb/macros/fakeregfile_128x64.v" \
  "$sources/tb/cells/ICGx1_ASAP7_75t_R.v" "${copies[@]}" "$sources/tb/spadefish_smx_tb.sv" \
  > "$work/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/verilator.log" || true; fail "Verilator failed to build the bench" 2; }

# The bench reads its cases from tests/cases under the repository's root
timeout 300 "$work/obj/Vspadefish_smx_tb" +test=workload +period_ns=1.111 > "$work/run.log" 2>&1
status=$?
tail -n 5 "$work/run.log"
if [ "$status" -eq 124 ]; then
  fail "the run timed out" 1
elif grep -q '^BENCH PASS' "$work/run.log" && ! grep -q 'BENCH FAIL' "$work/run.log"; then
  fail "the bench passed" 1
elif ! grep -q 'BENCH FAIL' "$work/run.log"; then
  fail "the run ended with no verdict (exit $status)" 1
fi
gap=$(grep -m 1 'statistics readout gap' "$work/run.log")
[ -n "$gap" ] || fail "the bench failed, but on no readout gap" 1
echo "with the planted fault the bench failed on a readout gap: $gap"
