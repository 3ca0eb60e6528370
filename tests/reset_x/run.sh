#!/bin/bash
# Four-state reset check under Icarus; --fault repeats it on a copy whose p_valid flop has no reset
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

work=$(mktemp -d /tmp/reset_x.XXXXXX)
trap 'rm -rf "$work"' EXIT

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/spadefish_smx.json"))["files"]))')

# Deliberate fault in a temporary copy
if [ "${1:-}" = "--fault" ]; then
  mkdir "$work/rtl"
  cp rtl/*.sv "$work/rtl/"
  sed -i '/p_valid_q <= 1.b0;/d' "$work/rtl/smx_p_output.sv"
  if cmp -s rtl/smx_p_output.sv "$work/rtl/smx_p_output.sv"; then
    echo "fault: the reset of p_valid_q was not found in rtl/smx_p_output.sv"
    exit 2
  fi
  echo "fault: p_valid_q in smx_p_output has no reset"
  files=("${files[@]/#rtl\//$work/rtl/}")
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--fault]"
  exit 2
fi

# Concurrent assertions are left out, as Icarus does not support them.
# The bench goes first, so its timescale covers the RTL and the models.
iverilog -g2012 -gsupported-assertions -o "$work/reset_x" -s reset_x_tb \
  tests/reset_x/reset_x_tb.sv tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v \
  tb/cells/ICGx1_ASAP7_75t_R.v "${files[@]}"

vvp -n "$work/reset_x" | tee "$work/reset_x.log"
tail -n 1 "$work/reset_x.log" | grep -Eq '^[0-9]+ passed, 0 failed$'
