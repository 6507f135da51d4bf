#!/bin/sh
# Runs one unit bench in the project's simulator, in four states.
# Usage: unit_sim.sh OUT_DIR TOP PASS_PATTERN FILE...
# Passes only if the simulator exits 0 and the log has a line matching PASS_PATTERN.
set -u
out=$1
top=$2
pass=$3
shift 3
mkdir -p "$out" || exit 1
: > "$out/$top.f"
for file in "$@"; do
    [ -f "$file" ] || { echo "unit_sim: no file $file"; exit 1; }
    echo "$file" >> "$out/$top.f"
done
poppy sim -f "$out/$top.f" --top "$top" --seed 1 > "$out/$top.log" 2>&1
status=$?
grep -v ': warning: ' "$out/$top.log" | tail -n 5
if [ $status -ne 0 ]; then
    echo "unit_sim: $top exited $status"
    exit 1
fi
grep -qE "$pass" "$out/$top.log" || { echo "unit_sim: $top ended without '$pass'"; exit 1; }
echo "unit_sim: $top passed"
