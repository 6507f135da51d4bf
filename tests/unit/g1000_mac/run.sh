#!/usr/bin/env bash
# Builds and runs the MAC lane unit testbench on RTL_DIR (default: the 1 GHz source).
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/build/g1000/src/rtl}"
build="${MAC_UNIT_OUT:-$root/build/g1000_mac}"
mkdir -p "$build"

verilator --binary --timing -j 3 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PROCASSINIT \
  --top-module mac_tb \
  -Mdir "$build/obj" -o mac_tb \
  "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
  "$rtl/clock_gate.sv" \
  "$rtl/prefix_adder.sv" \
  "$rtl/mac_lane.sv" \
  "$root/tests/unit/g1000_mac/mac_tb.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }
"$build/obj/mac_tb" "$@"
