#!/usr/bin/env python3
"""Check that the grade's functional SDC is release 1.2's with only the cclk
period and the read-pointer bound changed. Comment lines are free."""
import argparse
import difflib
import sys

ALLOWED = {
    ("-", "set cclk_period 888.8"),
    ("+", "set cclk_period 800"),
    ("+", "set read_pointer_bound [expr {$cclk_period - 80 - 25}]"),
    ("-", "set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cclk] -to $lane_syncs"),
    ("+", "set_max_delay $read_pointer_bound -ignore_clock_latency -from [get_clocks cclk] -to $lane_syncs"),
}


def commands(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    return [line for line in lines if line and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    args = parser.parse_args()

    changes = []
    for line in difflib.unified_diff(commands(args.base), commands(args.grade), lineterm="", n=0):
        if line.startswith(("---", "+++", "@@")):
            continue
        changes.append((line[0], line[1:]))

    unexpected = [change for change in changes if change not in ALLOWED]
    missing = [change for change in ALLOWED if change not in changes]
    for sign, text in unexpected:
        print(f"FAIL  unexpected change {sign} {text}")
    for sign, text in missing:
        print(f"FAIL  expected change missing {sign} {text}")
    if unexpected or missing:
        return 1
    print(f"PASS  {args.grade}: release 1.2's commands with the period and the read-pointer bound changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
