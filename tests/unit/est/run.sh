#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : Build and run one estimator-path unit bench
# ----------------------------------------------------------------------------
# usage: run.sh irls|cordic|history OUTDIR [SEED] [TAPS] [FITS]
# RTL_DIR replaces rtl/, for a mutated copy
set -euo pipefail

bench=$1
out=$2
seed=${3:-1}
taps=${4:-15}
fits=${5:-60}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}

mkdir -p "$out"

case "$bench" in
  irls)
    python3 "$here/est_vectors.py" fits "$out/fits.txt" --seed "$seed" --taps "$taps" --cases "$fits"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module irls_tb \
      -GFIR_TAPS="$taps" -GVECTORS="\"$out/fits.txt\"" --Mdir "$out/obj" -o irls_tb \
      "$root"/tests/unit/front/clock_gate_cell.sv "$rtl"/dcr_clock_gate.sv \
      "$rtl"/dcr_irls_mult.sv "$rtl"/dcr_irls_divider.sv "$rtl"/dcr_irls_pass.sv \
      "$rtl"/dcr_irls.sv "$here/irls_tb.sv" > "$out/build.log" 2>&1
    ;;
  cordic)
    python3 "$here/est_vectors.py" blocks "$out/blocks.txt" --seed "$seed"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module cordic_tb \
      -GVECTORS="\"$out/blocks.txt\"" --Mdir "$out/obj" -o cordic_tb \
      "$rtl"/dcr_cordic.sv "$here/cordic_tb.sv" > "$out/build.log" 2>&1
    ;;
  history)
    verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module history_tb \
      --Mdir "$out/obj" -o history_tb \
      "$root"/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "$rtl"/dcr_sram_512x32.sv \
      "$rtl"/dcr_history.sv "$here/history_tb.sv" > "$out/build.log" 2>&1
    ;;
  *)
    echo "unknown bench $bench" >&2
    exit 2
    ;;
esac

"$out/obj/${bench}_tb" +verilator+seed+"$seed" | tee "$out/sim.log"
grep -q "^[0-9]* passed, 0 failed" "$out/sim.log"
