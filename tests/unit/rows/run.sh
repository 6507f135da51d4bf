#!/bin/sh
# Lints the scratchpad-side units, then builds and runs their testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/rows
out=$root/build/rows/sim
mkdir -p "$out"

models="$root/tb/models/ICGx1_ASAP7_75t_L.sv $here/fakeram_256x128.sv"
rtl="$root/rtl/clock_gate.sv $root/rtl/spad_ram.sv $root/rtl/row_slice.sv"
rtl="$rtl $root/rtl/bank_arbiter.sv $root/rtl/stream_in.sv $root/rtl/stream_out.sv"

# SLICE is part of the top's contract and is not needed inside the slice
for top in row_slice bank_arbiter stream_in stream_out; do
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module $top $rtl $models
done

verilator --binary --timing --build-jobs 4 --Mdir "$out" --top-module rows_tb -o rows_tb \
  $rtl $models "$here/rows_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/rows_tb" +verilator+seed+${SEED:-1} | tee "$out/run.log"
grep -qx PASS "$out/run.log"
