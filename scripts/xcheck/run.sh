#!/bin/bash
# Usage: scripts/xcheck/run.sh [RTL_PATCH]   four-state reset check of the RTL in Icarus; a patch is applied to a copy of rtl/ first
set -euo pipefail

out=${CHECKS_DIR:-build/checks}/xcheck
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
patch=${1:-}

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f design.json ] || fail "run from the project root (no design.json here)"
rm -rf "$out"
mkdir -p "$out"

# RTL, OR A PATCHED COPY
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "$patch" ]; then
  [ -f "$patch" ] || fail "no patch $patch"
  mkdir -p "$out/patched"
  cp --parents $rtl "$out/patched"
  patch -s -d "$out/patched" -p1 < "$patch" || fail "$patch does not apply"
  rtl=$(for file in $rtl; do echo "$out/patched/$file"; done)
fi

# MACRO MODELS
# The kit's fakeram models OR each write into the old word and carry a specify
# block that Icarus cannot parse, so both are corrected in run-time copies.
for macro in fakeram7_256x256 fakeram_32x46; do
  [ -f "$kit/$macro.v" ] || fail "no kit model $kit/$macro.v"
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$out/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/$macro.v" || fail "the write of $kit/$macro.v did not match the correction"
done

# SIMULATION
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb scripts/xcheck/xcheck_tb.sv $rtl \
  "$out/fakeram7_256x256.v" "$out/fakeram_32x46.v" tb/models/fakeram7_64x28.sv scripts/xcheck/icg_model.v \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog could not build the bench"; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || true
grep "^XCHECK" "$out/sim.log" || true
grep -q "^XCHECK PASS" "$out/sim.log" || fail "no pass line in $out/sim.log"
