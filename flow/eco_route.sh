#!/bin/bash
# Detailed route of the engineering change, again while the router stops on a pin without an access point
# usage: flow/eco_route.sh OPENROAD_COMMAND...
# The router stops with DRT-1231 on a pin of a net that kept its wires. The pin goes into extra_pins.txt, whose
# net flow/eco_route.tcl then routes again too. After four such stops, or a pin met twice, the last attempt
# routes every net, as the detailed routing stage does (about two hours). Any other failure ends the stage.
set -o pipefail
extra=$BUILD/eco/extra_pins.txt
rm -f "$extra"
attempt=0
route_all=0
while true; do
    attempt=$((attempt + 1))
    log=$BUILD/eco/eco_route_$attempt.log
    if ECO_ROUTE_ALL=$route_all "$@" flow/eco_route.tcl > "$log" 2>&1; then
        cat "$log"
        exit 0
    fi
    pin=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
    if [ -z "$pin" ] || [ $route_all -eq 1 ]; then
        tail -n 20 "$log"
        echo "eco_route: attempt $attempt failed" >&2
        exit 1
    fi
    if [ $attempt -ge 4 ] || { [ -f "$extra" ] && grep -qxF "$pin" "$extra"; }; then
        echo "eco_route: attempt $attempt stopped on pin $pin without an access point; every net is routed next"
        route_all=1
    else
        echo "eco_route: attempt $attempt stopped on pin $pin without an access point; its net is routed again"
        echo "$pin" >> "$extra"
    fi
done
