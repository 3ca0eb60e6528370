#!/usr/bin/env bash
# Writes the short report excerpts in runs/reports/ from a build folder and the output of
# make signoff, so that reviews see a run's figures without its build folder.
# Usage: scripts/report_excerpts.sh RUN BUILD_DIR MAKE_SIGNOFF_LOG
# Fails when a report or section that it copies is missing or empty.
set -euo pipefail

run=$1
build=$2
log=$3
out=runs/reports
mkdir -p "$out"

need() {
  if [ ! -s "$1" ]; then
    echo "report_excerpts: missing or empty $1" >&2
    exit 1
  fi
}

# $1 file, $2 what it holds; prints the header line
header() {
  echo "# Excerpt of $1, $2, run $run; written by scripts/report_excerpts.sh"
}

# Sign-off verdict lines of each level, with the items under each check that did not pass.
# $1 the run's name under build/signoff (smx_tile, or smx_tile.recovered for the recovered level)
signoff_log() {
  local run_name=$1 file=$build/signoff/$1.log
  need "$file"
  {
    header "the sign-off log build/signoff/$run_name.log" "the verdict lines"
    grep -E '^(PASS|FAIL|OPEN|N/A) |^        |^figures: |^SIGNOFF ' "$file"
  } > "$out/${run_name//./_}_signoff.txt"
  grep -q '^SIGNOFF ' "$out/${run_name//./_}_signoff.txt" || { echo "report_excerpts: no verdict in $file" >&2; exit 1; }
}

# First lines of a flow report; $4 the flow variant (base, or recovered)
flow_report() {
  local level=$1 name=$2 lines=$3 variant=${4:-base}
  local file=$build/$1/reports/asap7/$1/$variant/$2.txt suffix=""
  [ "$variant" = base ] || suffix="_$variant"
  need "$file"
  {
    header "$file" "the first $lines lines"
    head -n "$lines" "$file"
  } > "$out/${level}${suffix}_$name.txt"
}

signoff_log smx_tile
signoff_log spadefish_smx
signoff_log smx_tile.recovered
signoff_log spadefish_smx.recovered
# The top's routed ECO: its summary lines, the edits it chose and what routing them gave
eco_logs=$build/spadefish_smx/logs/asap7/spadefish_smx/base
need "$eco_logs/eco.log"
need "$eco_logs/eco_route.log"
{
  header "$eco_logs/eco.log and eco_route.log" "the ECO's summary and edit lines and the router's violation counts"
  grep -E '^ECO|^\S+ +[0-9.]+ +[0-9.]+ +-[0-9.]+ \(VIOLATED\)' "$eco_logs/eco.log"
  grep -E '^ECO route|Number of violations|^\[INFO ANT-000[12]\]' "$eco_logs/eco_route.log"
} > "$out/spadefish_smx_eco.txt"
grep -q '^ECO edits' "$out/spadefish_smx_eco.txt" || { echo "report_excerpts: no edit summary in $eco_logs/eco.log" >&2; exit 1; }
flow_report smx_tile clock_6_final 40
flow_report smx_tile timing_6_final 45
flow_report spadefish_smx clock_6_final 40
flow_report spadefish_smx timing_6_final 45
flow_report smx_tile timing_6_final 45 recovered
flow_report spadefish_smx clock_6_final 40 recovered
flow_report spadefish_smx timing_6_final 45 recovered

# The project's own checks, from their logs and the output of make signoff
need "$log"
for prefix in flat flat_recovered; do
  for corner in func_FF func_SS shift_FF shift_SS; do
    need "$build/signoff/${prefix}_$corner.log"
  done
done
for suffix in "" _recovered; do
  need "$build/signoff/leakage_smx_tile$suffix.log"
  need "$build/signoff/leakage_spadefish_smx$suffix.log"
done
{
  header "make flat-timing, make scan-shift, make vt-mix and make leakage, then their -recovered steps" \
    "their result lines"
  echo "# flat timing, closed levels"
  grep -h '^flat ' "$build"/signoff/flat_{func,shift}_*.log
  echo "# flat timing, recovered levels"
  grep -h '^flat ' "$build"/signoff/flat_recovered_*.log
  grep -h '^without the tile run' "$log"
  echo "# scan shift, closed then recovered: each level's chains, then the tile's chain with one flop"
  echo "# skipped, which must fail"
  grep -E '^[0-9]+ +(clk|reg_clk) +[0-9]+ +(pass|FAIL)|^with a skipped flop' "$log"
  echo "# Vt mix, closed then recovered"
  grep -E '^(smx_tile|spadefish_smx): [0-9]+ cells|^(FAIL|NOTE)  (RVT|SLVT)|reported and not judged' "$log"
  echo "# TT leakage, closed then recovered"
  for suffix in "" _recovered; do
    grep -v -E '^\[|^Warning|^read|^source' "$build/signoff/leakage_smx_tile$suffix.log"
    grep -v -E '^\[|^Warning|^read|^source' "$build/signoff/leakage_spadefish_smx$suffix.log"
  done
  grep -h '^on a missing database' "$log"
} > "$out/own_checks.txt"
for section in '^flat ' 'pass \(' '^smx_tile: [0-9]+ cells' 'TT leakage'; do
  grep -qE "$section" "$out/own_checks.txt" || { echo "report_excerpts: no '$section' in the own checks" >&2; exit 1; }
done
ls -l "$out"
