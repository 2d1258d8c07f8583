#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"

python3 "$root/tests/unit/beam_vectors.py" "$work/beam_output"
verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$work/beam_output" --top beam_output_tb -o beam_output_tb \
  "$root/tests/unit/beam_output_tb.sv" "$root/rtl/beam_output.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" > "$work/beam_output.build.log"
for stall in 0 40 90; do
  "$work/beam_output/beam_output_tb" +vectors="$work/beam_output" +stall=$stall
done
