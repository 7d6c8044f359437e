#!/bin/sh
# ----------------------------------------------------------------------------
# scan_shift.sh : scan shift simulation of a netlist in Icarus
# ----------------------------------------------------------------------------
# usage: scripts/scan_shift.sh NETLIST [OUT_DIR]
set -eu

netlist=$1
out=${2:-build/scan_shift}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Chains 0 to 6 are balanced within 10%, so no chain may exceed the
# clk_smp share by a fifth
flops=$(grep -c '^ *sky130_fd_sc_hd__se\{0,1\}df[a-z]*_[0-9] ' "$netlist" || true)
[ "$flops" -gt 0 ] || { echo "SCAN SHIFT FAIL: no scan flops in $netlist"; exit 1; }
depth=$(( flops * 12 / 70 + 16 ))

# The PDK models delay only their flops and latches, by one unit, so the
# tree and the lockups pass the clock at once and no bit races its edge
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$out/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v \
  "$netlist" tests/scan/scan_shift_tb.v -s scan_shift_tb >"$out/compile.log" 2>&1 \
  || { echo "SCAN SHIFT FAIL: compile, see $out/compile.log"; exit 1; }

vvp -n "$out/scan_shift.vvp" +depth=$depth +flops=$flops >"$out/run.log" 2>&1 || true
grep "^SCAN SHIFT" "$out/run.log" || true
if grep -q "^SCAN SHIFT FAIL" "$out/run.log" || ! grep -q "^SCAN SHIFT PASS" "$out/run.log"; then
  echo "SCAN SHIFT FAIL: see $out/run.log"
  exit 1
fi
