#!/bin/bash
# Wrap of KEY_TILES, STALL_CYCLES and STAT_ROWS under Verilator, on the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--sources DIR] [--fault]"
  exit 2
}

sources=.
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --sources) [ $# -ge 2 ] || usage; sources=$2; shift 2 ;;
    --fault) plusargs=(+fault); shift ;;
    *) usage ;;
  esac
done

# Design files, named from the repository's root. Each must lie under the sources, so that a
# tree whose design file still names the repository's RTL does not pass as that tree.
design=$sources/designs/spadefish_smx.json
if [ ! -f "$design" ]; then
  echo "counter_wrap: no design file $design"
  exit 2
fi
names=$(python3 -c '
import json, os, sys
design, sources = sys.argv[1:]
source_root = os.path.realpath(sources)
for name in json.load(open(design))["files"]:
    if not os.path.isfile(name):
        sys.exit(f"counter_wrap: {name} of {design} does not exist")
    if os.path.commonpath([source_root, os.path.realpath(name)]) != source_root:
        sys.exit(f"counter_wrap: {name} of {design} lies outside {sources}")
    print(name)
' "$design" "$sources") || exit 2
[ -n "$names" ] || { echo "counter_wrap: $design names no files"; exit 2; }
mapfile -t files <<< "$names"
echo "counter_wrap: sources $sources"

work=$(mktemp -d "${TMPDIR:-/tmp}/counter_wrap.XXXXXX")
trap 'rm -rf "$work"' EXIT

# The bench writes into u_reg_file, which only the RTL has, so it stays out of signoff's bench runs.
verilator --binary --timing -j 4 --top-module counter_wrap_tb --Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN tests/counter_wrap/counter_wrap_tb.sv "$sources/tb/macros/fakeram_256x128.v" \
  "$sources/tb/macros/fakeregfile_128x64.v" "$sources/tb/cells/ICGx1_ASAP7_75t_R.v" "${files[@]}" \
  > "$work/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/verilator.log" || true; echo "counter_wrap: Verilator failed to build the bench"; exit 2; }

# Verilator's report follows the bench's last line, so the count is looked up
"$work/obj/Vcounter_wrap_tb" "${plusargs[@]}" | tee "$work/counter_wrap.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/counter_wrap.log" | tail -n 1)
[[ $result =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
