#!/usr/bin/env bash
# Builds and runs the unit benches of the 1 GHz read request and split plan, and of the register read.
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
rtl="${RTL_DIR:-$root/build/g1000/src/rtl}"
build="${BUILD_DIR:-$root/build/g1000_seq}"
mkdir -p "$build"

bench() {
  local top=$1
  shift
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$build/$top" -o "$top" \
    "$root/tb/models/ICGx1_ASAP7_75t_L.sv" \
    "$rtl/prefix_adder.sv" \
    "$rtl/clock_gate.sv" \
    "$@" > "$build/$top.build.log"
  "$build/$top/$top"
}

bench stream_out_tb "$rtl/stream_out.sv" "$root/tests/unit/g1000_seq/stream_out_tb.sv"
bench csr_tb "$rtl/csr.sv" "$root/tests/unit/g1000_seq/csr_tb.sv"
bench sequencer_tb "$rtl/sequencer.sv" "$root/tests/unit/g1000_seq/sequencer_tb.sv"
echo "UNIT PASS"
