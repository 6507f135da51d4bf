#!/usr/bin/env bash
# Sequencer, interlock and host register unit tests in Verilator; builds under build/core.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
macro=$root/tb/models/fakeram_256x64.v
units=(sequencer hazard control_store cstore_ram scalar_rf agu csr)
sources=()
for unit in "${units[@]}"; do
  sources+=("$root/rtl/$unit.sv")
done

status=0
for bench in sequencer_tb csr_tb; do
  out=$root/build/core/$bench
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL \
      --top-module "$bench" --Mdir "$out" -o "$bench" \
      "$root/tests/unit/core/$bench.sv" "${sources[@]}" "$macro" > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "$bench: build failed"
    status=1
    continue
  fi
  echo "$bench:"
  "$out/$bench" || status=1
done
exit $status
