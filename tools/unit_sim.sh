#!/bin/sh
# Runs one unit bench in the project's simulator, in four states.
# Usage: unit_sim.sh OUT_DIR NAME TOP PASS_PATTERN FILE...
# UNIT_SIM_OPTIONS adds simulator options (parameters -GN=V, plusargs +NAME=V).
# Passes only if the simulator exits 0, the log has a line matching PASS_PATTERN and no line
# that says BENCH FAIL or UNIT FAIL. The log is OUT_DIR/NAME.log.
set -u
out=$1
name=$2
top=$3
pass=$4
shift 4
mkdir -p "$out" || exit 1
: > "$out/$name.f"
for file in "$@"; do
    [ -f "$file" ] || { echo "unit_sim: no file $file"; exit 1; }
    echo "$file" >> "$out/$name.f"
done
# shellcheck disable=SC2086
poppy sim -f "$out/$name.f" --top "$top" --seed 1 ${UNIT_SIM_OPTIONS:-} > "$out/$name.log" 2>&1
status=$?
grep -v -e ': warning: ' -e '^- ' "$out/$name.log" | tail -n 5
if [ $status -ne 0 ]; then
    echo "unit_sim: $name exited $status"
    exit 1
fi
if grep -qE '(BENCH|UNIT) FAIL' "$out/$name.log"; then
    echo "unit_sim: $name reported a failure"
    exit 1
fi
grep -qE "$pass" "$out/$name.log" || { echo "unit_sim: $name ended without '$pass'"; exit 1; }
echo "unit_sim: $name passed"
