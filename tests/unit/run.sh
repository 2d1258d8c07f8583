#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/unit}
mkdir -p "$work"

python3 "$root/tests/unit/lane_vectors.py" "$work/mac_lane.vec"
verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$work/mac_lane" --top mac_lane_tb -o mac_lane_tb \
  "$root/tests/unit/mac_lane_tb.sv" "$root/rtl/mac_lane.sv" "$root/rtl/complex_multiplier.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" > "$work/mac_lane.build.log"
"$work/mac_lane/mac_lane_tb" +vectors="$work/mac_lane.vec"

python3 "$root/tests/unit/recip_vectors.py" "$work/recip_unit.vec"
verilator --binary --timing --assert -j 2 -Wno-fatal --Mdir "$work/recip_unit" --top recip_unit_tb -o recip_unit_tb \
  "$root/tests/unit/recip_unit_tb.sv" "$root/rtl/recip_unit.sv" "$root/rtl/clock_gate.sv" \
  "$root/tests/unit/ICGx1_ASAP7_75t_L.sv" > "$work/recip_unit.build.log"
"$work/recip_unit/recip_unit_tb" +vectors="$work/recip_unit.vec"
