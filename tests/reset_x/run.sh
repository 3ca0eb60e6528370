#!/bin/bash
# Four-state reset check under Icarus; --fault repeats it on a copy whose p_valid flop has no reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--sources DIR] [--fault]"
  exit 2
}

sources=.
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --sources) [ $# -ge 2 ] || usage; sources=$2; shift 2 ;;
    --fault) fault=1; shift ;;
    *) usage ;;
  esac
done

# Design files, named from the repository's root. Each must lie under the sources, so that a
# tree whose design file still names the repository's RTL does not pass as that tree.
design=$sources/designs/spadefish_smx.json
if [ ! -f "$design" ]; then
  echo "reset_x: no design file $design"
  exit 2
fi
names=$(python3 -c '
import json, os, sys
design, sources = sys.argv[1:]
source_root = os.path.realpath(sources)
for name in json.load(open(design))["files"]:
    if not os.path.isfile(name):
        sys.exit(f"reset_x: {name} of {design} does not exist")
    if os.path.commonpath([source_root, os.path.realpath(name)]) != source_root:
        sys.exit(f"reset_x: {name} of {design} lies outside {sources}")
    print(name)
' "$design" "$sources") || exit 2
[ -n "$names" ] || { echo "reset_x: $design names no files"; exit 2; }
mapfile -t files <<< "$names"

# ID of this release, from its register file
reg_file=$(printf '%s\n' "${files[@]}" | grep '/smx_reg_file\.sv$' || true)
if [ -z "$reg_file" ]; then
  echo "reset_x: $design names no smx_reg_file.sv"
  exit 2
fi
id=$(sed -n "s/^ *localparam logic \[31:0\] ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/\1/p" "$reg_file" | tr -d _)
if ! [[ $id =~ ^[0-9A-Fa-f]{8}$ ]]; then
  echo "reset_x: no ID_VALUE found in $reg_file"
  exit 2
fi
echo "reset_x: sources $sources, ID $id"

work=$(mktemp -d "${TMPDIR:-/tmp}/reset_x.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Deliberate fault in a temporary copy
if [ $fault = 1 ]; then
  mkdir "$work/rtl"
  copies=()
  for file in "${files[@]}"; do
    cp "$file" "$work/rtl/"
    copies+=("$work/rtl/$(basename "$file")")
  done
  output=$(printf '%s\n' "${files[@]}" | grep '/smx_p_output\.sv$' || true)
  if [ -z "$output" ]; then
    echo "fault: the design has no smx_p_output.sv"
    exit 2
  fi
  sed -i '/p_valid_q <= 1.b0;/d' "$work/rtl/smx_p_output.sv"
  if cmp -s "$output" "$work/rtl/smx_p_output.sv"; then
    echo "fault: the reset of p_valid_q was not found in $output"
    exit 2
  fi
  echo "fault: p_valid_q in smx_p_output has no reset"
  files=("${copies[@]}")
fi

# Concurrent assertions are left out, as Icarus does not support them.
# The bench goes first, so its timescale covers the RTL and the models.
iverilog -g2012 -gsupported-assertions -o "$work/reset_x" -s reset_x_tb \
  tests/reset_x/reset_x_tb.sv "$sources/tb/macros/fakeram_256x128.v" "$sources/tb/macros/fakeregfile_128x64.v" \
  "$sources/tb/cells/ICGx1_ASAP7_75t_R.v" "${files[@]}" \
  || { echo "reset_x: Icarus failed to build the bench"; exit 2; }

vvp -n "$work/reset_x" "+id=$id" | tee "$work/reset_x.log"
tail -n 1 "$work/reset_x.log" | grep -Eq '^[0-9]+ passed, 0 failed$'
