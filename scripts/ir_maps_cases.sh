#!/bin/bash
# Usage: scripts/ir_maps_cases.sh   the IR map script must draw the synthetic grid and reject the malformed file
set -uo pipefail

out=${CHECKS_DIR:-build/checks}/ir_maps_cases
mkdir -p "$out"
failed=0

if python3 scripts/ir_maps.py --bumps tests/cases/ir_grid/bumps.txt --out "$out/grid" tests/cases/ir_grid > "$out.grid.log" 2>&1 \
  && grep -q "^ir_worst_pct VDD 1.571 VSS 1.257$" "$out.grid.log"; then
  echo "OK   ir_grid: $(tail -1 "$out.grid.log")"
else
  echo "MISS ir_grid: the synthetic grid did not give VDD 1.571% and VSS 1.257%"
  tail -5 "$out.grid.log"
  failed=$((failed + 1))
fi

if python3 scripts/ir_maps.py --out "$out/malformed" tests/cases/ir_malformed > "$out.malformed.log" 2>&1; then
  echo "MISS ir_malformed: the script passed on a malformed file"
  failed=$((failed + 1))
elif grep -q "unparsed line" "$out.malformed.log"; then
  echo "OK   ir_malformed: $(grep -m1 'unparsed line' "$out.malformed.log")"
else
  echo "MISS ir_malformed: the script failed, but not on the malformed line"
  tail -5 "$out.malformed.log"
  failed=$((failed + 1))
fi

echo "ir_maps cases: $((2 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
