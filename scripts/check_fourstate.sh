#!/bin/sh
# ----------------------------------------------------------------------------
# check_fourstate.sh : four-state reset check of a netlist in Icarus
# ----------------------------------------------------------------------------
# usage: scripts/check_fourstate.sh NETLIST [OUT_DIR]
set -eu

netlist=$1
out=${2:-build/fourstate}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

[ -f "$netlist" ] || { echo "FOURSTATE FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$out"

# Unit delay keeps the PDK models' specify blocks out, so reset release is zero delay
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$out/fourstate.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/models/*.v \
  "$netlist" tests/fourstate/fourstate_tb.v -s fourstate_tb >"$out/compile.log" 2>&1 \
  || { echo "FOURSTATE FAIL: compile, see $out/compile.log"; exit 1; }

vvp -n "$out/fourstate.vvp" >"$out/run.log" 2>&1 || true
grep -q "^FOURSTATE PASS" "$out/run.log" \
  || { grep "^FOURSTATE" "$out/run.log" | tail -5; echo "FOURSTATE FAIL: see $out/run.log"; exit 1; }
grep "^FOURSTATE PASS" "$out/run.log"
