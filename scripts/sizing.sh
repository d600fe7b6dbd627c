#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# sizing.sh   Synthesize at each NUM_STATES and count cells
# ---------------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/sizing
mkdir -p "$out"

# One synthesis per state count, each from a copy of the package with only
# NUM_STATES changed, in parallel.
for states in 2 4 8; do
  dir=$out/ns$states
  mkdir -p "$dir"
  sed -E "s/(NUM_STATES +=) [0-9]+;/\1 $states;/" rtl/cys_pkg.sv > "$dir/cys_pkg.sv"
  python3 - "$dir" <<'PY'
import json, sys
folder = sys.argv[1]
design = json.load(open("design_150.json"))
design["files"] = [f"{folder}/cys_pkg.sv" if f == "rtl/cys_pkg.sv" else f for f in design["files"]]
json.dump(design, open(f"{folder}/design.json", "w"), indent=2)
PY
  make -s synth FLOW_DIR="$dir" DESIGN_JSON="$dir/design.json" > "$dir/make.log" 2>&1 &
done
wait

printf "%-10s %10s %14s\n" NUM_STATES cells "cell area um2"
for states in 2 4 8; do
  report=build/sizing/ns$states/synth/area.rpt
  cells=$(awk '/ cells$/ {print $1; exit}' "$report")
  area=$(awk -F: '/Chip area/ {gsub(/ /, "", $2); print $2; exit}' "$report")
  test -n "$cells" -a -n "$area"
  printf "%-10s %10s %14.0f\n" "$states" "$cells" "$area"
done
