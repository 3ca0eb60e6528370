#!/usr/bin/env bash
# Writes the short report excerpts of release 1.1's ECO in runs/reports/ from a build folder.
# Usage: eco/report_excerpts.sh RUN BUILD_DIR, after make release-v1_1
# Fails when a report or section that it copies is missing or empty.
set -euo pipefail

run=$1
build=$2
out=runs/reports
top=$build/spadefish_smx
logs=$top/logs/asap7/spadefish_smx/v1_1
reports=$top/reports/asap7/spadefish_smx/v1_1
mkdir -p "$out"

need() {
  if [ ! -s "$1" ]; then
    echo "report_excerpts: missing or empty $1" >&2
    exit 1
  fi
}

header() {
  echo "# Excerpt of $1, $2, run $run; written by eco/report_excerpts.sh"
}

# Patch, routing and timing: the scripts' own lines and the router's passes
need "$reports/cone_diff.txt"
need "$logs/eco_patch.log"
need "$logs/eco_timing.log"
{
  header "$reports/cone_diff.txt" "the summary and the changed endpoints"
  grep -E '^cone_diff: [0-9]|^cone_diff: changed' "$reports/cone_diff.txt"
  header "$logs/eco_patch.log" "the ECO's lines and the router's passes"
  grep -E '^ECO (patch|route)|DRT-0195|DRT-0199|DRT-1231' "$logs/eco_patch.log" | grep -v '^ECO patch: register '
  grep 'DRT-0267' "$logs/eco_patch.log" | tail -n 1
  header "$logs/eco_timing.log" "the summary lines and the swaps"
  grep -E '^ECO timing|^ECO_timing' "$logs/eco_timing.log"
} > "$out/v1_1_eco.txt"
grep -q '^ECO route: 0 routing violations left' "$out/v1_1_eco.txt" \
  || { echo "report_excerpts: no routing result in $logs/eco_patch.log" >&2; exit 1; }

# The nets that differ from 1.0.1's layout, by cause
need "$reports/net_changes.txt"
{
  header "$reports/net_changes.txt" "the summary, the neighbours moved and the nets routed again for a pin without access point"
  tail -n 1 "$reports/net_changes.txt"
  grep -E ' (neighbour|access)$' "$reports/net_changes.txt" || true
} > "$out/v1_1_net_changes.txt"

# Timing and clock reports of the finished ECO
for name in timing_6_final clock_6_final; do
  need "$reports/$name.txt"
  {
    header "$reports/$name.txt" "the first 40 lines"
    head -n 40 "$reports/$name.txt"
  } > "$out/v1_1_$name.txt"
done

# Sign-off verdict lines
file=$build/signoff/spadefish_smx.v1_1.log
need "$file"
{
  header "the sign-off log build/signoff/spadefish_smx.v1_1.log" "the verdict lines"
  grep -E '^(PASS|FAIL|OPEN|N/A) |^        |^figures: |^SIGNOFF ' "$file"
} > "$out/v1_1_signoff.txt"
grep -q '^SIGNOFF ' "$out/v1_1_signoff.txt" || { echo "report_excerpts: no verdict in $file" >&2; exit 1; }

# The project's own checks that leave logs in the build: flat timing and TT leakage
{
  header "build/signoff/flat_v1_1_*.log and leakage_*_v1_1.log" "the result lines"
  for mode in func shift; do
    for corner in SS FF; do
      need "$build/signoff/flat_v1_1_${mode}_$corner.log"
      grep '^flat ' "$build/signoff/flat_v1_1_${mode}_$corner.log"
    done
  done
  for level in smx_tile spadefish_smx; do
    need "$build/signoff/leakage_${level}_v1_1.log"
    grep 'TT leakage' "$build/signoff/leakage_${level}_v1_1.log"
  done
} > "$out/v1_1_own_checks.txt"

# The release run's verdict lines (make release-v1_1)
file=$build/signoff/release_spadefish_smx.v1_1.log
need "$file"
{
  header "the sign-off log build/signoff/release_spadefish_smx.v1_1.log" "the verdict lines"
  grep -E '^(PASS|FAIL|OPEN|N/A) |^        |^figures: |^SIGNOFF ' "$file"
} > "$out/v1_1_release.txt"
grep -q '^SIGNOFF ' "$out/v1_1_release.txt" || { echo "report_excerpts: no verdict in $file" >&2; exit 1; }
