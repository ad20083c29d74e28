#!/bin/bash
# Each case edits a design in memory before the floorplan check; the check
# must fail, and on the rule that the case is named after. Cases named
# floorplan_* run on the placed design, routed_* on the final one.
placed=$1
out=$2
prefix=${3:-floorplan}
mkdir -p "$out"

passed=0
failed=0
for case in tests/cases/${prefix}_*.tcl; do
  rule=$(basename "$case" .tcl)
  rule=${rule#${prefix}_}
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
[ $((passed + failed)) -gt 0 ] || { echo "no ${prefix}_ cases in tests/cases"; exit 1; }
echo "$prefix cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
