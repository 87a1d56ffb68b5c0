#!/usr/bin/env bash
# Both levels from the committed files to GDS, the metal-only change on the
# routed top, then every sign-off step.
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
step flat-timing-gating-bad make flat-timing-gating-bad
step fourstate make fourstate

step loop-latency make loop-latency loop-latency-bad
step counter-saturation make -j 2 counter-saturation counter-saturation-bad
step record-queue make -j 2 record-queue record-queue-bad

# METAL-ONLY CHANGE OF RELEASE 1.6
# The patched RTL and bench, the ECO stage on release 1.5's routed top, its
# sign-off at the release bars and every check of the project on it.
step unit-select make unit-select unit-select-bad
step build-eco make synth-eco eco-plan eco-top gds-eco picture-eco
step check-eco make check-eco-def check-eco-def-bad check-spares-eco check-spares-eco-bad
step signoff-eco verdict eco build/cdr_top_eco
step scan-eco make scan-eco scan-eco-bad
step flat-timing-eco make flat-timing-eco
step eco-paths make eco-paths
step fourstate-eco make fourstate-eco

# HAND-OFF
# The top's views are those of the ECO'd top.
step handoff make handoff-eco

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
