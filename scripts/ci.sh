#!/usr/bin/env bash
# Every CI step runs even when an earlier one fails; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-12}
logs=build/ci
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
        tail -25 "$logs/$name.log"
    fi
}

signoff_verdict() {
    # signoff exits 0 for PARTIAL and OPEN too, so the verdict line is read as well.
    local out=$1
    shift
    signoff run "$@" --out "$out" -j "$threads" || return 1
    grep -q '"verdict": *"\(PARTIAL\|PASS\|OPEN\)"' "$out/report.json"
}

# FUNCTION
step function-chan signoff_verdict "$logs/signoff_chan" signoff/cdr_chan.toml --only lock,design,bench,coverage,mutants
step function-top signoff_verdict "$logs/signoff_top" signoff/cdr_top.toml --only lock,design,bench,coverage,mutants

step fourstate make fourstate
step loop-latency make loop-latency loop-latency-bad-update loop-latency-bad-pin
step counter-saturation make -j 2 counter-saturation counter-saturation-bad
step record-queue make -j 2 record-queue record-queue-bad

# PARTITION FLOW THROUGH PLACEMENT
step place-chan make place-chan FLOW_THREADS="$threads"
step floorplan-check-chan make check-floorplan-chan check-floorplan-chan-bad check-spares-chan check-spares-chan-bad \
    FLOW_THREADS="$threads"
step early-chan make early-chan FLOW_THREADS="$threads"

# PLACED PARTITION AGAINST ITS RTL
step equiv-chan make equiv-chan FLOW_THREADS="$threads"

# TOP CONSTRAINTS AND FLOORPLAN
# CI places only the partition, so the top is synthesized on views of the
# placed partition.
placed_views=CHAN_VIEW_SOURCE=build/cdr_chan/place.odb
step early-top make early-top-synth "$placed_views" FLOW_THREADS="$threads"
step floorplan-check-top make check-floorplan-top check-floorplan-top-bad check-floorplan-top-bad-queue "$placed_views" FLOW_THREADS="$threads"

# TOP PLACEMENT AND SPARES
# The top's spares stand in its fences and strip, so the top is placed too.
step spares-top make check-spares-top check-spares-top-bad "$placed_views" FLOW_THREADS="$threads"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi
