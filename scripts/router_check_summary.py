#!/usr/bin/env python3
import argparse
import json
import sys

def check(figures, name):
    for key in ("stage", "markers", "by_type", "by_classes"):
        if key not in figures:
            raise ValueError(f"{name} has no {key}")
    if not isinstance(figures["markers"], int) or figures["markers"] < 0:
        raise ValueError(f"{name} has a marker count of {figures['markers']!r}")
    for key in ("by_type", "by_classes"):
        counts = figures[key]
        if not isinstance(counts, dict) or not all(isinstance(count, int) and count > 0 for count in counts.values()):
            raise ValueError(f"{name} has a malformed {key}")
        if sum(counts.values()) != figures["markers"]:
            raise ValueError(f"{name} {key} adds up to {sum(counts.values())}, not {figures['markers']}")
    return figures


def read(path):
    try:
        with open(path) as handle:
            return check(json.load(handle), path)
    except (OSError, ValueError) as error:
        sys.exit(f"router check summary: cannot use {path} ({error})")


def verdict(stages, final):
    if not final:
        return 0, "router check: no final stage named, so no verdict"
    matches = [figures for figures in stages if figures["stage"] == final]
    if not matches:
        return 1, f"router check: FAIL, stage {final} was not checked"
    if matches[0]["markers"]:
        return 1, f"router check: FAIL, {final} has {matches[0]['markers']} markers"
    return 0, f"router check: PASS, {final} has no markers"


def self_test():
    clean = {"stage": "6_final", "markers": 0, "by_type": {}, "by_classes": {}}
    dirty = {"stage": "6_final", "markers": 3, "by_type": {"Short": 2, "Metal Spacing": 1},
             "by_classes": {"signal/supply": 2, "signal": 1}}
    route = dict(dirty, stage="5_route")
    failures = []

    # stage files
    for name, figures, good in [
            ("clean final", clean, True),
            ("final with markers", dirty, True),
            ("no marker count", {key: value for key, value in dirty.items() if key != "markers"}, False),
            ("no classes", {key: value for key, value in dirty.items() if key != "by_classes"}, False),
            ("classes short of the count", dict(dirty, by_classes={"signal": 1}), False),
            ("types short of the count", dict(dirty, by_type={"Short": 2}), False),
            ("negative count", dict(clean, markers=-1), False),
            ("count as text", dict(clean, markers="0"), False),
            ("zero class entry", dict(dirty, by_classes={"signal/supply": 3, "signal": 0}), False)]:
        try:
            check(json.loads(json.dumps(figures)), name)
            accepted = True
        except ValueError:
            accepted = False
        if accepted != good:
            failures.append(f"{name} was {'accepted' if accepted else 'refused'}")

    # verdicts
    for name, stages, final, status in [
            ("clean final", [route, clean], "6_final", 0),
            ("final with markers", [route, dirty], "6_final", 1),
            ("final not checked", [route], "6_final", 1),
            ("no final named", [route, dirty], "", 0)]:
        if verdict(stages, final)[0] != status:
            failures.append(f"verdict on {name} is not {status}")
    if "6_final" not in table([route, dirty]) or "signal/supply" not in table([route, dirty]):
        failures.append("table lacks a stage or a class")

    for failure in failures:
        print(f"router check summary self-test: {failure}")
    print(f"router check summary self-test: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


def table(stages):
    totals = {}
    for figures in stages:
        for name, count in figures["by_classes"].items():
            totals[name] = totals.get(name, 0) + count
    classes = sorted(totals, key=lambda name: (-totals[name], name))
    header = ["stage", "markers"] + classes + ["main types"]
    rows = []
    for figures in stages:
        types = sorted(figures["by_type"].items(), key=lambda item: (-item[1], item[0]))[:3]
        rows.append([figures["stage"], str(figures["markers"])]
                    + [str(figures["by_classes"].get(name, 0)) for name in classes]
                    + [", ".join(f"{name} {count}" for name, count in types) or "none"])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tabulates the router check of each stage database.")
    parser.add_argument("reports", nargs="*", help="stage JSON files of flow/router_check.tcl, in flow order")
    parser.add_argument("--final", default="6_final",
                        help="stage that must be free of markers; empty for no verdict")
    parser.add_argument("--out", help="file for the table")
    parser.add_argument("--self-test", action="store_true", help="run on built-in good and bad stage files")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.reports:
        parser.error("no stage JSON files given")

    stages = [read(path) for path in args.reports]
    text = table(stages)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    status, message = verdict(stages, args.final)
    print(message)
    return status


if __name__ == "__main__":
    sys.exit(main())
