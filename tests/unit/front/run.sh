#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : Build and run the receive datapath bench for one case
# ----------------------------------------------------------------------------
# usage: run.sh TAPS SCENARIO SEED OUTDIR
set -euo pipefail

taps=$1
scenario=$2
seed=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)

mkdir -p "$out"
python3 "$here/front_check.py" gen "$out" --taps "$taps" --scenario "$scenario" --seed "$seed"

verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module front_tb \
  -GFIR_TAPS="$taps" -GFOLDER="\"$out\"" -GSAMPLES=6000 \
  --Mdir "$out/obj" -o front_tb \
  "$root"/rtl/dcr_adc_capture.sv "$root"/rtl/dcr_nco.sv "$root"/rtl/dcr_sincos_table.sv \
  "$root"/rtl/dcr_mixer.sv "$root"/rtl/dcr_cic.sv "$root"/rtl/dcr_fir.sv "$root"/rtl/dcr_fft_link.sv \
  "$root"/rtl/dcr_sram_512x32.sv "$root"/rtl/dcr_clock_gate.sv "$root"/rtl/dcr_reset_sync.sv \
  "$root"/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "$here/kit_cells.sv" "$here/front_tb.sv" \
  > "$out/build.log" 2>&1

"$out/obj/front_tb" | tee "$out/sim.log"
grep -q "table access checks passed" "$out/sim.log"
python3 "$here/front_check.py" check "$out" --taps "$taps" --scenario "$scenario" --seed "$seed"
