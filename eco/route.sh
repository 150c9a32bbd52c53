#!/usr/bin/env bash
# Detailed routing passes of the ECO, those named in ECO_ROUTE_PASSES in turn.
set -u
build=$1
shift
rm -f "$build/7_2_route.odb" "$build/7_2_route_free_pins.txt"

# first: the touched nets are routed with every other wire in place, and the
# pass starts again with a net freed when a pin has no access point. free:
# the nets named in the first pass's markers are freed as well. fallback:
# every wire is removed and the block routed again along its guides. Each
# pass stops after a fixed number of iterations.
# On release 1.2's block the first pass stopped four times on pins without
# access points, on nets far from the change that the router had taken up
# over its own markers on the untouched clock nets, and holding the clock
# nets gave it 1,362 end-of-line markers instead (run eco-3). Release 1.3
# is therefore routed by the fallback unless other passes are named.
for pass in ${ECO_ROUTE_PASSES:-fallback}; do
    case $pass in
    first)
        # A pin without an access point stops the router (DRT-1231). Its
        # pin joins the build's free list and the pass starts again, twice
        # at most.
        for attempt in 1 2 3; do
            log="$build/logs/7_2_route_first_$attempt.log"
            ECO_PASS=first "$@" -log "$log" eco/route.tcl && break
            pin=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -1)
            if [ -z "$pin" ]; then
                echo "eco route: first pass failed without DRT-1231"
                exit 1
            fi
            echo "eco route: $pin has no access point, its net is freed"
            echo "$pin" >> "$build/7_2_route_free_pins.txt"
        done
        ;;
    free)
        [ -f "$build/7_2_route_first.odb" ] || continue
        ECO_PASS=free "$@" -log "$build/logs/7_2_route_free.log" eco/route.tcl || exit 1
        ;;
    fallback)
        ECO_PASS=fallback "$@" -log "$build/logs/7_2_route_fallback.log" eco/route.tcl || exit 1
        ;;
    *)
        echo "eco route: unknown pass $pass"
        exit 1
        ;;
    esac
    [ -f "$build/7_2_route.odb" ] && exit 0
done
echo "eco route: no pass ended without markers"
exit 1
