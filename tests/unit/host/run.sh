#!/bin/bash
# Builds and runs the host interface unit benches with Verilator
set -u
cd "$(dirname "$0")/../../.."
out=${HOST_UNIT_OUT:-build/host/unit}
mkdir -p "$out"

build() {
  local top=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$top" -Mdir "$out/$top" "$@" > "$out/$top.build.log" 2>&1; then
    echo "build of $top failed, see $out/$top.build.log"
    return 1
  fi
}

passed=0
failed=0

run() {
  local top=$1
  shift
  local name="$top $*"
  local arguments="$*"
  local log="$out/${top}_${arguments// /_}.log"
  if timeout 60 "$out/$top/V$top" "$@" > "$log" 2>&1 && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "pass  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name, see $log"
    failed=$((failed + 1))
  fi
  grep -E "^(FIGURE|transfers|withdrawn|writes|reads|staging)" "$log" | sed 's/^/      /'
}

# HOST_RTL points the bench at another copy of the host RTL
rtl_dir=${HOST_RTL:-rtl}
rtl="$rtl_dir/bit_sync.sv $rtl_dir/reset_sync.sv $rtl_dir/ahb_slave.sv $rtl_dir/host_bridge.sv"
build host_tb $rtl tests/unit/host/host_tb.sv || failed=$((failed + 1))
build clock_gate_tb rtl/clock_gate.sv tb/models/ICGx1_ASAP7_75t_L.sv tests/unit/host/clock_gate_tb.sv || failed=$((failed + 1))

if [ "$failed" -eq 0 ]; then
  run host_tb +test=basic
  run host_tb +test=host_reset
  run host_tb +test=core_reset
  run host_tb +test=basic +core_half_ps=3333
  run host_tb +test=host_reset +core_half_ps=833
  run host_tb +test=core_reset +core_half_ps=833
  run host_tb +test=read_reset
  run host_tb +test=read_reset +core_half_ps=833
  run host_tb +test=write_reset
  run host_tb +test=write_reset +core_half_ps=833
  run host_tb +test=staging
  run host_tb +test=core_reset +core_half_ps=1111
  run host_tb +test=core_reset +core_half_ps=500
  run host_tb +test=core_reset +hclk_half_ps=5000 +core_half_ps=500
  run host_tb +test=read_reset +core_half_ps=500
  run host_tb +test=read_reset +hclk_half_ps=5000 +core_half_ps=500
  run host_tb +test=reset_window
  run host_tb +test=reset_window +core_half_ps=1111
  run host_tb +test=reset_window +core_half_ps=833
  run host_tb +test=reset_window +core_half_ps=500
  run host_tb +test=reset_window +hclk_half_ps=5000 +core_half_ps=500
  run clock_gate_tb
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
