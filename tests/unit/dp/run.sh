#!/usr/bin/env bash
# Builds and runs the datapath unit testbench at 8 and 4 lanes.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="$root/build/dp"
mkdir -p "$build"

for lanes in 8 4; do
  verilator --binary --timing -j 4 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT \
    --top-module dp_tb -GLANES="$lanes" \
    -Mdir "$build/lanes_$lanes" -o dp_tb \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$root/rtl/clock_gate.sv" \
    "$root/rtl/mac_lane.sv" \
    "$root/rtl/operand_select.sv" \
    "$root/rtl/simd_datapath.sv" \
    "$root/tests/unit/dp/dp_tb.sv" > "$build/lanes_$lanes.build.log"
  "$build/lanes_$lanes/dp_tb"
done
