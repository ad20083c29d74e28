#!/bin/bash
# The flow's own placement checks, run on the placed design with each bad
# input; every case must make them fail.
placed=$1
out=$2
mkdir -p "$out"

# The cases run side by side, two threads each.
cases=(tests/cases/flow_*.sdc tests/cases/flow_*.tcl)
for case in "${cases[@]}"; do
  name=$(basename "$case")
  CASE=$case INPUT=$placed STAGE_DIR=$out openroad -no_init -no_splash -exit -threads 2 scripts/check_flow_cases.tcl \
    > "$out/${name%.*}.log" 2>&1 &
  pids+=($!)
done

passed=0
failed=0
for index in "${!cases[@]}"; do
  case=${cases[$index]}
  name=$(basename "$case")
  log=$out/${name%.*}.log
  if wait "${pids[$index]}"; then
    echo "MISS $name: the flow checks passed on a bad input"
    failed=$((failed + 1))
  elif grep -q "^FAIL " "$log"; then
    echo "OK   $name: $(grep -m1 "^FAIL " "$log" | cut -c6- | cut -c1-110)"
    passed=$((passed + 1))
  else
    echo "MISS $name: the session failed without a check failing"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "flow cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
