#!/usr/bin/env bash
# Detailed routing passes of the ECO, in the order their records give.
set -u
build=$1
shift

# FIRST PASS
# A pin without an access point stops the router (DRT-1231). Its pin joins
# the build's free list and the pass starts again, twice at most.
rm -f "$build/7_2_route.odb" "$build/7_2_route_free_pins.txt"
for attempt in 1 2 3; do
    ECO_PASS=first "$@" -log "$build/logs/7_2_route_first_$attempt.log" eco/route.tcl && break
    pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$build/logs/7_2_route_first_$attempt.log" | head -1)
    if [ -z "$pin" ]; then
        echo "eco route: first pass failed without DRT-1231"
        exit 1
    fi
    echo "eco route: $pin has no access point, its net is freed"
    echo "$pin" >> "$build/7_2_route_free_pins.txt"
done
[ -f "$build/7_2_route.odb" ] && exit 0

# SECOND PASS AND FALLBACK
if [ -f "$build/7_2_route_first.odb" ]; then
    ECO_PASS=free "$@" -log "$build/logs/7_2_route_free.log" eco/route.tcl || exit 1
    [ -f "$build/7_2_route.odb" ] && exit 0
fi
ECO_PASS=fallback "$@" -log "$build/logs/7_2_route_fallback.log" eco/route.tcl || exit 1
test -f "$build/7_2_route.odb"
