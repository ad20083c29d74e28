#!/bin/bash
# Usage: scripts/scan_shift/run.sh [NETLIST [CHAIN_LIST]]   shifts a pattern through every scan chain in Icarus (default: the final netlist and the chains that the clock-tree stage stitched)
set -euo pipefail

netlist=${1:-build/lieksa_rrm/final/lieksa_rrm.v}
chains=${2:-build/lieksa_rrm/cts/chains.txt}
out=${CHECKS_DIR:-build/checks}/scan_shift
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$chains" ] || fail "no chain list $chains"
rm -rf "$out"
mkdir -p "$out"

# CELL MODELS
# The kit has models of its RVT cells only; the LVT and SLVT ones are copies
# under their own names. Flop and latch outputs get 20 ps, so that a sink
# deeper in the zero-delay clock tree can never take its neighbour's new value.
models=()
for flavour in R L SL; do
  for file in "$kit"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$kit/stdcell/empty.v"; do
    [ -f "$file" ] || fail "no kit cell models in $kit/stdcell"
    copy=$out/$flavour.$(basename "$file")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.02 (\2, \3);/' "$file" > "$copy"
    if [ $flavour != R ]; then
      sed -i '/^primitive/,/^endprimitive/d' "$copy"
    fi
    models+=("$copy")
  done
done
grep -q 'buf #0.02 (QN, int_fwire_IQN);' "$out"/R.asap7sc7p5t_SEQ_* || fail "the flop outputs of the kit models did not match the delay edit"

# The kit's fakeram models OR each write into the old word and carry a specify
# block that Icarus cannot parse, so both are corrected in run-time copies.
for macro in fakeram7_256x256 fakeram_32x46; do
  [ -f "$kit/$macro.v" ] || fail "no kit model $kit/$macro.v"
  sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$out/$macro.v"
  models+=("$out/$macro.v")
done
models+=(tb/models/fakeram7_64x28.sv)

# CHAINS
python3 scripts/scan_shift/chains.py "$netlist" "$chains" "$out/chains.svh" "${models[@]}" > "$out/chains.log" 2>&1 \
  || { tail -5 "$out/chains.log"; fail "the chains in $netlist could not be traced"; }
cat "$out/chains.log"

# SIMULATION
iverilog -g2012 -I "$out" -o "$out/scan.vvp" -s scan_shift_tb scripts/scan_shift/scan_shift_tb.sv "$netlist" "${models[@]}" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "iverilog could not build the bench"; }
timeout 1800 vvp -n "$out/scan.vvp" > "$out/sim.log" 2>&1 || true
grep "^SCAN" "$out/sim.log" || true
grep -q "^SCAN PASS" "$out/sim.log" || fail "no pass line in $out/sim.log"
