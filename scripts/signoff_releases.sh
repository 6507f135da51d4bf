#!/usr/bin/env bash
# Rebuilds the layouts of releases 1.0, 1.1, 1.2 and 2.0 and runs each to its sign-off and own
# checks. The 900 MHz layouts build one after another on the layout cores, since each ECO starts
# from the layout before it, and release 2.0's builds from its RTL on the other cores beside
# release 1.0's. Release 1.0's sign-off then takes the other cores, beside the two ECO layouts;
# release 1.2's takes the layout cores, and release 1.1's the other cores once release 1.0's has
# ended. Release 2.0's follows release 1.2's on the layout cores. No more than two sign-offs run
# at once.
# SIGNOFF_FLAGS goes to every sign-off, SIGNOFF_FLAGS_ECO12 and SIGNOFF_FLAGS_G1000 to release
# 1.2's or 2.0's alone (--record on the first whole run of a new layout).
set -u
cd "$(dirname "$0")/.."

layout_cpus=${LAYOUT_CPUS:-0-7}
threads=${THREADS:-8}
logs=build/signoff/logs
mkdir -p "$logs"
start=$(date +%s)

elapsed() {
    local seconds=$(( $(date +%s) - start ))
    printf '%d h %02d min' $(( seconds / 3600 )) $(( seconds % 3600 / 60 ))
}

layout() {
    echo "=== $1 from $(elapsed)"
    make --no-print-directory "$1" CPUS="$layout_cpus" THREADS="$threads" > "$logs/$1.log" 2>&1 \
        || { tail -n 30 "$logs/$1.log"; echo "=== $1 FAILED at $(elapsed)"; return 1; }
    echo "=== $1 done at $(elapsed)"
}

signoff() {
    local target=$1 cpus=$2 jobs=$3 flags=$4
    echo "=== $target on CPUs $cpus from $(elapsed)"
    make --no-print-directory "$target" CPUS="$cpus" THREADS="$threads" SIGNOFF_JOBS="$jobs" \
        SIGNOFF_FLAGS="$flags" > "$logs/$target.log" 2>&1
    local status=$?
    echo "=== $target ended with status $status at $(elapsed)"
    return $status
}

other_cpus=${OTHER_CPUS:-8-14}
other_jobs=${OTHER_JOBS:-7}

layout_on() {
    local target=$1 cpus=$2
    echo "=== $target on CPUs $cpus from $(elapsed)"
    make --no-print-directory "$target" CPUS="$cpus" THREADS="$threads" > "$logs/$target.log" 2>&1 \
        || { tail -n 30 "$logs/$target.log"; echo "=== $target FAILED at $(elapsed)"; return 1; }
    echo "=== $target done at $(elapsed)"
}

# Release 2.0 copies its pins from release 1.0's floorplan, so that comes first.
layout floorplan || exit 1
layout_on g1000-flow-gds "$other_cpus" & grade=$!
layout gds || exit 1
grade_built=1
wait $grade || grade_built=0
signoff signoff-base "$other_cpus" "$other_jobs" "${SIGNOFF_FLAGS:-}" & base=$!
status=0
eco_built=0
eco12_built=0
if layout eco-gds; then
    eco_built=1
    layout eco12-gds && eco12_built=1
fi

# Release 1.2's sign-off, then release 2.0's, on the layout cores
(
    chain=0
    if [ $eco12_built = 1 ]; then
        signoff signoff-eco12 "$layout_cpus" 8 "${SIGNOFF_FLAGS_ECO12:-${SIGNOFF_FLAGS:-}}" || chain=1
    else
        chain=1
    fi
    if [ $grade_built = 1 ]; then
        signoff g1000-flow-signoff-base "$layout_cpus" 8 "${SIGNOFF_FLAGS_G1000:-${SIGNOFF_FLAGS:-}}" || chain=1
    else
        chain=1
    fi
    exit $chain
) & layout_chain=$!

wait $base || status=1
if [ $eco_built = 1 ]; then
    signoff signoff-eco "$other_cpus" "$other_jobs" "${SIGNOFF_FLAGS:-}" || status=1
else
    status=1
fi
wait $layout_chain || status=1
for target in signoff-base signoff-eco signoff-eco12 g1000-flow-signoff-base; do
    [ -f "$logs/$target.log" ] && grep -E '^SIGNOFF |^PASS |^FAIL |floorplan and scan targets' "$logs/$target.log"
done
echo "=== all done in $(elapsed), status $status"
exit $status
