#!/bin/bash
# Usage: scripts/scan_shift/cases.sh   the scan shift check must pass tests/cases/scan_tiny and fail each tests/cases/scan_shift_*.patch of it
set -uo pipefail

out=${CHECKS_DIR:-build/checks}/scan_shift_cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

if CHECKS_DIR=$out/good scripts/scan_shift/run.sh tests/cases/scan_tiny/lieksa_rrm.v tests/cases/scan_tiny/chains.txt > "$out/good.log" 2>&1; then
  echo "OK   scan_tiny: $(grep '^SCAN PASS' "$out/good.log")"
  passed=$((passed + 1))
else
  echo "MISS scan_tiny: the check failed on the good netlist"
  tail -5 "$out/good.log"
  failed=$((failed + 1))
fi

for case in tests/cases/scan_shift_*.patch; do
  name=$(basename "$case" .patch)
  copy=$out/$name/input
  mkdir -p "$copy"
  cp tests/cases/scan_tiny/* "$copy"
  if ! patch -s -d "$copy" -p1 < "$case"; then
    echo "MISS $name: the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  if CHECKS_DIR=$out/$name scripts/scan_shift/run.sh "$copy/lieksa_rrm.v" "$copy/chains.txt" > "$out/$name.log" 2>&1; then
    echo "MISS $name: the check passed on a bad input"
    failed=$((failed + 1))
  else
    echo "OK   $name: $(grep -m1 -e '^SCAN chain' -e '^SCAN FAIL' "$out/$name.log")"
    passed=$((passed + 1))
  fi
done
echo "scan shift cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
