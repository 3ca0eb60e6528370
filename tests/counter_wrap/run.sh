#!/bin/bash
# Wrap of KEY_TILES, STALL_CYCLES and STAT_ROWS under Verilator, on the RTL
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

plusargs=()
if [ "${1:-}" = "--fault" ]; then
  plusargs=(+fault)
  shift
fi
if [ $# -gt 0 ]; then
  echo "usage: $0 [--fault]"
  exit 2
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/counter_wrap.XXXXXX")
trap 'rm -rf "$work"' EXIT

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/spadefish_smx.json"))["files"]))')

# The bench writes into u_reg_file, which only the RTL has, so it stays out of signoff's bench runs.
verilator --binary --timing -j 4 --top-module counter_wrap_tb --Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MULTIDRIVEN tests/counter_wrap/counter_wrap_tb.sv tb/macros/fakeram_256x128.v \
  tb/macros/fakeregfile_128x64.v tb/cells/ICGx1_ASAP7_75t_R.v "${files[@]}" > "$work/verilator.log" 2>&1 \
  || { grep -m 10 '%Error' "$work/verilator.log" || true; echo "Verilator failed"; exit 1; }

# Verilator's report follows the bench's last line, so the count is looked up
"$work/obj/Vcounter_wrap_tb" "${plusargs[@]}" | tee "$work/counter_wrap.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/counter_wrap.log" | tail -n 1)
[[ $result =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]
