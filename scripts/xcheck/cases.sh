#!/bin/bash
# Usage: scripts/xcheck/cases.sh   each tests/cases/xcheck_*.patch must make scripts/xcheck/run.sh fail on an unknown output
set -uo pipefail

out=${CHECKS_DIR:-build/checks}/xcheck_cases
mkdir -p "$out"
passed=0
failed=0
for case in tests/cases/xcheck_*.patch; do
  [ -f "$case" ] || { echo "MISS no cases in tests/cases"; failed=$((failed + 1)); break; }
  name=$(basename "$case" .patch)
  log=$out/$name.log
  if CHECKS_DIR=$out/$name scripts/xcheck/run.sh "$case" > "$log" 2>&1; then
    echo "MISS $name: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q "^XCHECK unknown" "$log"; then
    echo "OK   $name: $(grep -m1 '^XCHECK unknown' "$log")"
    passed=$((passed + 1))
  else
    echo "MISS $name: the check failed, but on no unknown output"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "xcheck cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
