#!/usr/bin/env bash
# Every CI step runs even when an earlier one fails; the summary line counts them.
set -u
cd "$(dirname "$0")/.."

# THREADS
# Three lanes run side by side, and their pinned counts add up to the 15 cores.
# The layout steps place at 4 threads, since the placer can give another
# layout at another count.
chan_jobs=5
top_jobs=6
flow_threads=4

logs=build/ci
mkdir -p "$logs"
rm -f "$logs"/*.results "$logs"/*.ended
start_all=$SECONDS

# A lane's steps run in order and append their verdicts to the lane's results.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local verdict=pass
    echo "=== $name"
    if ! "$@" > "$logs/$name.log" 2>&1; then
        verdict=FAIL
    fi
    echo "$verdict  $name ($((SECONDS - start)) s)" | tee -a "$logs/$lane.results"
}

signoff_verdict() {
    # signoff exits 0 for PARTIAL and OPEN too, so the verdict line is read as well.
    local out=$1
    local jobs=$2
    shift 2
    signoff run "$@" --out "$out" -j "$jobs" || return 1
    grep -q '"verdict": *"\(PARTIAL\|PASS\|OPEN\)"' "$out/report.json"
}

# FUNCTION
lane_chan() {
    lane=chan
    step function-chan signoff_verdict "$logs/signoff_chan" "$chan_jobs" signoff/cdr_chan.toml \
        --only lock,design,bench,coverage,mutants
    touch "$logs/$lane.ended"
}

lane_top() {
    lane=top
    step function-top signoff_verdict "$logs/signoff_top" "$top_jobs" signoff/cdr_top.toml \
        --only lock,design,bench,coverage,mutants
    touch "$logs/$lane.ended"
}

# UNIT HARNESSES AND THE LAYOUT CHAIN
# The layout steps share build/cdr_chan and build/cdr_top, so they stay in one
# lane in this order.
lane_flow() {
    lane=flow
    step fourstate make fourstate
    step loop-latency make loop-latency loop-latency-bad-update loop-latency-bad-pin
    step counter-saturation make -j 2 counter-saturation counter-saturation-bad
    step record-queue make -j 2 record-queue record-queue-bad
    step unit-select make -j 2 unit-select unit-select-bad

    # Partition flow through placement
    step place-chan make place-chan FLOW_THREADS="$flow_threads"
    step floorplan-check-chan make check-floorplan-chan check-floorplan-chan-bad check-spares-chan \
        check-spares-chan-bad FLOW_THREADS="$flow_threads"
    step early-chan make early-chan FLOW_THREADS="$flow_threads"

    # Placed partition against its RTL
    step equiv-chan make equiv-chan FLOW_THREADS="$flow_threads"

    # Top constraints and floorplan
    # CI places only the partition, so the top is synthesized on views of the
    # placed partition.
    local placed_views=CHAN_VIEW_SOURCE=build/cdr_chan/place.odb
    step early-top make early-top-synth "$placed_views" FLOW_THREADS="$flow_threads"
    step floorplan-check-top make check-floorplan-top check-floorplan-top-bad check-floorplan-top-bad-queue \
        "$placed_views" FLOW_THREADS="$flow_threads"

    # Top placement and spares
    # The top's spares stand in its fences and strip, so the top is placed too.
    step spares-top make check-spares-top check-spares-top-bad "$placed_views" FLOW_THREADS="$flow_threads"
    touch "$logs/$lane.ended"
}

# LANES
lanes=(chan top flow)
declare -A lane_pid
for lane in "${lanes[@]}"; do
    "lane_$lane" &
    lane_pid[$lane]=$!
done

# A lane that exits early, or without its end mark, fails the run.
crashed=()
for lane in "${lanes[@]}"; do
    if ! wait "${lane_pid[$lane]}" || [ ! -e "$logs/$lane.ended" ]; then
        crashed+=("$lane")
    fi
done

# SUMMARY
passed=0
failed=0
failures=()
echo
echo "wall time $((SECONDS - start_all)) s"
for lane in "${lanes[@]}"; do
    echo "lane $lane:"
    while read -r line; do
        echo "  $line"
        read -r verdict name _ <<< "$line"
        if [ "$verdict" = pass ]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$name")
        fi
    done < <(cat "$logs/$lane.results" 2>/dev/null)
done

for name in "${failures[@]}"; do
    echo
    echo "last lines of $logs/$name.log:"
    tail -25 "$logs/$name.log"
done

echo
echo "$passed passed, $failed failed"
status=0
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    status=1
fi
if [ "${#crashed[@]}" -ne 0 ]; then
    echo "lanes that stopped before their end: ${crashed[*]}"
    status=1
fi
exit $status
