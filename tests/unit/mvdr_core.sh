#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"

rtl="mvdr_core sequencer solve_engine exponent_table covariance_store normalizer mac_lane complex_multiplier
  recip_unit register_file channel_crossbar clock_gate sram_128x64"
sources=""
for unit in $rtl; do
  sources="$sources $root/rtl/$unit.sv"
done

verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$work/mvdr_core" --top mvdr_core_tb -o mvdr_core_tb \
  "$root/tests/unit/mvdr_core_tb.sv" $sources "$root/sim/fakeram7_128x64.sv" \
  "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" > "$work/mvdr_core.build.log"

cd "$root"
for path in tests/cases/*.cfg.hex; do
  "$work/mvdr_core/mvdr_core_tb" +case="$(basename "$path" .cfg.hex)"
done
"$work/mvdr_core/mvdr_core_tb" +case=workload +stalls=30
"$work/mvdr_core/mvdr_core_tb" +case=split_carry +skip=1
