#!/bin/bash
# Routing of an ECO's touched nets. Where the router stops with DRT-1231 on a pin of a held net, that net is
# routed too in the next attempt, up to three.
set -u
build=$1
log=$build/logs/6_2_route.out
pins=$build/access_pins.txt
: > "$pins"

for attempt in 1 2 3; do
    if ECO_ACCESS_PINS=$pins openroad -python -no_splash -exit flow/eco1_route.py > "$log" 2>&1; then
        exit 0
    fi
    cp "$log" "$build/logs/6_2_route_$attempt.out"
    pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ] || grep -qxF "$pin" "$pins"; then
        break
    fi
    echo "eco route: attempt $attempt stopped with DRT-1231 on $pin, whose net is routed too in the next"
    echo "$pin" >> "$pins"
done
tail -n 30 "$log"
exit 1
