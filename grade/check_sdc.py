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


def problems(base, grade):
    changes = []
    for line in difflib.unified_diff(base, grade, lineterm="", n=0):
        if line.startswith(("---", "+++", "@@")):
            continue
        changes.append((line[0], line[1:]))
    unexpected = [f"unexpected change {sign} {text}" for sign, text in changes if (sign, text) not in ALLOWED]
    missing = [f"expected change missing {sign} {text}" for sign, text in sorted(ALLOWED) if (sign, text) not in changes]
    return unexpected + missing


# SELF-TEST
# Damaged copies of the grade's SDC must fail: a changed budget, an added
# exception and the old crossing bound on the read pointers.
def self_test(base, grade):
    damaged = {
        "changed uncertainty": [line.replace("set_clock_uncertainty", "set_clock_uncertainty -setup 1 ", 1)
                                if line.startswith("set_clock_uncertainty") else line for line in grade],
        "added false path": grade + ["set_false_path -from [get_ports hresetn]"],
        "old read-pointer bound": [line.replace("$read_pointer_bound", "$crossing_bound") for line in grade],
    }
    passed = True
    for what, lines in damaged.items():
        if lines == grade:
            print(f"FAIL  self-test: {what} left the SDC unchanged")
            passed = False
        elif not problems(base, lines):
            print(f"FAIL  self-test: {what} was not caught")
            passed = False
        else:
            print(f"self-test: {what} caught: {problems(base, lines)[0]}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--self-test", action="store_true", help="damaged copies of the grade's SDC must fail")
    args = parser.parse_args()

    base = commands(args.base)
    grade = commands(args.grade)
    if args.self_test and not self_test(base, grade):
        return 1
    found = problems(base, grade)
    for problem in found:
        print(f"FAIL  {problem}")
    if found:
        return 1
    print(f"PASS  {args.grade}: release 1.2's commands with the period and the read-pointer bound changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
