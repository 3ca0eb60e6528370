#!/bin/bash
# Scan shift through the gate-level netlists under Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
usage="usage: $0 [--fault[=skip|tie|clock]] [--keep] smx_tile NETLIST | spadefish_smx TOP_NETLIST TILE_NETLIST"

fault=
keep=
arguments=()
for argument in "$@"; do
  case "$argument" in
    --fault) fault=skip ;;
    --fault=skip | --fault=tie | --fault=clock) fault=${argument#--fault=} ;;
    --keep) keep=1 ;;
    -*) echo "$usage"; exit 2 ;;
    *) arguments+=("$argument") ;;
  esac
done
set -- "${arguments[@]}"

case "${1:-}:$#" in
  smx_tile:2) level=smx_tile; netlist=$(realpath -m "$2"); tile= ;;
  spadefish_smx:3) level=spadefish_smx; netlist=$(realpath -m "$2"); tile=$(realpath -m "$3") ;;
  *) echo "$usage"; exit 2 ;;
esac

# Tools and inputs
for tool in python3 yosys verilator; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done
python3 -c 'import numpy' 2>/dev/null || { echo "missing Python package: numpy"; exit 1; }
models=("$root"/tb/cells/ICG*.v "$root/tb/macros/fakeram_256x128.v" "$root/tb/macros/fakeregfile_128x64.v")
for file in "$netlist" ${tile:+"$tile"} "${models[@]}"; do
  [ -f "$file" ] || { echo "missing file: $file"; exit 1; }
done
liberty=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for threshold in LVT SLVT RVT; do
    found=("$library"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib*)
    [ -f "${found[0]}" ] || { echo "missing Liberty file: ${group} ${threshold} SS in $library"; exit 1; }
    liberty+=("${found[0]}")
  done
done

work=$(mktemp -d /tmp/scan_sim.XXXXXX)
finish() {
  if [ -n "$keep" ]; then
    echo "work folder: $work"
  else
    rm -rf "$work"
  fi
}
trap finish EXIT

# Cell models from Liberty
# The clock gate has no function there, so it is skipped and our own model stands in.
script=""
for file in "${liberty[@]}"; do
  script+="read_liberty -ignore_miss_func $file; "
done
yosys -q -l "$work/yosys.log" -p "${script}write_verilog -noattr $work/cells.v" >/dev/null \
  || { tail -n 5 "$work/yosys.log"; echo "yosys could not read the Liberty files"; exit 1; }

# Chains, testbench and stimulus
python3 "$root/tests/scan/scan_chains.py" prepare --work "$work" --level "$level" --netlist "$netlist" \
  ${tile:+--tile "$tile"} ${fault:+--fault "$fault"} --models "$work/cells.v" "${models[@]}"
simulated=$(cat "$work/simulated.txt")

# Build
# The tile is verilated once as a block of its own, as the eight flattened copies take Verilator
# several minutes. Optimization is turned down because the shift itself runs in seconds.
build_failed() {
  keep=1
  grep -m 10 -i -E 'error|killed' "$work/verilator.log" || true
  echo "Verilator failed, see $work/verilator.log"
  exit 1
}
hierarchy=()
if [ -n "$tile" ]; then
  printf '`verilator_config\nhier_block -module "smx_tile"\n' > "$work/tile.vlt"
  hierarchy=(--hierarchical "$work/tile.vlt")
fi
MAKEFLAGS= verilator --main --exe --timing --top-module scan_tb --Mdir "$work/obj" -Wno-fatal -Wno-lint -Wno-style \
  -fno-dfg --output-split 5000 "${hierarchy[@]}" \
  "$work/scan_tb.sv" "$simulated" ${tile:+"$tile"} "$work/cells.v" "${models[@]}" > "$work/verilator.log" 2>&1 \
  || build_failed

# Verilator's makefile for a hierarchy makes a block's wrapper and its makefile by one rule with two
# targets, so a parallel make runs that rule twice, and two verilations of the tile write one folder
# at once while the compile or the top's verilation reads it. We verilate serially (Verilator does it
# without --build, and the first make below does it for versions that don't) and only compile in
# parallel. MAKEFLAGS is cleared so that a calling make's job server cannot run the verilation in
# parallel.
optimization=(OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)
if [ -n "$tile" ]; then
  MAKEFLAGS= make -j 1 -C "$work/obj" -f Vscan_tb_hier.mk hier_verilation >> "$work/verilator.log" 2>&1 || build_failed
  MAKEFLAGS= make -j 4 -C "$work/obj" -f Vscan_tb_hier.mk hier_build "${optimization[@]}" >> "$work/verilator.log" 2>&1 \
    || build_failed
else
  MAKEFLAGS= make -j 4 -C "$work/obj" -f Vscan_tb.mk "${optimization[@]}" >> "$work/verilator.log" 2>&1 || build_failed
fi

# Shift
(cd "$work" && ./obj/Vscan_tb > simulation.log 2>&1) \
  || { tail -n 5 "$work/simulation.log"; echo "the simulation failed"; exit 1; }

python3 "$root/tests/scan/scan_chains.py" check --work "$work"
