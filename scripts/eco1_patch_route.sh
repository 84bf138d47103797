#!/usr/bin/env bash
# usage: scripts/eco1_patch_route.sh PATCH.json START.odb
# ECO 1's patch and metal-only route, in up to three attempts: a route that ends with a fault at a spare's pin
# names that spare in build/eco1/blocked_spares.txt, and the next attempt takes the patch again without it.
# the stage fails when an attempt fails without naming a new spare, or after the third.
set -u
cd "$(dirname "$0")/.."
patch=$1
start=$2
eco=build/eco1
blocked=$eco/blocked_spares.txt
rm -f "$blocked"
touch "$blocked"
for attempt in 1 2 3; do
    before=$(sort -u "$blocked" | wc -l)
    ECO_PATCH=$patch ECO_START=$start ECO_BLOCKED_SPARES=$blocked FLOW_BUILD=build/flow \
        openroad -no_init -threads 4 -exit flow/eco1_patch.tcl > $eco/patch.log 2>&1 \
        || { tail -40 $eco/patch.log; exit 1; }
    cp $eco/patch.log $eco/patch_$attempt.log
    if ECO_ROUTE_IN=$eco/patched.odb ECO_ROUTE_OUT=$eco/routed.odb ECO_ROUTE_NETS=$eco/touched_nets.txt \
        ECO_ROUTE_START=$start FLOW_BUILD=build/flow \
        openroad -no_init -threads 4 -exit flow/eco1_route.tcl > $eco/route.log 2>&1; then
        cp $eco/route.log $eco/route_$attempt.log
        echo "eco1 patch and route: attempt $attempt passed, $(sort -u "$blocked" | wc -l) spares passed over at faults"
        exit 0
    fi
    cp $eco/route.log $eco/route_$attempt.log
    after=$(sort -u "$blocked" | wc -l)
    echo "eco1 patch and route: attempt $attempt failed ($(grep -c 'FAIL' $eco/route.log) checks), spares at faults: $after"
    if [ "$after" -eq "$before" ]; then
        tail -40 $eco/route.log
        exit 1
    fi
done
tail -40 $eco/route.log
exit 1
