#!/usr/bin/env bash
# Both levels from the committed files to GDS, then every sign-off step.
# Each step runs even when an earlier one fails; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

# The layout keeps its pinned thread count; sign-off runs its own jobs.
jobs=${SIGNOFF_JOBS:-12}
logs=build/signoff_all
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "$logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $logs/$name.log:"
        tail -15 "$logs/$name.log"
    fi
}

# The sign-off command exits 0 for an open run too, so its verdict line is read.
# Both levels are signed off at the release bars, with nothing pending. A
# release run compares the figures with runs/signoff.csv, which a sign-off run
# of its own with --record writes beforehand.
verdict() {
    local target=$1
    local folder=$2
    make "signoff-$target" SIGNOFF_JOBS="$jobs" SIGNOFF_FLAGS=--release
    tail -1 "$folder/signoff_full/report.json" > /dev/null || return 1
    grep -q '"verdict": *"PASS"' "$folder/signoff_full/report.json"
    grep -q '"release": *true' "$folder/signoff_full/report.json"
}

# PARTITION
step build-chan make gds-chan views-chan pictures-chan
step signoff-chan verdict chan build/cdr_chan
step floorplan-check-chan make check-floorplan-chan check-floorplan-chan-bad check-spares-chan check-spares-chan-bad
step abstract-antennas-chan make check-abstract-antennas-bad
step scan-chan make scan-chan scan-chan-bad

# TOP
step build-top make gds-top pictures-top
step signoff-top verdict top build/cdr_top
step floorplan-check-top make check-floorplan-top check-floorplan-top-bad check-floorplan-top-bad-queue \
    check-spares-top check-spares-top-bad
step scan-top make scan-top scan-top-bad

# ACROSS THE HIERARCHY
step flat-timing make flat-timing
step flat-timing-planted make flat-timing-planted
step fourstate make fourstate

step loop-latency make loop-latency loop-latency-bad
step counter-saturation make -j 2 counter-saturation counter-saturation-bad
step record-queue make -j 2 record-queue record-queue-bad
step unit-select make unit-select unit-select-bad

# HAND-OFF
step handoff make handoff handoff-check handoff-check-bad handoff-reports handoff-reports-bad \
    compare-abstracts compare-abstracts-bad

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
