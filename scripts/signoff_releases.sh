#!/usr/bin/env bash
# Rebuilds the layouts of the two current releases, 1.4 at 900 MHz and 2.2 at 1 GHz, and runs
# each to its sign-off and own checks. Both copy their pins from release 1.0's floorplan, which
# comes first; then each grade builds and signs off on its own cores, beside the other.
# SIGNOFF_FLAGS goes to both sign-offs, SIGNOFF_FLAGS_G900 and SIGNOFF_FLAGS_G1000 to one alone
# (--record on the first whole run of a new layout).
set -u
cd "$(dirname "$0")/.."

layout_cpus=${LAYOUT_CPUS:-0-7}
other_cpus=${OTHER_CPUS:-8-14}
other_jobs=${OTHER_JOBS:-7}
threads=${THREADS:-8}
logs=build/signoff/logs
mkdir -p "$logs"
start=$(date +%s)

elapsed() {
    local seconds=$(( $(date +%s) - start ))
    printf '%d h %02d min' $(( seconds / 3600 )) $(( seconds % 3600 / 60 ))
}

step() {
    local target=$1 cpus=$2
    shift 2
    echo "=== $target on CPUs $cpus from $(elapsed)"
    make --no-print-directory "$target" CPUS="$cpus" THREADS="$threads" "$@" > "$logs/$target.log" 2>&1
    local status=$?
    [ $status = 0 ] || tail -n 30 "$logs/$target.log"
    echo "=== $target ended with status $status at $(elapsed)"
    return $status
}

# One grade: its layout, then its sign-off with the own checks
grade() {
    local name=$1 cpus=$2 jobs=$3 flags=$4
    step "$name-flow-gds" "$cpus" || return 1
    step "$name-flow-signoff-base" "$cpus" SIGNOFF_JOBS="$jobs" SIGNOFF_FLAGS="$flags"
}

step floorplan "$layout_cpus" || exit 1
grade g900 "$layout_cpus" 8 "${SIGNOFF_FLAGS_G900:-${SIGNOFF_FLAGS:-}}" & g900=$!
grade g1000 "$other_cpus" "$other_jobs" "${SIGNOFF_FLAGS_G1000:-${SIGNOFF_FLAGS:-}}" & g1000=$!
status=0
wait $g900 || status=1
wait $g1000 || status=1
for target in g900-flow-signoff-base g1000-flow-signoff-base; do
    [ -f "$logs/$target.log" ] && grep -E '^SIGNOFF |^PASS |^FAIL |floorplan and scan targets' "$logs/$target.log"
done
echo "=== all done in $(elapsed), status $status"
exit $status
