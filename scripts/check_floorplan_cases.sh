#!/bin/bash
# Each case edits the placed design in memory before the floorplan check; the
# check must fail, and on the rule that the case is named after.
placed=$1
out=$2
mkdir -p "$out"

passed=0
failed=0
for case in tests/cases/floorplan_*.tcl; do
  rule=$(basename "$case" .tcl)
  rule=${rule#floorplan_}
  log=$out/$rule.log
  if CASE=$case INPUT=$placed openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "MISS $rule: the check passed on a bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL $rule " "$log"; then
    echo "OK   $rule: $(grep "^FAIL $rule " "$log" | cut -c23- | cut -c1-100)"
    passed=$((passed + 1))
  else
    echo "MISS $rule: the check failed, but not on $rule"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "floorplan cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
