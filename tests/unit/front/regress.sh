#!/bin/bash
# ----------------------------------------------------------------------------
# regress.sh : Receive datapath bench over every FIR length
# ----------------------------------------------------------------------------
# usage: regress.sh OUTDIR
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
out=${1:?output folder}
passed=0
failed=0

run_case() {
  local name=$1
  shift
  if "$here/run.sh" "$@" "$out/$name" > "$out/$name.log" 2>&1 && grep -q "front_check: passed" "$out/$name.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: $name (see $out/$name.log)"
  fi
}

mkdir -p "$out"
for taps in 11 13 15 17 19 21 23; do
  run_case "taps${taps}_normal" "$taps" normal "$taps"
  run_case "taps${taps}_hot" "$taps" hot "$taps"
done
SIMULATOR=icarus run_case "icarus_taps15_hot" 15 hot 15
SIMULATOR=icarus run_case "icarus_taps23_hot" 23 hot 23

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
