#!/bin/bash
# Usage: scripts/check_views_cases.sh HANDOFF_DIR OUT   each tests/cases/views_*.sed spoils one view, and check_views must fail on it
set -uo pipefail

views=$1
out=$2
python=${PYTHON_EXE:-python3}
failed=0
total=0

[ -f "$views/manifest.txt" ] || { echo "CASES FAIL: no hand-off in $views (make handoff)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

for case in tests/cases/views_*.sed; do
  total=$((total + 1))
  name=$(basename "$case" .sed)
  view=$(sed -n 's/^# view: //p' "$case")
  expect=$(sed -n 's/^# expect: //p' "$case")
  if [ -z "$view" ] || [ -z "$expect" ] || [ ! -f "$views/$view" ]; then
    echo "MISS $name: no '# view:' and '# expect:' lines, or no $views/$view"
    failed=$((failed + 1))
    continue
  fi

  # SPOILED COPY
  # Every other view is linked, so a case costs one copy.
  mkdir -p "$out/$name"
  for file in "$views"/*; do
    ln -s "$(realpath "$file")" "$out/$name/$(basename "$file")"
  done
  rm "$out/$name/$view"
  sed -f "$case" "$views/$view" > "$out/$name/$view"
  if cmp -s "$views/$view" "$out/$name/$view"; then
    echo "MISS $name: the case changed nothing in $view"
    failed=$((failed + 1))
    continue
  fi

  if "$python" scripts/check_views.py "$out/$name" > "$out/$name.log" 2>&1; then
    echo "MISS $name: check_views passed on a spoiled $view"
    failed=$((failed + 1))
  elif grep -q -F -- "$expect" "$out/$name.log"; then
    echo "OK   $name: $(grep -m1 -F -- "$expect" "$out/$name.log")"
  else
    echo "MISS $name: check_views failed, but without '$expect'"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done

echo "check_views cases: $((total - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
