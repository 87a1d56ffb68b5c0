#!/usr/bin/env bash
# Routes the ECO's changed nets in the scratch design, splices them into the
# rewired DEF and checks the whole top with the router. A branch whose anchor
# pin the held wires shut in (DRT-0073 in the scratch run), or whose new wires
# break a rule against the net's own old ones in the full check, is routed
# again from the net's next pin. Six rounds at most.
set -u
pnr=$1
build=$2
shut=""
for round in 1 2 3 4 5 6; do
    if ! ECO_SHUT_PINS="$shut" $pnr flow/cdr_top_eco/route.tcl > "$build/logs/route.log" 2>&1; then
        pins=$(grep -o 'No access point for [^ ]*' "$build/logs/route.log" | awk '{print $5}' | sort -u)
        if [ -z "$pins" ]; then
            tail -30 "$build/logs/route.log"
            exit 1
        fi
        echo "round $round: anchors shut in: $pins"
        shut="$shut $pins"
        continue
    fi
    python3 flow/cdr_top_eco/splice.py --rewired "$build/rewired.def" --scratch "$build/routed_scratch.def" \
        --nets "$build/eco_nets.tsv" --out "$build/spliced.def" || exit 1
    if ! $pnr flow/cdr_top_eco/assemble.tcl > "$build/logs/assemble.log" 2>&1; then
        tail -30 "$build/logs/assemble.log"
        exit 1
    fi
    nets=$(grep -o 'srcs: net:[^ ]*' "$build/reports/eco_drc.rpt" | sed 's/srcs: net://' | sort -u)
    if [ -z "$nets" ]; then
        echo "round $round: the router's check of the whole top found no violation"
        exit 0
    fi
    moved=""
    for net in $nets; do
        anchor=$(awk -v net="$net" '$1 == net {print $2 "/" $3}' "$build/eco_anchors.tsv")
        if [ -z "$anchor" ]; then
            echo "round $round: violations on $net, which is not a branch net:"
            cat "$build/reports/eco_drc.rpt"
            exit 1
        fi
        moved="$moved $anchor"
    done
    echo "round $round: violations on branch nets at anchors$moved"
    shut="$shut $moved"
done
echo "no clean route in six rounds"
exit 1
