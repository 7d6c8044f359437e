#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh : Build and run the receive datapath bench for one case
# ----------------------------------------------------------------------------
# usage: run.sh TAPS SCENARIO SEED OUTDIR
# RTL_DIR selects another copy of rtl/, SIMULATOR=icarus the four-state run.
set -euo pipefail

taps=$1
scenario=$2
seed=$3
out=$4
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
sources=("$rtl"/dcr_adc_capture.sv "$rtl"/dcr_nco.sv "$rtl"/dcr_sincos_table.sv "$rtl"/dcr_mixer.sv
         "$rtl"/dcr_cic.sv "$rtl"/dcr_fir.sv "$rtl"/dcr_fft_link.sv "$rtl"/dcr_sram_512x32.sv
         "$rtl"/dcr_clock_gate.sv "$rtl"/dcr_reset_sync.sv
         "$root"/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v "$here/clock_gate_cell.sv" "$here/front_tb.sv")

mkdir -p "$out"
python3 "$here/front_check.py" gen "$out" --taps "$taps" --scenario "$scenario" --seed "$seed"

if [ "${SIMULATOR:-verilator}" = icarus ]; then
  iverilog -g2012 -o "$out/front.vvp" -P front_tb.FIR_TAPS="$taps" -P front_tb.FOLDER="\"$out\"" \
    -P front_tb.SAMPLES=6000 "${sources[@]}" > "$out/build.log" 2>&1
  vvp -n "$out/front.vvp" | tee "$out/sim.log"
  if grep -Eq '^[a-z_]+ [0-9-]+ .*[xz]' "$out/rtl.log"; then
    echo "front_check: FAIL unknown bits in the log"
    exit 1
  fi
else
  verilator --binary --timing -j 2 -Wno-fatal -Wno-DECLFILENAME --top-module front_tb \
    -GFIR_TAPS="$taps" -GFOLDER="\"$out\"" -GSAMPLES=6000 \
    --Mdir "$out/obj" -o front_tb "${sources[@]}" > "$out/build.log" 2>&1
  "$out/obj/front_tb" | tee "$out/sim.log"
fi
grep -q "table access checks passed" "$out/sim.log"
python3 "$here/front_check.py" check "$out" --taps "$taps" --scenario "$scenario" --seed "$seed"
